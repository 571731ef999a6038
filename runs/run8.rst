First clean build (run 8)
=========================

Run 8 was the first ``make signoff`` from a clean clone of commit 1123a42 with
an empty build folder, meant as the release run. It is the flow of run 7, and
we stopped it during sign-off once the flow's final report showed a setup
miss.

.. code-block:: text

   place:  WNS 49.9 ps   (run 7: 59.7 ps)
   dplace: WNS 43.7 ps   (run 7: 54.2 ps)
   cts:    WNS 4.3 ps    (run 7: 6.8 ps)
   groute: WNS -14.6 ps, TNS -44.4 ps, worst hold -0.5 ps   (run 7: +10.4 ps, +10.2 ps)
   final:  WNS -4.9 ps, TNS -7.7 ps, worst hold 5.3 ps      (run 7: +21.9 ps)
   Before: setup -4.9 ps (slow), 6 endpoints under the 10 ps margin

The synthesized netlist of the clean clone differs from that of the working
checkout in the names of a few feedthrough nets (58 lines of the netlist).
Two syntheses in the working checkout matched byte for byte, but the next
clean clone, at the same path, gave a third netlist, so we have not found what
Yosys orders them by. The placer then starts from another order, and
placement came out 10 ps worse, which the later stages did not win back. The two missed paths are
table reads into the lane 0 and lane 1 multipliers (``r6_sin_two`` to
``r7_imag``), the class that run 5 already showed at +28.6 ps.

Repair at global route stopped at -14.6 ps, and detailed routing gained its
usual 10 ps. The flow had no step after routing that could mend setup. The
ECO stage now repairs setup below a 10 ps margin on the extracted database,
with threshold swaps and sizing and no buffer added or removed, before its
hold repair. Run on a copy of run 8's routed database:

.. code-block:: text

   [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
   [INFO RSZ-0032] Inserted 9 hold buffers.
   16 new or resized cells placed, 38846 cells held in place
   51 nets lost their wires
   Detailed route left 0 violations
   slow hold (ps)                7.1        7.2
   slow setup (ps)              -4.9       14.6
   fast hold (ps)                5.3        6.1
   fast setup (ps)             219.2      219.1
   hold buffers                 3855       3864

The stage took 19 minutes at four threads (14.5 GB), most of it in detailed
routing, which also rerouted one clock leaf net of a swapped flop.

Not checked: whether Yosys's dependence on the path can be removed, and a
spread of placements over several clean builds. The setup margin of the
multiplier paths stays the narrowest in the block.
