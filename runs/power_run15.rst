Logic power breakdown (run 15, release 1.2)
============================================

Run 15 is release 1.2, built from commit a40aacc (runs/run14.rst). Its
sign-off computed 73.309 mW at TT with the workload's activity, of which
52.402 mW is in the SRAMs, which leaves 20.906 mW of logic. ``make
power-breakdown`` on run 15's build folder split it the same way as release
1.1's (runs/power_run11.rst) and run 12's (runs/power_run12.rst):

.. code-block:: text

   power_breakdown: PASS, logic 20.906 mW against sign-off's 20.906 mW

.. list-table:: Logic power by class, TT, workload (mW)
   :header-rows: 1

   * - class
     - run 11 cells
     - run 11
     - run 12 cells
     - run 12
     - run 15 cells
     - run 15
   * - clock tree buffers (clkbuf, clkload)
     - 904
     - 6.303
     - 181
     - 2.006
     - 181
     - 2.009
   * - clock delay buffers (clock_delay)
     - 246
     - 2.091
     - 111
     - 1.081
     - 111
     - 1.076
   * - clock gates (ICG)
     - 67
     - 0.275
     - 427
     - 2.401
     - 427
     - 2.371
   * - flop clock pins
     - 4,880
     - 5.696
     - 4,880
     - 5.687
     - 4,880
     - 5.521
   * - flop data
     - (same flops)
     - 3.054
     - (same flops)
     - 3.087
     - (same flops)
     - 2.945
   * - combinational logic
     - 26,262
     - 4.136
     - 26,262
     - 4.115
     - 26,262
     - 4.082
   * - hold buffers (hold)
     - 4,305
     - 1.546
     - 517
     - 0.113
     - 594
     - 0.128
   * - other repeaters
     - 2,379
     - 2.844
     - 2,493
     - 2.851
     - 2,493
     - 2.774
   * - total
     - 
     - 25.946
     - 
     - 21.341
     - 
     - 20.906

From release 1.1 to release 1.2 logic power fell by 5.04 mW (19.4%). The
clock network (tree, delay buffers and gates) went from 8.669 to 5.456 mW and
the hold buffers from 1.546 to 0.128 mW, both in run 12's clock tree and hold
repair. From run 12 to run 15 the post-route threshold swap and down-sizing
took the flops' clock-pin power from 5.687 to 5.521 mW and their data power
from 3.087 to 2.945 mW, since most flops are now RVT.

.. list-table:: Leakage by threshold, TT (mW)
   :header-rows: 1

   * - threshold
     - run 11
     - run 12
     - run 15
   * - LVT (_L)
     - 0.0187
     - 0.0179
     - 0.0040
   * - RVT (_R)
     - 0.0038
     - 0.0035
     - 0.0049
   * - SLVT (_SL)
     - 0.0098
     - 0.0101
     - 0.0024
   * - logic total
     - 0.0323
     - 0.0315
     - 0.0114
   * - SRAMs
     - 1.0312
     - 1.0312
     - 1.0312

The threshold rows count every cell, fill and decap included. At SS the
ECO's own figure for the standard cells fell from 256.6 to 106.5 uW in
run 15 (runs/run14.rst). At TT, sign-off's power corner, the logic's leakage
was already 0.03 mW, so the swap shows there mainly as internal power.

.. list-table:: Logic power by unit, TT, workload (mW)
   :header-rows: 1

   * - unit
     - run 12
     - run 15
   * - framer
     - 0.477
     - 0.468
   * - ring
     - 0.605
     - 0.588
   * - reader and rotator
     - 1.111
     - 1.089
   * - timing accumulator
     - 0.169
     - 0.164
   * - bin control
     - 0.039
     - 0.037
   * - phase-ramp lanes
     - 13.096
     - 12.811
   * - stall
     - 0.001
     - 0.001
   * - link stages
     - 1.707
     - 1.661
   * - crossing bus
     - 1.337
     - 1.306
   * - control
     - 1.092
     - 1.074
   * - shared clock tree
     - 1.708
     - 1.707
   * - total
     - 21.341
     - 20.906

The lanes hold 61% of logic power in both runs. The share of flops behind a
clock gate is 87.8% in run 15 as in run 12 (lanes 99.7%, crossing bus 99.2%,
link stages 98.8%, control 0%).

Finer gating
------------

The RTL is unchanged, for the reasons given in runs/power_run12.rst. The
sign-off workload never stalls the lanes, and the crossing bus is already
gated by xbi_valid, so a finer gate would save nothing in this figure.
