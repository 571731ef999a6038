Logic power breakdown (run 11)
==============================

Run 11 is release 1.1, built from commit fb94e19. Its sign-off computed the
block's power at TT with the pin activities of the testbench's workload run:
78.348 mW, of which 52.402 mW is in the eight SRAMs (their Liberty power plus
the estimates of the integration notes, section Supplies and IR drop). That
leaves 25.946 mW of standard-cell logic, which this note breaks down by cell
class and by unit.

Method
------

``make power-breakdown`` reads what sign-off wrote in its power folder and
does not rerun sign-off. The per-instance table (internal, switching and
leakage power of every cell) gives every figure below except the flop clock
pins. One OpenROAD session reads the libraries, the routed database, the TT
SPEF, the port loads and the activity file that sign-off's power script names,
and writes the connectivity of every cell. In the same session the flops are
computed twice: first with the workload's activity, then with the density of
every flop pin except CLK set to zero and the duties kept. The second internal
power is the part that the clock edges alone cost. The first pass must agree
with sign-off's table within 0.1%, and it agreed exactly, flop by flop
(8.7501 mW in all).

The target fails when an input is missing or empty, when a line of the table
does not parse, when the table and the database do not list the same cells,
or when the table's logic total is more than 0.1% away from sign-off's
``power_mw`` minus ``macro_power_mw``.

Units are assigned as follows:

- Registers, clock gates and SRAMs take the unit of their RTL instance. A
  register that synthesis named after an input port of another instance goes
  to the unit that drives that port. The ring wrapper holds no registers of
  its own, so its 136 write-side registers belong to the framer and its 28
  read address registers to the reader. The 41 table command registers under
  the lanes belong to control, and the stall register (``stall`` in lane 0)
  belongs to the stall.
- Top-level registers go to the instance whose output drives their net in
  the RTL (``te_smp_data`` to the link stages, ``eq_push_data`` to the lanes).
- Every other cell takes the unit of the register that its output reaches
  first through combinational cells (31,974 cells). Where registers of several
  units lie at the same depth (116 cells), the unit with most of those loads
  wins. The 1,217 cells that reach no register, mostly output buffers and
  their logic, take the nearest register behind them.
- Clock tree cells take the unit of the registers and SRAMs that they clock,
  or the shared row where these span more than one unit.

Run
---

The session used 2 threads and took 30 s and 1.0 GB. The release build is
kept read only, so ``POWER_OUT`` moved the results to a scratch folder::

   make -f flow/flow.mk -f flow/power.mk power-breakdown \
     BUILD=/var/cache/mukdahan_build/release11 POWER_OUT=<scratch folder>

.. code-block:: text

   power_breakdown: done in 30.49 s, 1029136 kB
   power_breakdown: PASS, logic 25.946 mW against sign-off's 25.946 mW

Results
-------

Switching power is charged to the driver of each net. The clock wires and the
clock-pin capacitance of the flops and SRAMs are therefore in the clock tree
and clock gate rows, and the flop clock-pin row is internal power only.

.. list-table:: Logic power by class, run 11, TT, workload (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - total
   * - clock tree buffers (clkbuf, clkload)
     - 904
     - 3.460
     - 2.839
     - 0.0041
     - 6.303
   * - clock delay buffers (clock_delay)
     - 246
     - 1.660
     - 0.430
     - 0.0009
     - 2.091
   * - clock gates (ICG)
     - 67
     - 0.078
     - 0.197
     - 0.0000
     - 0.275
   * - flop clock pins
     - 4,880
     - 5.696
     - 0
     - 0
     - 5.696
   * - flop data
     - (same flops)
     - 2.091
     - 0.951
     - 0.0127
     - 3.054
   * - combinational logic
     - 26,262
     - 2.116
     - 2.009
     - 0.0116
     - 4.136
   * - hold buffers (hold)
     - 4,305
     - 0.921
     - 0.625
     - 0.0003
     - 1.546
   * - other repeaters (place, input, output, wire, fanout, load_slew)
     - 2,379
     - 0.565
     - 2.277
     - 0.0026
     - 2.844
   * - scan enable tree and scan ports
     - 245
     - 0.000
     - 0.000
     - 0.0001
     - 0.000
   * - fill, decap and tap cells
     - 46,498
     - 0
     - 0
     - 0
     - 0
   * - total
     - 85,786
     - 16.587
     - 9.327
     - 0.0323
     - 25.946

.. list-table:: Leakage by threshold, run 11, TT (mW)
   :header-rows: 1

   * - threshold
     - cells
     - leakage
   * - LVT (_L)
     - 16,126
     - 0.0187
   * - RVT (_R)
     - 67,831
     - 0.0038
   * - SLVT (_SL)
     - 1,829
     - 0.0098
   * - logic total
     - 85,786
     - 0.0323
   * - SRAMs, not in the logic total
     - 8
     - 1.0312

.. list-table:: Flop clock-pin share, run 11 (mW)
   :header-rows: 1

   * - clock
     - flops
     - internal
     - clock pin
     - data
     - clock pin, of internal
     - clock pin, of flop total
   * - clk
     - 4,723
     - 7.708
     - 5.617
     - 2.091
     - 72.9%
     - 64.8%
   * - hclk
     - 157
     - 0.079
     - 0.079
     - 0.000
     - 100.0%
     - 99.5%
   * - total
     - 4,880
     - 7.787
     - 5.696
     - 2.091
     - 73.1%
     - 65.1%

.. list-table:: Logic power by unit, run 11 (mW)
   :header-rows: 1

   * - unit
     - flops
     - flop clock pins
     - flop data
     - clock tree and gates
     - logic
     - hold buffers
     - repeaters and scan
     - total
     - share
   * - framer
     - 149
     - 0.151
     - 0.122
     - 0.226
     - 0.012
     - 0.264
     - 0.054
     - 0.830
     - 3.2%
   * - ring
     - 0
     - 0
     - 0
     - 0
     - 0.028
     - 0
     - 0.579
     - 0.607
     - 2.3%
   * - reader and rotator
     - 209
     - 0.272
     - 0.193
     - 0.341
     - 0.393
     - 0.022
     - 0.075
     - 1.296
     - 5.0%
   * - timing accumulator
     - 220
     - 0.052
     - 0.008
     - 0.106
     - 0.003
     - 0.047
     - 0.025
     - 0.241
     - 0.9%
   * - bin control
     - 14
     - 0.018
     - 0.011
     - 0.000
     - 0.009
     - 0.000
     - 0.000
     - 0.039
     - 0.2%
   * - phase-ramp lanes
     - 3,074
     - 4.141
     - 2.110
     - 5.132
     - 3.344
     - 0.756
     - 0.944
     - 16.427
     - 63.3%
   * - stall
     - 1
     - 0.001
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.001
     - 0.0%
   * - link stages
     - 520
     - 0.338
     - 0.397
     - 0.570
     - 0.300
     - 0.132
     - 0.472
     - 2.209
     - 8.5%
   * - crossing bus
     - 258
     - 0.251
     - 0.212
     - 0.381
     - 0.045
     - 0.317
     - 0.684
     - 1.890
     - 7.3%
   * - control
     - 435
     - 0.471
     - 0.001
     - 0.761
     - 0.003
     - 0.007
     - 0.010
     - 1.254
     - 4.8%
   * - shared clock tree
     - 0
     - 0
     - 0
     - 1.151
     - 0
     - 0
     - 0
     - 1.151
     - 4.4%
   * - total
     - 4,880
     - 5.696
     - 3.054
     - 8.669
     - 4.136
     - 1.546
     - 2.844
     - 25.946
     - 100%

.. list-table:: Flops behind a clock gate, run 11
   :header-rows: 1

   * - unit
     - flops
     - behind a gate
     - share
   * - framer
     - 149
     - 128
     - 85.9%
   * - reader and rotator
     - 209
     - 136
     - 65.1%
   * - timing accumulator
     - 220
     - 184
     - 83.6%
   * - bin control
     - 14
     - 0
     - 0%
   * - phase-ramp lanes
     - 3,074
     - 3,066
     - 99.7%
   * - stall
     - 1
     - 0
     - 0%
   * - link stages
     - 520
     - 514
     - 98.8%
   * - crossing bus
     - 258
     - 256
     - 99.2%
   * - control
     - 435
     - 0
     - 0%
   * - total
     - 4,880
     - 4,284
     - 87.8%

The class rows add up to sign-off's own split: the three clock rows give its
8.669 mW of clock power, the two flop rows its 8.750 mW of sequential power,
and the remaining rows its 8.527 mW of combinational power.

Findings
--------

- The clock costs most of the logic power. The tree, the delay buffers and the
  gates take 8.669 mW, and the flops' own clock edges another 5.696 mW, so
  14.4 mW of the 25.9 mW (55%) is spent on clocking. The 246 delay buffers
  (BUFx12, LVT) that the flow adds to balance the clock branches take
  2.091 mW, 8% of the logic.
- Of the flops' internal power, 73% comes from the clock pin. The data part
  is 2.09 mW internal and 0.95 mW on the flops' output nets.
- The lanes take 63% of the logic power (16.4 mW), as expected for the
  multipliers and their 3,074 flops.
- 88% of the flops sit behind a clock gate, but the workload opens the gates
  of the lanes, the reader and the link heads on every cycle. In sign-off's
  activity file their gated clocks toggle as often as ``clk`` (2.00
  transitions a cycle), because the workload runs the block at full rate with
  no stalled edge. The framer and crossing-bus gates are open in 75% of the
  cycles, and the accumulator's in under 1%. For this workload the gates save
  little, and a stalled or partly idle workload would show their effect.
- Hold buffers take 1.546 mW (6%). Of the other repeaters, the 1,478 placement
  buffers take 2.018 mW, mostly switching on the long nets that they drive,
  and the 424 output buffers 0.622 mW into the 10 fF port loads.
- Leakage at TT is small: 0.032 mW in the logic against 1.031 mW in the SRAMs.
- The SRAM instances total 34.402 mW in sign-off's instance table, 18.000 mW
  below its ``macro_power_mw``. The difference is the 4 x 3 mW and 4 x 1.5 mW
  SRAM estimates that the integration notes add. The logic total does not
  depend on it, because both sides of the 0.1% check exclude the SRAMs.

Checks
------

The target was seen to fail on damaged copies of the sign-off folder in a
scratch build, each made of links to run 11's files with one file changed:

.. code-block:: text

   instances.tsv cut to its first 30,000 lines:
     power_breakdown: FAIL, logic power 6.868 mW from instances.tsv differs from sign-off's
     25.946 mW (power_mw - macro_power_mw) by 73.531%, more than 0.1%
   instances.tsv cut to its first 80,000 lines (only fill cells lost, total unchanged):
     power_breakdown: FAIL, instances.tsv and the database differ: 5795 cells missing from the table
   instances.tsv cut in the middle of a line:
     power_breakdown: FAIL, .../power/instances.tsv: last line is cut off
   ports.sdc removed:
     power-breakdown: FAIL, missing or empty: .../power/ports.sdc
   activity.tcl removed:
     Error: power_breakdown.tcl, 38 missing or empty input: .../activity/activity.tcl

The same copy with every file restored gave the same tables as the release
folder.

Not done
--------

- Only the workload run's activity at TT was analysed. The other bench runs,
  the SS and FF corners, and stalled traffic were not.
- The activity comes from a simulation without cell delays, so glitch power
  is missing from every row, as it is from sign-off's figure.
- The clock-pin capacitance that the tree drives is not split per flop. It
  stays in the clock tree rows with the wires.
- The unit of a cell without an RTL name comes from the connectivity rule
  above, not from the RTL. The rule was not checked against a synthesis that
  keeps the hierarchy.
- Sign-off's instance powers were taken as written. Only the flops were
  computed again, for the clock-pin share.
- The scripts were run from the working checkout on top of commit 9cf1727,
  before they were committed. The release build was only read.
