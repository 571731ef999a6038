Logic power breakdown (run 18, release 1.3)
============================================

Run 18 is release 1.3 (runs/run16.rst). Its sign-off computed 73.799 mW at
TT with the workload's activity, of which 52.402 mW is in the SRAMs, which
leaves 21.397 mW of logic, 0.491 mW more than run 15's 20.906 mW
(runs/power_run15.rst). ``make power-breakdown`` on run 18's build folder:

.. code-block:: text

   power_breakdown: PASS, logic 21.397 mW against sign-off's 21.397 mW

.. code-block:: text

   1. Logic power by class (mW)
   class                                      cells   internal  switching    leakage      total
   --------------------------------------------------------------------------------------------
   clock tree buffers (clkbuf, clkload)         193      0.978      1.136     0.0023      2.116
   clock delay buffers (clock_delay)            137      0.930      0.398     0.0005      1.329
   clock gates (ICG)                            427      0.777      1.592     0.0015      2.371
   flop clock pins                            4,970      5.645      0.000     0.0000      5.645
   flop data                                             1.967      0.975     0.0028      2.945
   combinational logic                       27,162      2.103      1.980     0.0050      4.088
   hold buffers (hold)                          610      0.068      0.063     0.0000      0.130
   other repeaters                            2,765      0.494      2.278     0.0010      2.774
   scan enable tree and scan ports              245      0.000      0.000     0.0001      0.000
   fill, decap and tap cells                 47,002      0.000      0.000     0.0000      0.000
   --------------------------------------------------------------------------------------------
   total                                     83,511     12.962      8.422     0.0132     21.397

Against run 15, the rise lies in three classes:

.. list-table:: Classes that changed, run 15 to run 18 (mW)
   :header-rows: 1

   * - class
     - run 15
     - run 18
     - change
   * - clock delay buffers (111 to 137 cells)
     - 1.076
     - 1.329
     - +0.253
   * - flop clock pins (4,880 to 4,970 flops)
     - 5.521
     - 5.645
     - +0.124
   * - clock tree buffers (181 to 193 cells)
     - 2.009
     - 2.116
     - +0.107

The 90 spare flops' clock pins take the 0.124 mW. The tree cells that reach
only spares take 0.256 mW in the unit table below, most of it in the clock
branch balancing, which delays the spares' short branches to the mean
arrival like every other branch. Every other class is within 0.01 mW of run
15's, so the protected cones cost little: swapping their LVT and SLVT cells
to RVT in a scratch copy of run 18's database, without regard to timing,
lowered the TT power by 0.0037 mW for the stall register's and the delay
broadcast's 1,516 cells (226 moved) and by 0.0017 mW for the AHB outputs'
227 cells (135 moved). That is the most that recovery could have saved on
them.

.. code-block:: text

   3. Logic power by unit (mW)
   unit                    flops   clk pins  flop data   clk tree      logic       hold  repeaters      total   share
   ------------------------------------------------------------------------------------------------------------------
   framer                    149      0.146      0.113      0.106      0.012      0.040      0.053      0.470    2.2%
   ring                        0      0.000      0.000      0.000      0.024      0.004      0.561      0.590    2.8%
   reader and rotator        209      0.263      0.189      0.152      0.393      0.000      0.073      1.070    5.0%
   timing accumulator        220      0.050      0.007      0.014      0.002      0.007      0.039      0.120    0.6%
   bin control                14      0.018      0.010      0.000      0.009      0.000      0.000      0.038    0.2%
   phase-ramp lanes        3,074      4.013      2.047      2.176      3.315      0.050      0.908     12.509   58.5%
   stall                       1      0.001      0.000      0.000      0.000      0.000      0.000      0.001    0.0%
   link stages               520      0.326      0.372      0.196      0.287      0.001      0.460      1.642    7.7%
   crossing bus              258      0.243      0.206      0.105      0.044      0.027      0.668      1.294    6.0%
   control                   435      0.459      0.000      0.251      0.002      0.002      0.010      0.724    3.4%
   shared clock tree           0      0.000      0.000      2.559      0.000      0.000      0.000      2.559   12.0%
   no unit                     0      0.000      0.000      0.000      0.000      0.000      0.000      0.000    0.0%
   spares                     90      0.124      0.000      0.256      0.000      0.000      0.000      0.381    1.8%
   ------------------------------------------------------------------------------------------------------------------
   total                   4,970      5.645      2.945      5.816      4.088      0.130      2.774     21.397  100.0%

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

Sign-off adds the specification's estimates to these figures, 3 mW for each
ring SRAM and 1.5 mW for each table, 18 mW in all.

.. code-block:: text

   6. Spare cells (mW, in the logic total)
   1,260 spare cells, 90 of them flops: internal 0.124, switching 0.000, leakage 0.0002, total 0.125 (0.58% of the logic total)
