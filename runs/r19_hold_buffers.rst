Hold buffers at their causes
============================

Release 1.0's routed netlist holds 4,720 hold buffers, 10.6% of its 44,656
placed instances. ``scripts/hold_buffers.py`` follows each chain of ``hold*``
buffers to the ends it reaches and back to what launches it. On release 1.0
(``r18_release_1_0``) it reads::

   drives                              launches  chains  buffers
   scan SI                                 flop    2148     2849
   functional D                            port     271      679
   functional D                            flop     236      352
   memory input                            flop     274      315
   functional D                     flop + port     154      292
   scan SI + functional D                  flop      65      167
   output port                             flop      43       43
   scan SI                                 port       7       20
   hold_buffers: done: 4720 hold buffers in 3200 chains

The script was seen to fail on each input in ``tests/cases/hold``: a netlist
cut off inside an instance, an undefined cell, an AND gate named as a hold
buffer, a hold buffer that drives nothing, a behavioural statement, a
netlist with no hold buffer and an empty Liberty file.

Each run below is a full layout from the same netlist on its own build,
timed by ``signoff run --only slack,electrical`` where a figure is given.
Every buffer count comes from the script.

===  ================================================================================================  ============  ========  ========
#    Change                                                                                            Hold buffers  Setup SS  Hold FF
===  ================================================================================================  ============  ========  ========
0    release 1.0                                                                                       4,720         +94.0     +11.1
1    resets constant in shift, chains ordered by arrival                                               2,928         +109.4    +12.5
2    chains ordered by leaf and clock net                                                              2,241         +149.6    +13.0
3    2, with input registers clocked at the mean                                                       2,114         +96.5     +3.3
4    2, with a 15 ps skew bound for the tree                                                           2,241         not run   not run
5    3, with the estimates of 6                                                                        2,309         not run   not run
6    2, estimates fitted to sign-off, no trunk rule, hold repaired to the uncertainty after the tree   2,111         +123.3    +13.8
7    6, hold repaired after global routing only, 12 ps                                                 2,729         not run   not run
8    7 at 15 ps                                                                                        2,732         not run   not run
9    6 at 12 ps, then excess buffers removed after global routing                                      1,586         +117.5    +7.5
10   6 at 12 ps, hold repair only where an end misses                                                  1,243         +110.3    +3.3
11   10 without the removal step                                                                       1,261         +109.9    +2.0
12   11 at 15 ps, the release settings                                                                 1,388         +108.5    +4.7
===  ================================================================================================  ============  ========  ========

Slacks are in ps, worst over both modes.

Resets in shift
---------------

In ``shift`` the reset ports were timed as clocked inputs with a minimum
delay of 0, so the flow, whose constraints kept their hold check, put four
buffers (125 ps) on each. The functional bound of 1.25 ns then paid for
them, and the worst functional setup end (+94.0 ps) was ``axi_rst_n`` into its
synchronizer. The tester and the level above hold both resets high through
shift, so the ``shift`` constraints now set them constant, and the hold
check on them goes in every mode. The functional bound stays. Run 1 removed
the buffers, and the worst setup end moved into the logic.

Scan order
----------

The chains were stitched after the first global placement in serpentine bands,
before the clock tree existed. On run 1's tree, 5,159 of the 9,718 hops
joined flops on different clock nets, and every one of the 997 buffers on scan
inputs sat on such a hop. The 4,504 hops inside one clock net needed none.
``flow/scan_order.tcl`` now orders each chain's own flops after the tree,
leaf buffer by leaf buffer, then clock net by clock net, in falling order of
clock arrival at FF. It stitches them again before hold repair. Run 1 ordered
flop by flop and left the hops between nets near 5,000. Run 2 grouped them and
cut those hops to 1,623, and the scan buffers to 287. On run 10's layout::

   chain   flops       wire      after     nets    after   leaves    after    climb    after
   total    9718    26690.2    28080.5     6977     1660     4687      590

Scan wire grew by 5%. The largest rise of capture clock over launch clock on a
hop fell from 8 to 24 ps per chain to 4 to 9 ps.

Estimates and margin
--------------------

``make hold-correlation`` times every hold end at FF in the flow's two views
and in sign-off's view of the routed layout, with sign-off's parasitics and
constraints. The flow's views are the layout after the tree with placement
estimates (``cts``) and after global routing with route estimates (``grt``).
On release 1.0 the flow's ``grt`` view overstated sign-off's hold by up to
17.5 ps where hold buffers stood. A traced path showed the cause in the clock
tree. The platform's wire capacitance is 1.2 to 1.35 times the extracted
value on clock nets, and the trunk's double-width rule, counted by the
estimates, was never built. The router wrote all 272 trunk segments as TAPER
at the default width. ``flow/wire_rc.tcl`` now takes the extracted resistance
and capacitance per layer, and the trunk rule is gone. On run 6's layout the
``grt`` view came within a mean of -1.3 ps of sign-off (99th percentile
+5.0 ps, largest +9.3 ps) at the ends with hold buffers. The ``cts`` view read
hold 13.8 ps worse than sign-off on average there, so repair after the tree
now aims at the uncertainty alone, and the margin is kept for the repair
after global routing.

Runs 7 and 8 left all hold repair to global routing. The repair there placed
3.5 buffers for each failing end, and the margin of 12 or 15 ps made no
difference, so this was dropped. Run 9 removed, after global routing, every
hold buffer whose ends kept the margin without it, at both corners. It took
out 489 of 2,075. The repair that followed to mend the ends then put 510 back,
although no end missed the margin. The router's hold repair pads ends that
already meet the margin unless told otherwise. With that turned off for every
hold repair (``tools/repair_hooks.tcl``), run 10 needed 1,243 buffers, and the
removal step found only 18 to take out, so it was dropped as well.

Margin
~~~~~~

The flow's hold margin is the largest amount by which the ``grt`` view
overstates sign-off's hold at an end that the repair leaves at the margin,
plus a guard. On run 10's layout, at a 12 ps margin::

   grt: 640 buffered endpoints matched (634 with a hold buffer on sign-off's worst path too), ps
   kind                count    mean     p99     max     min  so min  so mean
   scan SI               104    -0.2    10.1    12.1   -14.0     7.3     21.4
   functional D          419    -2.2     9.1     9.2   -12.9     5.8     22.5
   memory input          117    -0.5     2.4     2.7    -4.5    16.3     24.7
   all                   640    -1.6     9.1    12.1   -14.0     5.8     22.7

The largest overstatement at an end with hold buffers was 12.1 ps, on a scan
input. Among the ends that the flow left within 5 ps of the margin (392,
buffered or not) it was 9.5 ps, so a 12 ps margin held sign-off's hold at
+3.3 ps on this layout, and at +2.0 ps in run 11. An end that overstates by
12.1 ps would, if repaired down to the margin, need that much. The margin is
therefore 12.1 ps plus a guard of 2.5 ps, rounded up to 15 ps. The guard
covers the 0.9 ps by which this view and sign-off's own figures differ at
register ends and the change of the largest overstatement between layouts
(9.3 ps on run 6, 12.1 ps on run 10). Run 12 kept the margin at 15 ps and
needed 127 more buffers than run 11, and sign-off's worst hold rose to
+4.7 ps.

Input ports and memories
------------------------

Of run 10's 1,243 buffers, 828 stand between input ports and the registers
they load, 232 before memory inputs, 123 on scan inputs and 59 between
registers. An input's hold check compares the early arrival at the budget's
reference register with the late arrival at the capturing register, and no
common clock path is credited. The 5% derates alone therefore set the
capturing register about 20 ps behind at FF, on top of its place in the tree.
Run 3 hung the input registers' clock gates on earlier nets of their own
branch, to clock them at the mean early arrival. That cut the input buffers by
a third, but added 180 between the ingress and queue registers, took 53 ps of
setup and left sign-off's hold at 3.3 ps, so it was not kept. A tighter skew
bound (run 4) changed nothing, because the tree's own skew of 19.4 ps already
passes it. Memory inputs need 50 ps of hold, and the memory clock leads of
``r15_lead_from_paths`` were derived so that no memory input needs a hold
buffer at the 15 ps margin on release 1.0's layout. They were not derived
again on the new layout.

Not done
--------

The memory clock leads were not derived again on the new layout. The
``cts`` view's correlation (mean -5.7 ps, largest +25.6 ps on run 10) bears
only on the repair to the uncertainty after the tree, and was not used
further. The removal step of run 9 and the input clocking of run 3 are not
kept in the flow.
