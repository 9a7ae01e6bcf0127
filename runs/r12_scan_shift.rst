Scan shift through every chain
==============================

``make scan-check`` runs ``scripts/scan_shift_check.py`` on the stitched
netlist (``build/tme/final.v`` by default). The script traces each chain in
the netlist from ``scan_in[i]`` through buffers and inverters to the
``SI`` pin of each scan flop, and from the last flop through its
``scan_mode`` gate to ``scan_out[i]``. It counts the flops and the
inversions on the way. ASAP7's ``SDFH`` flops have only ``QN``, and the
stitch script joins ``QN`` to the next ``SI``, so every flop inverts and a
chain of odd length returns its input inverted. The lengths and polarities
go to ``tests/scan/scan_shift_tb.sv`` as plusargs.

The testbench holds ``scan_mode`` and ``scan_en`` high and runs ``clk`` at
10 ns. It shifts 1,279 bits (the longest chain plus 64) into all eight
chains: alternating bits, then a single one at a place that differs by
chain. After exactly its length, each ``scan_out`` must return the pattern
with the traced polarity. An unknown bit, a wrong bit or the single one at
the wrong edge fails the chain.

Result
------

The netlist runs from unknown state with the kit's cell models (renamed
copies for the LVT and SLVT flavours, made at run time) and without timing::

   scan_shift_tb: chain 0 PASS length 1215, inverting, 1279 bits checked, 0 wrong, 0 unknown, walking one after 1215 edges
   scan_shift_tb: chain 6 PASS length 1214, non-inverting, 1279 bits checked, 0 wrong, 0 unknown, walking one after 1214 edges
   scan_shift_tb: PASS 8 chains
   scan_shift_check: PASS 8 chains, 9718 flops

=======  ======  ==============  ======================
Chain    Flops   Polarity        Result
=======  ======  ==============  ======================
0 to 5   1,215   inverting       pass, 1,279 bits each
6, 7     1,214   non-inverting   pass, 1,279 bits each
=======  ======  ==============  ======================

All 9,718 scan flops are on a chain. The run takes about 3 s.

Failing inputs
--------------

``--self-test`` ties the ``SI`` pin of the middle flop of chain 5 to 0 in a
copy of the netlist and simulates it with the chain list of the good
netlist. It passes only when chain 5 alone fails::

   scan_shift_tb: chain 5 FAIL length 1215, inverting, 1279 bits checked, 958 wrong, 0 unknown, walking one after 1143 edges
   scan_shift_tb: FAIL 1 of 8 chains
   scan_shift_check: self-test: PASS the check failed on chain 5 alone

A missing netlist, a netlist cut short and a netlist with a syntax error
each fail the check (exit 2, 1 and 1)::

   scan_shift_check: FAIL netlist /var/cache/tme-build/nothing.v is missing or empty
   scan_shift_check: FAIL chain 0 forks or breaks after 0 flops (0 scan inputs, 0 scan_mode gates on net scan_in[0])
   scan_shift_check: gate_syntax: FAIL the testbench did not start (exit 1), last lines of the log:

Not checked
-----------

The shift runs without delays, so shift timing rests on the shift mode of
sign-off. Capture and the test-mode reset bypass are not simulated.
