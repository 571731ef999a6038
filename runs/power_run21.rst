Logic power breakdown (run 21, release 1.3)
============================================

Run 21 is release 1.3 (runs/run19.rst). Its sign-off computed 73.454 mW at
TT with the workload's activity, of which 52.402 mW is in the SRAMs, which
leaves 21.052 mW of logic: 0.345 mW less than run 18 (runs/power_run18.rst)
and 0.146 mW more than run 15 (runs/power_run15.rst). ``make
power-breakdown`` on run 21's build folder:

.. code-block:: text

   power_breakdown: PASS, logic 21.052 mW against sign-off's 21.052 mW

.. code-block:: text

   1. Logic power by class (mW)
   class                                      cells   internal  switching    leakage      total
   --------------------------------------------------------------------------------------------
   clock tree buffers (clkbuf, clkload)         181      0.913      1.057     0.0020      1.972
   clock delay buffers (clock_delay)            111      0.750      0.333     0.0004      1.083
   clock gates (ICG)                            427      0.776      1.621     0.0015      2.398
   flop clock pins                            4,970      5.637      0.000     0.0000      5.637
   flop data                                             1.968      0.973     0.0029      2.944
   combinational logic                       27,162      2.103      1.976     0.0050      4.085
   hold buffers (hold)                          702      0.079      0.075     0.0000      0.153
   other repeaters                            2,763      0.496      2.282     0.0010      2.779
   scan enable tree and scan ports              245      0.000      0.000     0.0001      0.000
   fill, decap and tap cells                 46,977      0.000      0.000     0.0000      0.000
   --------------------------------------------------------------------------------------------
   total                                     83,538     12.721      8.318     0.0127     21.052

The clock tree is release 1.2's size again, since the spare flops are off
the clock while it is built and balanced:

.. list-table:: Classes that changed, run 18 to run 21 (mW)
   :header-rows: 1

   * - class
     - run 15
     - run 18
     - run 21
   * - clock delay buffers (111, 137 and 111 cells)
     - 1.076
     - 1.329
     - 1.083
   * - clock tree buffers (181, 193 and 181 cells)
     - 2.009
     - 2.116
     - 1.972
   * - flop clock pins (4,880, 4,970 and 4,970 flops)
     - 5.521
     - 5.645
     - 5.637
   * - hold buffers (594, 610 and 702 cells)
     - 0.128
     - 0.130
     - 0.153

The 90 spare flops now take 0.116 mW in their clock pins and nothing in
the tree. Most of them hang on a gated leaf, so their clock pins toggle only
while that gate is open, which is 0.008 mW less than on ``clk`` itself in
run 18. The 92 more hold buffers than run 18 take 0.023 mW.

.. code-block:: text

   3. Logic power by unit (mW)
   unit                    flops   clk pins  flop data   clk tree      logic       hold  repeaters      total   share
   ------------------------------------------------------------------------------------------------------------------
   framer                    149      0.146      0.113      0.107      0.012      0.061      0.056      0.495    2.3%
   ring                        0      0.000      0.000      0.000      0.026      0.004      0.563      0.592    2.8%
   reader and rotator        209      0.263      0.189      0.166      0.391      0.001      0.073      1.082    5.1%
   timing accumulator        220      0.050      0.007      0.014      0.002      0.007      0.038      0.118    0.6%
   bin control                14      0.018      0.010      0.008      0.009      0.000      0.000      0.046    0.2%
   phase-ramp lanes        3,074      4.014      2.045      2.198      3.312      0.052      0.908     12.528   59.5%
   stall                       1      0.001      0.000      0.000      0.000      0.000      0.000      0.001    0.0%
   link stages               520      0.326      0.373      0.213      0.287      0.001      0.461      1.661    7.9%
   crossing bus              258      0.243      0.206      0.114      0.044      0.027      0.671      1.304    6.2%
   control                   435      0.460      0.000      0.325      0.002      0.002      0.010      0.800    3.8%
   shared clock tree           0      0.000      0.000      2.308      0.000      0.000      0.000      2.308   11.0%
   no unit                     0      0.000      0.000      0.000      0.000      0.000      0.000      0.000    0.0%
   spares                     90      0.116      0.000      0.000      0.000      0.000      0.000      0.116    0.5%
   ------------------------------------------------------------------------------------------------------------------
   total                   4,970      5.637      2.944      5.454      4.085      0.153      2.779     21.052  100.0%

.. code-block:: text

   5. SRAMs by instance, Liberty power only (mW)
   instance                                    macro                    internal  switching    leakage      total
   --------------------------------------------------------------------------------------------------------------
   g_lane[0].u_lane.u_table.u_ram              fakeram7_256x32             3.029      0.000     0.1289      3.158
   g_lane[1].u_lane.u_table.u_ram              fakeram7_256x32             3.029      0.000     0.1289      3.158
   g_lane[2].u_lane.u_table.u_ram              fakeram7_256x32             3.029      0.000     0.1289      3.158
   g_lane[3].u_lane.u_table.u_ram              fakeram7_256x32             3.029      0.000     0.1289      3.158
   g_ring[0].u_ring.g_one_macro.u_ram          fakeregfile_128x64          5.309      0.005     0.1289      5.443
   g_ring[1].u_ring.g_one_macro.u_ram          fakeregfile_128x64          5.309      0.005     0.1289      5.442
   g_ring[2].u_ring.g_one_macro.u_ram          fakeregfile_128x64          5.309      0.005     0.1289      5.443
   g_ring[3].u_ring.g_one_macro.u_ram          fakeregfile_128x64          5.309      0.004     0.1289      5.442
   --------------------------------------------------------------------------------------------------------------
   total                                                                  33.351      0.019     1.0312     34.402
   Sign-off's macro_power_mw adds the specification's estimates to these figures.

Sign-off adds the specification's estimates to these figures, 3 mW for each
ring SRAM and 1.5 mW for each table, 18 mW in all.

.. code-block:: text

   6. Spare cells (mW, in the logic total)
   1,260 spare cells, 90 of them flops: internal 0.116, switching 0.000, leakage 0.0002, total 0.116 (0.55% of the logic total)
   The spare flops' clock pins take 0.116 mW of internal power; the clock tree's share of driving them is in the clock tree rows.
