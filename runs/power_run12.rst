Logic power breakdown (run 12)
==============================

Run 12 is ``make signoff`` from a clean clone of commit 2d8faea
(runs/run12.rst). Its sign-off computed 73.743 mW at TT with the workload's
activity, of which 52.402 mW is in the SRAMs, which leaves 21.341 mW of
logic. ``make power-breakdown`` on run 12's build folder split it the same
way as release 1.1's (runs/power_run11.rst):

.. code-block:: text

   power_breakdown: PASS, logic 21.341 mW against sign-off's 21.341 mW

.. list-table:: Logic power by class, TT, workload (mW)
   :header-rows: 1

   * - class
     - run 11 cells
     - run 11
     - run 12 cells
     - run 12
   * - clock tree buffers (clkbuf, clkload)
     - 904
     - 6.303
     - 181
     - 2.006
   * - clock delay buffers (clock_delay)
     - 246
     - 2.091
     - 111
     - 1.081
   * - clock gates (ICG)
     - 67
     - 0.275
     - 427
     - 2.401
   * - flop clock pins
     - 4,880
     - 5.696
     - 4,880
     - 5.687
   * - flop data
     - (same flops)
     - 3.054
     - (same flops)
     - 3.087
   * - combinational logic
     - 26,262
     - 4.136
     - 26,262
     - 4.115
   * - hold buffers (hold)
     - 4,305
     - 1.546
     - 517
     - 0.113
   * - other repeaters
     - 2,379
     - 2.844
     - 2,493
     - 2.851
   * - total
     - 
     - 25.946
     - 
     - 21.341

The clock network (tree, delay buffers and gates) fell from 8.669 to
5.488 mW, and the hold buffers from 1.546 to 0.113 mW. The clock gates now
drive the registers' clock pins and their wires directly, so their switching
power holds most of what the gated subtrees' buffers carried before. Flop,
combinational and repeater power are unchanged within 1%.

.. list-table:: Leakage by threshold, TT (mW)
   :header-rows: 1

   * - threshold
     - run 11
     - run 12
   * - LVT (_L)
     - 0.0187
     - 0.0179
   * - RVT (_R)
     - 0.0038
     - 0.0035
   * - SLVT (_SL)
     - 0.0098
     - 0.0101
   * - logic total
     - 0.0323
     - 0.0315
   * - SRAMs
     - 1.0312
     - 1.0312

.. list-table:: Logic power by unit, run 12 (mW)
   :header-rows: 1

   * - unit
     - flops
     - clock pins
     - flop data
     - clock tree
     - logic
     - hold
     - repeaters
     - total
   * - framer
     - 149
     - 0.151
     - 0.119
     - 0.108
     - 0.012
     - 0.030
     - 0.056
     - 0.477
   * - ring
     - 0
     - 0
     - 0
     - 0
     - 0.025
     - 0.003
     - 0.577
     - 0.605
   * - reader and rotator
     - 209
     - 0.272
     - 0.199
     - 0.174
     - 0.394
     - 0
     - 0.073
     - 1.111
   * - timing accumulator
     - 220
     - 0.052
     - 0.008
     - 0.062
     - 0.003
     - 0.007
     - 0.037
     - 0.169
   * - bin control
     - 14
     - 0.018
     - 0.011
     - 0
     - 0.009
     - 0
     - 0
     - 0.039
   * - phase-ramp lanes
     - 3,074
     - 4.131
     - 2.134
     - 2.503
     - 3.334
     - 0.044
     - 0.948
     - 13.096
   * - stall
     - 1
     - 0.001
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.001
   * - link stages
     - 520
     - 0.338
     - 0.397
     - 0.215
     - 0.291
     - 0.001
     - 0.466
     - 1.707
   * - crossing bus
     - 258
     - 0.251
     - 0.217
     - 0.115
     - 0.044
     - 0.027
     - 0.683
     - 1.337
   * - control
     - 435
     - 0.472
     - 0.001
     - 0.604
     - 0.003
     - 0.002
     - 0.010
     - 1.092
   * - shared clock tree
     - 0
     - 0
     - 0
     - 1.708
     - 0
     - 0
     - 0
     - 1.708
   * - total
     - 4,880
     - 5.687
     - 3.087
     - 5.488
     - 4.115
     - 0.113
     - 2.851
     - 21.341

The share of flops behind a clock gate is unchanged at 87.8% (lanes 99.7%,
crossing bus 99.2%, link stages 98.8%, control 0%).

Finer gating and thresholds
---------------------------

We did not change the RTL. In the workload that sign-off uses, eq_ready,
te_smp_ready and te_bin_valid stay high, so the lanes never stall, and every
lane gate passes every edge. A gate on the stall would save nothing in this
figure. The crossing bus is already gated by xbi_valid, which is high 75% of
the time in the workload. Under a stall fraction s, a stall gate on the lanes'
registers could save up to s times their 6.3 mW of clock-pin and data power,
plus the lanes' share of the gate switching, but the sign-off workload has
no stalls to show it.

Leakage is 0.03 mW of logic at TT, sign-off's power corner, so a threshold
swap can recover little power there. The post-route swap and down-sizing of
the ECO stage are still open (README).
