Memory clock lead from the paths
================================

The memory clock pins were set about 60 ps ahead of their lane's registers,
a figure taken from the plan. In the release of run record
``r14_memory_clock_lead`` lane 0 ended at 50 to 62 ps and lane 1 at 78 to
82 ps. The lead gives the paths out of a memory (read data into the RD and
SL registers) time that it takes from the paths into it (address, enable,
write data and mask, captured at the memory clock). This run reads both sides
of every memory clock pin on the routed layout and derives each lane's lead
from them.

Method
------

``make memory-lead`` times the routed database at SS and at FF on sign-off's
parasitics, with the functional constraints, in one session a corner
(``scripts/memory_clock_lead.tcl``). For each of the ten memory clock pins it
reports the lead against the mean clock arrival of its lane's registers, the
worst setup and hold slack of the paths into the memory and out of it, and the
hold slack into the memory with the delay of every hold buffer on the path
taken out. ``scripts/memory_clock_lead.py`` then gives two leads for each pin:

* the balanced lead, at which setup into and out of the memory would be equal.
  Taking d ps off the lead at SS gives the inputs d ps and the outputs d ps
  less, so it is the lead less half the difference;
* the hold limit, the smallest lead at which the memory's inputs keep the
  flow's 15 ps hold margin at FF without hold buffers. At FF a lead shrinks by
  the ratio of the lane's clock arrivals at FF and SS (0.52 to 0.54), and the
  inputs lose that much hold.

A lane's lead is the larger of the two for the pin that needs most. The query
reads the kit's Liberty files, while sign-off reads its own copies of the
sequential ones, so its worst slacks differ from sign-off's by up to 3.6 ps.

Before
------

The layout of ``r14_memory_clock_lead`` was rebuilt from commit ``5175979``
in a folder of its own. Its slack matched the record exactly (+84.9 ps setup
at SS, +10.3 ps hold at FF). The worst slacks into and out of each memory, by
corner, in ps::

   pin                                          corner   lead  setup in setup out  hold in hold out
   u_bank0.u_entry_ram.u_macro/clk                  SS   54.3     178.8     439.3     93.0    112.4
   u_bank0.u_entry_ram.u_macro/clk                  FF   24.9     625.8     705.6     15.8    153.4
   u_bank0.u_key_ram0.u_macro/clk                   SS   59.7     168.4     544.8    123.1    125.9
   u_bank0.u_key_ram0.u_macro/clk                   FF   26.1     619.6     761.6     26.8    160.6
   u_bank0.u_key_ram1.u_macro/clk                   SS   50.5     173.7     558.8    121.0    141.3
   u_bank0.u_key_ram1.u_macro/clk                   FF   19.7     623.0     768.5     26.8    169.1
   u_bank0.u_meta_ram.u_macro/rclk                  SS   61.7     274.8     412.0    198.2    132.2
   u_bank0.u_meta_ram.u_macro/rclk                  FF   29.9     690.9     701.5     68.8    160.5
   u_bank0.u_meta_ram.u_macro/wclk                  SS   62.5     224.5         -    112.2        -
   u_bank0.u_meta_ram.u_macro/wclk                  FF   30.5     694.5         -     23.6        -
   u_bank1.u_entry_ram.u_macro/clk                  SS   80.1     175.5     458.7    100.3     82.9
   u_bank1.u_entry_ram.u_macro/clk                  FF   39.5     631.7     718.7     16.7    130.5
   u_bank1.u_key_ram0.u_macro/clk                   SS   82.5     167.0     552.4    139.5    116.9
   u_bank1.u_key_ram0.u_macro/clk                   FF   41.8     623.8     767.1     36.9    151.6
   u_bank1.u_key_ram1.u_macro/clk                   SS   80.5     165.4     541.0    140.8    119.1
   u_bank1.u_key_ram1.u_macro/clk                   FF   40.0     622.8     767.8     38.5    152.1
   u_bank1.u_meta_ram.u_macro/rclk                  SS   77.8     229.9     474.0    212.7    121.1
   u_bank1.u_meta_ram.u_macro/rclk                  FF   37.3     663.1     720.6     79.9    157.5
   u_bank1.u_meta_ram.u_macro/wclk                  SS   77.9     193.8         -    124.7        -
   u_bank1.u_meta_ram.u_macro/wclk                  FF   37.3     672.0         -     31.7        -

The leads derived from them::

   pin                                  lead SS  lead FF   in SS  out SS  hold in FF  unbuffered  balanced  hold limit
   u_bank0.u_entry_ram.u_macro/clk         54.3     24.9   178.8   439.3        15.8        15.8     -76.0        45.0
   u_bank0.u_key_ram0.u_macro/clk          59.7     26.1   168.4   544.8        26.8        26.8    -128.5        26.7
   u_bank0.u_key_ram1.u_macro/clk          50.5     19.7   173.7   558.8        26.8        26.8    -142.0        14.8
   u_bank0.u_meta_ram.u_macro/rclk         61.7     29.9   274.8   412.0        68.8        68.8      -6.9       -44.7
   u_bank0.u_meta_ram.u_macro/wclk         62.5     30.5   224.5       -        23.6        23.6         -        40.9
   u_bank1.u_entry_ram.u_macro/clk         80.1     39.5   175.5   458.7        16.7        16.7     -61.5        72.3
   u_bank1.u_key_ram0.u_macro/clk          82.5     41.8   167.0   552.4        36.9        36.9    -110.2        38.1
   u_bank1.u_key_ram1.u_macro/clk          80.5     40.0   165.4   541.0        38.5        38.5    -107.3        31.6
   u_bank1.u_meta_ram.u_macro/rclk         77.8     37.3   229.9   474.0        79.9        79.9     -44.2       -52.8
   u_bank1.u_meta_ram.u_macro/wclk         77.9     37.3   193.8       -        31.7        31.7         -        39.4
   lane 0: derived lead 45.0 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.535
   lane 1: derived lead 72.3 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.523

Setup into the memories had 165 to 275 ps at SS and setup out of them 412 to
559 ps, so the two would balance only with the memories clocked 7 to 142 ps
after their lanes. Hold at the memory inputs cannot take that, because the
memories need 50 ps of hold and their fastest inputs come straight from a
register through one gate. The hold limit therefore sets the lead: 45 ps for
lane 0 and 72 ps for lane 1, whose entry memory has a write-data input with
16.7 ps of hold at FF behind a 39.5 ps lead. Neither side of any memory holds
the block's worst path, which starts at ``axi_rst_n``.

Attempts
--------

A first run took 45 ps for both lanes and kept the old choice of feeder first
and size after. Lane 0 landed at 19 to 48 ps and lane 1 at 33 to 34 ps. A
second run chose feeder and size together: lane 0 landed at 45 to 49 ps and
lane 1 stayed at 33 to 35 ps. In that run the flow added 927 hold buffers
(5,273 against 4,346), 321 of them driving memory inputs against 41, and the
worst setup into the memories fell from 165 to 146 ps at SS, because the hold
buffers took back more than the lead gave. That result led to the hold limit
with the flow's margin above, in place of a limit at zero slack, which had
given 17 and 44 ps.

Fix
---

``flow/clock_repair.tcl`` gives every memory clock pin of both lanes a buffer
of its own, 3 um outside the macro beside its pin. For each branch it ranks
the lane's tree nets by estimated arrival, times each of the eight best with
``BUFx6f``, ``BUFx8`` and ``BUFx12``, and keeps the pair that comes closest to
the lane's target, in three passes. Each pass corrects the estimate by the
mean error of the pass before (18 to 45 ps, the estimate being early on long
branches). The leads are 45 ps for lane 0 and 72 ps for lane 1.

After
-----

``make final`` from the placed database, then sign-off's slack and electrical
checks (PASS, +94.0 ps setup at SS, +11.1 ps hold at FF) and
``make memory-lead``. The release run of ``r18_release_1_0`` gave the same
figures to the last digit::

   pin                                          corner   lead  setup in setup out  hold in hold out
   u_bank0.u_entry_ram.u_macro/clk                  SS   44.3     196.9     422.7    100.0    114.3
   u_bank0.u_entry_ram.u_macro/clk                  FF   18.5     651.5     696.1     17.8    156.4
   u_bank0.u_key_ram0.u_macro/clk                   SS   48.2     189.4     515.9    123.4    135.7
   u_bank0.u_key_ram0.u_macro/clk                   FF   13.9     650.3     745.6     21.4    170.1
   u_bank0.u_key_ram1.u_macro/clk                   SS   49.5     185.4     530.7    104.5    133.1
   u_bank0.u_key_ram1.u_macro/clk                   FF   19.0     643.1     754.8     17.1    166.8
   u_bank0.u_meta_ram.u_macro/rclk                  SS   44.7     257.4     446.0    164.4    148.5
   u_bank0.u_meta_ram.u_macro/rclk                  FF   16.8     699.3     687.6     51.2    172.9
   u_bank0.u_meta_ram.u_macro/wclk                  SS   46.7     203.3         -    114.7        -
   u_bank0.u_meta_ram.u_macro/wclk                  FF   20.8     683.4         -     22.1        -
   u_bank1.u_entry_ram.u_macro/clk                  SS   79.9     182.0     458.6     99.5     84.9
   u_bank1.u_entry_ram.u_macro/clk                  FF   39.5     645.9     718.6     16.4    131.6
   u_bank1.u_key_ram0.u_macro/clk                   SS   82.2     173.6     608.9    143.2    117.7
   u_bank1.u_key_ram0.u_macro/clk                   FF   41.7     637.5     792.6     38.0    152.4
   u_bank1.u_key_ram1.u_macro/clk                   SS   80.4     172.3     540.4    144.1    121.3
   u_bank1.u_key_ram1.u_macro/clk                   FF   40.1     636.0     768.7     38.7    152.9
   u_bank1.u_meta_ram.u_macro/rclk                  SS   77.3     208.8     489.8    190.8    120.5
   u_bank1.u_meta_ram.u_macro/rclk                  FF   37.0     672.6     727.0     76.0    157.1
   u_bank1.u_meta_ram.u_macro/wclk                  SS   77.6     207.5         -    119.8        -
   u_bank1.u_meta_ram.u_macro/wclk                  FF   37.3     682.4         -     29.2        -

and::

   pin                                  lead SS  lead FF   in SS  out SS  hold in FF  unbuffered  balanced  hold limit
   u_bank0.u_entry_ram.u_macro/clk         44.3     18.5   196.9   422.7        17.8        20.8     -68.6        23.8
   u_bank0.u_key_ram0.u_macro/clk          48.2     13.9   189.4   515.9        21.4        21.4    -115.0        14.1
   u_bank0.u_key_ram1.u_macro/clk          49.5     19.0   185.4   530.7        17.1        17.1    -123.2        31.7
   u_bank0.u_meta_ram.u_macro/rclk         44.7     16.8   257.4   446.0        51.2        51.2     -49.6       -36.4
   u_bank0.u_meta_ram.u_macro/wclk         46.7     20.8   203.3       -        22.1        22.1         -        25.7
   u_bank1.u_entry_ram.u_macro/clk         79.9     39.5   182.0   458.6        16.4        16.4     -58.4        72.7
   u_bank1.u_key_ram0.u_macro/clk          82.2     41.7   173.6   608.9        38.0        38.0    -135.4        35.7
   u_bank1.u_key_ram1.u_macro/clk          80.4     40.1   172.3   540.4        38.7        38.7    -103.6        31.3
   u_bank1.u_meta_ram.u_macro/rclk         77.3     37.0   208.8   489.8        76.0        76.0     -63.2       -45.8
   u_bank1.u_meta_ram.u_macro/wclk         77.6     37.3   207.5       -        29.2        29.2         -        44.1
   lane 0: derived lead 31.7 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.533
   lane 1: derived lead 72.7 ps at SS with a hold margin of 15 ps, clock ratio FF/SS 0.524

Lane 0 is at 44 to 50 ps. Lane 1 is at 77 to 82 ps, 5 to 10 ps over its
72 ps. Its tree has four levels over 48 buffers, and the five branches land
either about 80 ps ahead, from a second-level net, or about 36 ps ahead, from a
third-level net, with any of the three sizes. Loading the second-level net
with five branches also delays the lane's registers by about 13 ps. A
two-buffer branch from the second-level net would add one buffer delay, about
30 ps at SS, and land near 50 ps, further from the target, so it was not
built. Lane 1 keeps the lead that the paths allow, with 5 to 10 ps more than it
needs.

==========================================  ======================  ====================
Figure                                      r14_memory_clock_lead   This run
==========================================  ======================  ====================
Leads, lane 0 / lane 1, SS                  50 to 62 / 78 to 83     44 to 50 / 77 to 82
Setup into the memories, lane 0 / 1, SS     168 to 275 /            185 to 257 /
                                            165 to 230 ps           172 to 209 ps
Setup out of the memories, lane 0 / 1, SS   412 to 559 /            423 to 531 /
                                            458 to 552 ps           458 to 609 ps
Hold at the memory inputs, FF               15.8 ps at least        16.4 ps at least
Hold buffers, of them at memory inputs      4,346, 41               4,720, 116
Worst setup, func SS (sign-off)             +84.9 ps                +94.0 ps
Worst hold, FF, both modes (sign-off)       +10.3 ps                +11.1 ps
==========================================  ======================  ====================

The worst setup slack moved by 9.1 ps on a path that does not touch a memory
(``axi_rst_n`` into the first stage of its synchronizer), so the gain does
not come from the lead. Its cause in the rebuilt tree and hold repair was not
traced. Paths into the memories gained 7 to 17 ps at their worst in each
lane, and the hold buffers that drive memory inputs rose from 41 to 116. The derived lead moves with the
layout: on this layout the same rule gives 32 ps for lane 0, against 45 ps on
the one before. The cause of that shift was not traced.

The memory timing rests on the typical-only SRAM model with a 10% derate, so
every figure through a memory is an estimate.
