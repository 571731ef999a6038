==============================
Mukdahan-FDR integration notes
==============================

Mukdahan-FDR is hardened as one flat ASAP7 block, ``mukdahan_fdr``, with
LANES = 4. The die is 141.264 x 101.520 um with a core of 139.104 x 99.360 um,
fixed at RTL freeze. It contains four ring SRAMs and four table SRAMs in two
columns flush with the north edge (specification, section Floorplan). Signal
pins are on M4 on the west and east edges and on M5 on the north and south
edges, grouped by interface as in the specification, section Placement.
Signals route on M1 to M7 inside the block, and M8 and M9 carry its supply
straps. The behaviour at the ports is specified in the interface notes, and we
repeat here only what bears on integration.

Every measured figure below comes from run 21 and its sign-off output,
unless the text says otherwise. Run 21 is release 1.3, built from commit
21c8930 by one ``make signoff`` in a clone of its own, which ran sign-off
with ``--record`` and gave SIGNOFF PASS (section Sign-off).
Release 1.3 has the RTL, constraints, outline and clocks of release 1.2
(run 15). It adds the spare cells (section Spare cells), and its post-route
ECO keeps more cones out of the leakage recovery (section Sign-off). Run 21
differs from run 18, the first build of release 1.3, only in how the spare
flops are clocked. The port-register figures and the latency ranges of the
registers and of the spare flops are sign-off's own. The insertion delay,
scan enable, pin, grid and chain figures were written by
``make integration-figures`` into ``build/mukdahan_fdr/integration/`` in
run 21's build folder.

Release 1.4 is a metal-only change of release 1.3, and section Release 1.4
gives what it changes for the chip. Its figures are in the README, each with
the run that made it.

Clocks
======

The block has two clocks, both entering on the south edge. They are
asynchronous to each other. Every crossing inside the block passes a
synchronizer or the four-phase handshake, so the chip need not relate them.

.. list-table:: Clocks, insertion delay of run 21
   :header-rows: 1
   :widths: 10 22 12 10 22 24

   * - Clock
     - Pin
     - Functional
     - Shift
     - Mean insertion delay, SS / TT / FF
     - Register latencies at SS
   * - ``clk``
     - south, M5, x = 42.2 um
     - 888 ps (1.125 GHz)
     - 10 ns
     - 235.9 / 170.5 / 134.3 ps
     - 218.5 to 252.9 ps, 4,723 registers, and 220.7 to 252.8 ps, the
       90 spare flops
   * - ``hclk``
     - south, M5, x = 72.9 um
     - 2.5 ns (400 MHz)
     - 10 ns
     - 78.7 / 57.5 / 45.7 ps
     - 77.4 to 81.1 ps, 157 registers

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in both
modes. The clock gates of the ``clk`` tree are cloned down to its leaves, and
each SRAM's clock gate hangs one level above the register leaves. The SRAM
clock pins therefore sit ahead of the mean register arrival, at 212.3 to
224.8 ps at SS and 117.2 to 131.3 ps at FF.

The spare flops are left out of the tree's balancing and hang on the
nearest leaf of ``clk`` that clocks registers (section Spare cells), so they
arrive with the registers of that leaf. Their latencies lie within those of
the registers at every corner, at 220.7 to 252.8 ps at SS, 158.2 to
183.1 ps at TT and 123.5 to 144.3 ps at FF. They are registers of ``clk``
all the same and are counted in the mean, which they move by less than
0.1 ps.

Port budgets and the mean arrival
---------------------------------

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The mean is taken per corner over every
register of the clock, with each register's latency midway between its early
and late arrival, and with the clock gates and the SRAMs left out. The
constraints give every input and output delay a reference pin, the register
clock pin nearest that mean, so the budget moves with the tree at each corner.

For the chip this means that a budget starts when the edge reaches the
block's registers, which is the edge at the ``clk`` pin plus the mean
insertion delay above. An input with a budget of 320 ps may therefore arrive
up to 320 ps after that point, which at SS is about 236 + 320 = 556 ps after
the edge at the ``clk`` pin. A chip clock tree that balances the block
should give its ``clk`` and ``hclk`` pins the mean insertion delay as their
sink latency.

Port registers
--------------

A port register whose clock arrives before or after the mean gains or loses
that offset against its budget. Sign-off requires every port register to lie
within 5% of the period of the mean, and the table gives the farthest register
that sign-off reported at each corner in the functional mode. In that mode the
last flop of each ``clk`` chain drives no port (section Scan), so ``clk`` has
827 port registers there and 834 in shift.

.. list-table:: Port registers, run 21 (negative is earlier than the mean)
   :header-rows: 1
   :widths: 10 14 40 36

   * - Clock
     - Port registers
     - Farthest from the mean, SS / TT / FF
     - Bound at sign-off
   * - ``clk``
     - 827
     - -17.2 / +13.2 / +10.7 ps, the register of ``te_bin_data[1]``
       (``g_lane[0].u_lane.r1_data[1]``) at SS and that of
       ``fe_data[82]`` (``g_ring[2].u_ring.word_data[18]``) at TT and FF
     - 44.4 ps (5% of 888 ps)
   * - ``hclk``
     - 153
     - +2.3 / +2.1 / +2.1 ps, the register of ``ahb_hwdata[11]``
       (``command_data[11]``) at every corner
     - 125 ps (5% of 2.5 ns)

Resets
======

Both resets are active low, and neither reaches a flop's asynchronous input,
because no ASAP7 scan flop has one. Every register with a reset uses it
synchronously, so the clock of each domain must run while its reset is
asserted.

- ``rst_n`` resets the core (``clk`` domain). It is asynchronous and enters a
  two-flop synchronizer. The core enters reset two ``clk`` edges after
  ``rst_n`` falls and leaves it two edges after it rises, and ``rst_n`` must
  be low for at least two rising ``clk`` edges. The path from the pin to the
  synchronizer is bounded to 888 ps with no hold check, in both modes.
- ``hresetn`` resets the AHB-Lite slave and the register file (``hclk``
  domain). The slave uses it directly as a synchronous reset, so both its
  fall and its rise must be synchronous to ``hclk``, and it is timed as an
  AHB input with the same 1,125 ps budget. It must be low
  for at least one rising ``hclk`` edge. A transfer whose address phase is in
  the first ``hclk`` cycle after release is taken.

After power-up, both resets are applied, the tables are loaded over AHB-Lite
(they have no reset), and only then is CTRL.ENABLE set.

Either domain can be reset alone, in mid-traffic, while the other runs on.
The interface notes, section Resets, give the cycle-by-cycle behaviour.

- Core reset alone. The core clears its copies of ENABLE and DRIFT, the
  accumulator, the ring pointers, the delay FIFO, the pipeline, both link
  stages, the crossing-bus valids and the four counters. While it is in reset
  ``te_smp_valid``, ``te_bin_ready``, ``eq_valid`` and ``xbo_valid`` are low
  and input on ``fe``, ``tc`` and ``xbi`` is ignored. The fabric then sends
  CTRL and DRIFT again, so the core resumes with the programmed
  configuration, an empty ring and the accumulator at 0. The tables and the
  fabric registers are kept. A table access or counter read over AHB-Lite
  ends in ERROR while STATUS.CORE_RESET is 1.
- Fabric reset alone. CTRL, DRIFT and TABLE_ADDR return to 0, and the fabric
  sends a configuration with CTRL and DRIFT as they are then. Unless software
  has written them since the reset, ENABLE is 0 in it, so the core finishes
  the block in progress and stops (interface notes, section Fabric reset).
  The counters, the accumulator and the tables in the core are kept. Plain
  registers answer from the first cycle, and core accesses get wait states for
  the first 16 ``hclk`` cycles.

Note that a core reset also stops the crossing bus. ``xbo_valid`` is low
while the core is in reset, and the other polarization's beats on ``xbi`` in
that time are lost, as is the beat taken at the last edge before the reset
takes effect. The cross-polarization canceller therefore sees a gap whenever
this chain is reset.

Transform engine reset
----------------------

The transform engine is shared by both receive chains, and bins of blocks
sent before a core reset can never be paired with a delay. The chip must
therefore tie the resets together as follows (interface notes, section
Transform engine reset).

- The engine resets this chain's blocks with this block's ``rst_n``, for the
  core's whole reset interval, that is while ``rst_n`` is low and for two
  ``clk`` edges after it rises. It drops every block of this chain that it
  holds.
- ``rst_n`` of this block clears only this chain's blocks in the engine. A
  reset of the whole engine must also reset the resampler blocks of both
  chains, so the engine's reset must reach the ``rst_n`` of both
  Mukdahan-FDR instances.

Ports and budgets
=================

Every input is timed as driven by ``BUFx2_ASAP7_75t_R``, clocks included, and
every output as loading 10 fF, in both modes. These are the specification's
targets. A weaker driver or a larger load must be timed at chip level with the
block's views. Every port that switches meets a buffer before any logic
(sign-off, run 21).

The functional budgets below are the specification's targets, except where
the last column names one that the project added. In scan shift every port
has 30% of the 10 ns period, 3 ns, on the same clock. Every minimum delay is
0, so an input may change from the reference edge on, and an output changes
no sooner than that edge. Each pin and its width is listed in the interface
notes, section Ports.

.. list-table:: Port budgets from the mean clock arrival
   :header-rows: 1
   :widths: 36 6 8 16 12 22

   * - Ports
     - Dir
     - Clock
     - Functional
     - Shift
     - Source
   * - ``fe_valid``, ``fe_data[127:0]``
     - in
     - clk
     - 320 ps
     - 3 ns
     - specification
   * - ``xbi_valid``, ``xbi_data[127:0]``
     - in
     - clk
     - 450 ps
     - 3 ns
     - specification
   * - ``te_smp_ready``, ``te_bin_valid``, ``te_bin_data[127:0]``,
       ``te_bin_last``
     - in
     - clk
     - 360 ps
     - 3 ns
     - specification
   * - ``te_smp_valid``, ``te_smp_data[127:0]``, ``te_smp_last``,
       ``te_bin_ready``
     - out
     - clk
     - 360 ps
     - 3 ns
     - specification
   * - ``eq_ready``
     - in
     - clk
     - 400 ps
     - 3 ns
     - specification
   * - ``eq_valid``, ``eq_data[127:0]``, ``eq_last``
     - out
     - clk
     - 400 ps
     - 3 ns
     - specification
   * - ``tc_valid``, ``tc_data[23:0]``
     - in
     - clk
     - 400 ps
     - 3 ns
     - specification
   * - ``xbo_valid``, ``xbo_data[127:0]``
     - out
     - clk
     - 440 ps
     - 3 ns
     - specification
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - hclk
     - 1,125 ps (45%)
     - 3 ns
     - specification
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - hclk
     - 1,125 ps (45%)
     - 3 ns
     - specification
   * - ``hresetn``
     - in
     - hclk
     - 1,125 ps (45%)
     - 3 ns
     - project, as an AHB input
   * - ``rst_n``
     - in
     - none
     - at most 888 ps to the synchronizer, no hold check
     - the same
     - specification
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - clk
     - 266.4 ps (30%)
     - 3 ns
     - project in the functional mode
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - hclk
     - 750 ps (30%)
     - 3 ns
     - project in the functional mode
   * - ``scan_en``
     - in
     - none
     - held at 0
     - held at 1
     - specification (modes)

The ``scan_in`` ports keep a budget in the functional mode because the scan
flop's SI check does not depend on SE, so the first SI of each chain is timed
in every mode. In the functional mode ``scan_out`` is held low by ``scan_en``
(section Scan), so its budget there times no path.

Every output, ``te_bin_ready`` and ``ahb_hreadyout`` included, comes from a
register, and ``scan_out`` passes only an AND with ``scan_en`` after it. The
only path from an input to an output is therefore the one from ``scan_en`` to
each ``scan_out``, which is timed in section Scan enable.

Supplies and IR drop
====================

The block has one supply, ``VDD``, and its ground, ``VSS``. Both have their
pins on the two top strap layers, as 13 vertical M9 straps of each net over
the full core height and as horizontal M8 straps over the full core width
(9 of ``VDD`` and 10 of ``VSS``). The IR analysis below feeds the block at
the M9 straps, so the chip grid should connect there. The grid below them is
as follows, read from the run 21 database.

.. list-table:: Power grid of run 21
   :header-rows: 1
   :widths: 12 14 14 18 42

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails along the cell rows
   * - M3
     - horizontal
     - 0.034 um
     - 0.54 um
     - via landings on the rail tracks, in the via stacks from the M2
       rails to the M5 straps
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um, 2.16 um over the SRAMs
     - mesh, and the straps that reach the SRAMs' M4 supply pins
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - mesh
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - mesh
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - top straps, supply pins
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - top straps, supply pins

``VDD`` and ``VSS`` straps on M8 and M9 are 1.6 um wide with 1.0 um between
them, so each 10.8 um pitch holds one pair.

The static IR drop limit is 3% per rail, and it covers the whole path from
the chip's supply to every cell. A drop in the chip grid up to the block's
pins adds to the block's own drop, so the block takes only part of the 3%.

.. list-table:: Static IR drop of run 21, fed at the M9 pins, 0.7 V
   :header-rows: 1
   :widths: 12 18 16 28 26

   * - Rail
     - Block's drop
     - In mV
     - Worst point
     - Left for the chip grid
   * - ``VDD``
     - 1.31%
     - 9.19 mV
     - ring 0's SRAM (``g_ring[0].u_ring.g_one_macro.u_ram``) at
       (20.26, 83.76) um
     - 1.69% (11.8 mV)
   * - ``VSS``
     - 1.12%
     - 7.87 mV
     - a buffer on the ring SRAMs' write mask (``place2418``) at
       (36.94, 60.48) um
     - 1.88% (13.1 mV)

The drop was found with the 73.5 mW of the testbench's sustained workload run
at TT, with ideal supplies at the M9 straps. Of that power, 52.4 mW is in the
eight SRAMs, which is what their typical-only Liberty gives for the workload
plus the specification's estimates of 3 mW for each ring SRAM and 1.5 mW for
each table. The activity comes from a simulation without cell delays, so glitch
power is not included. The SRAM share and therefore the drop are estimates.

Scan
====

The block has full scan with the kit's SDFH flops in eight chains. Chains 0
to 6 shift on ``clk`` and chain 7 on ``hclk``, both at 100 MHz, so both clocks
must run in shift. No chain crosses a clock domain, so none has a lockup
latch, and no chain ends on a synchronizer's first stage.

.. list-table:: Scan chains of run 21 (4,880 flops)
   :header-rows: 1
   :widths: 12 14 14 60

   * - Chain
     - Clock
     - Flops
     - ``scan_in`` to ``scan_out``
   * - 0
     - clk
     - 675
     - inverted
   * - 1
     - clk
     - 674
     - not inverted
   * - 2
     - clk
     - 675
     - inverted
   * - 3
     - clk
     - 675
     - inverted
   * - 4
     - clk
     - 675
     - inverted
   * - 5
     - clk
     - 674
     - not inverted
   * - 6
     - clk
     - 675
     - inverted
   * - 7
     - hclk
     - 157
     - inverted

The SDFH flop has only a QN output, so every link of a chain inverts, and a
chain with an odd number of flops shifts its pattern out inverted. Scan
patterns must allow for this. After the clock tree is built, the flops of each
chain are reordered so that those on one clock leaf follow each other. In
run 21 every chain has the members and the first and last flops that it had
in run 18, and so in run 16, the rebuild of release 1.2. The order between
them is that of run 18 in chain 7 but differs in chains 0 to 6, so patterns
must be made from run 21's order. The 90 spare flops are on no chain.
``make integration-figures`` lists each chain in order in
``chain_members.txt``. A full load takes 675 shift cycles, 6.75 us at
100 MHz.

Each ``scan_out`` passes an AND with ``scan_en`` before its output buffer, so
``scan_out`` is low whenever ``scan_en`` is 0, in reset and in the functional
mode alike.

Scan enable
-----------

``scan_en`` is held at 0 in the functional mode and at 1 in shift, and
sign-off times no path from it. It reaches every scan flop's SE through a
buffer tree of its own, the SE pin of every clock gate and the AND in front of
every ``scan_out``. ``make integration-figures`` times it in a session of
its own, with ``scan_en`` freed in the shift constraints and given the 3 ns
budget of the other shift inputs from the mean arrival of each clock. The
``scan_out`` ports keep their 3 ns shift budget and minimum of 0. The delays
count from the input delay's edge at the pin, so they include the driving
cell, and the latest pin is the one with the longest delay, whatever its
slack.

.. list-table:: scan_en in shift at 100 MHz, run 21
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - delay from the pin to the latest SE pin, a clock gate clone
     - 580.8 ps
     - 403.0 ps
     - 311.8 ps
   * - delay from the pin to the latest ``scan_out``
     - 263.8 ps
     - 183.2 ps
     - 140.7 ps
   * - setup slack at SE pins with 3 ns from the mean arrival, ``clk``
     - 6,257 ps
     - 6,472 ps
     - 6,589 ps
   * - setup slack at SE pins with 3 ns from the mean arrival, ``hclk``
     - 6,507 ps
     - 6,656 ps
     - 6,733 ps
   * - hold slack at SE pins with a minimum of 0, ``clk``
     - 87.6 ps
     - 59.2 ps
     - 41.3 ps
   * - hold slack at SE pins with a minimum of 0, ``hclk``
     - 209.2 ps
     - 146.5 ps
     - 111.8 ps
   * - setup slack at ``scan_out``, both clocks
     - 3,708 ps
     - 3,790 ps
     - 3,832 ps
   * - hold slack at ``scan_out``, both clocks
     - 206.4 ps
     - 143.3 ps
     - 106.4 ps

The latest SE pin is on ``u_smp_link.u_head_gate.u_icg_clone7`` at SS and
on ``g_lane[1].u_lane.g_stage_gate[7].u_gate.u_icg_clone3`` at TT and FF.

In that session every path from ``scan_en`` met setup and hold at all three
corners, so it can switch between shift and capture with the clocks running
at 100 MHz, provided it changes no sooner than the mean clock arrival and no
later than 3 ns after it. Capture at the functional period has not been
timed. The project's own check of shift timing, also with ``scan_en`` free,
gave hold slacks of +30.7, +19.0 and +8.9 ps at the SI pins at SS, TT and FF
in run 21, with the 90 spare flops left out, since they are on no chain.

SRAM macros
===========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 14 22 8 18 14 24

   * - Use
     - Macro
     - Count
     - Size
     - Clock pins
     - Power of each, run 21 workload at TT
   * - ring
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6 um
     - ``rclk``, ``wclk``
     - 5.44 mW (Liberty) plus 3 mW (estimate), 8.44 mW
   * - tables
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0 um
     - ``clk``
     - 3.16 mW (Liberty) plus 1.5 mW (estimate), 4.66 mW

The Liberty figure is what the typical view gives each instance for the
activity of the workload run, and it varies by less than 0.01 mW between
instances. Sign-off adds the specification's estimates to it, so the eight
SRAMs take 34.4 mW from Liberty and 18 mW of estimates, 52.4 mW in all.

The kit gives these macros an abstract and one typical Liberty view (0.7 V,
25 C) and no layout. The block's GDS therefore holds them as empty cells, and
chip-level DRC and LVS must treat them as black boxes, as the block's sign-off
does. The same typical view is used at every corner with a 10% derate instead
of the 5% of the standard cells.
Every figure that rests on the macros is an estimate: the timing of paths
into and out of them, their power, and the IR drop.

Spare cells
===========

The block carries spare cells, so that a functional fix found after the
masks are made needs only new metal masks. They are placed in 90 groups
after global placement, so that every register lies within 15 um of a
complete group. The specification, section Spares, lists the cells of a
group and how a fix uses them.

- Run 21 has 1,260 spare cells of 140.4 um2, 2.59% of the other cells' area
  and 1.0% of the core. The flow's stage summaries count them on a line of
  their own, and the cell counts, cell area and utilization in the run
  records leave them out.
- Every spare is FIRM. The gates, the ties and the tie nets are dont_touch as
  well, so no repair, legalization, clock tree or ECO step changes them. The
  spare flops are left without dont_touch, because the clock tree builder stops
  on a dont_touch sink. The post-route ECO skips every spare by name.
- Every spare input is tied to a tie cell of its own group, and the outputs
  are open.
- The 90 spare flops are clocked by ``clk`` but take no part in building
  its tree. Their clock pins are disconnected while the tree is built and
  balanced, and each then joins the nearest leaf net of ``clk`` that already
  clocks registers, behind a clock gate or not. In run 21 the farthest spare
  flop is 6.86 um from a pin of its leaf, and 74 of the 90 are on gated
  leaves. The tree adds no buffer for the spares, and it has 111 delay
  buffers and 181 tree buffers.
- Their D, SI and SE are tied low, so they capture a constant and are on no
  scan chain. Test pattern generation must treat them as non-scan flops.
- In the workload run of run 21 at TT the spares take 0.116 mW, nearly all
  of it internal power of the spare flops' clock pins. The load that these
  pins add to the leaf nets that they join is charged to the buffers and
  clock gates that drive those nets, in the clock tree and clock gate rows
  of the power breakdown.

The spare flops therefore arrive with the registers around them (section
Clocks), and their clock edges are no slower. The worst clock-pin slew at
TT, which sign-off limits to 60 ps, is 41.4 ps at
``spare_g10_sdfhx1_0/CLK``, and the worst of the registers
(``eq_push_data[95]``) has 41.4 ps as well.

A metal-only change may alter the signal wires on M1 to M7 and the vias V1
to V6. It may not move, add or remove a cell (fill and decap included), and
it may not touch the base layers, the M1 and M2 rails, or the grid's straps
and their vias. A spare flop on a gated leaf is clocked only while that
gate is open. Where a fix needs a free-running clock, ``hclk`` or another
gate, it moves the flop's clock pin to a nearby leaf of that clock, and that
leaf's registers must then be timed again for setup and hold. Only that
wire changes in the clock routing. The block's outline and its M8 and M9
supply pins therefore stay as they are.

The project's spare access check makes a trial metal-only change on a
scratch copy of the routed block, in which each spare's output drives a tied
input of the next spare in its group, and routes it. On run 21 it routed
1,080 trial nets through the 90 groups with 0 violations, and every one of
the 3,690 spare pins was routed, on a tie net or a trial net.

Release 1.4
===========

Release 1.4 is built on release 1.3's routed database with the spare cells.
It makes the four event counters saturate and adds two STATUS bits
(specification, section Release 1.4).

- The counters stop at 0xFFFF_FFFF instead of wrapping, and an event at a
  saturated counter changes nothing. A core reset clears them, as before.
- STATUS bit 3, COUNTER_SATURATED, is 1 while any counter is at
  0xFFFF_FFFF, and falls only when a core reset clears the counters. It lags
  the counters as the other STATUS bits lag the core (interface notes,
  section Counter saturation in STATUS).
- STATUS bit 4, COUNTERS_SATURATE, reads 1. Release 1.3 and earlier read 0
  there and their counters wrap at 2^32, and ID is the same in both. Software
  that runs on parts of both releases reads bit 4 to learn whether a count
  can have wrapped.

Only the masks of M1 to M5 and V1 to V4 change. Every mask from V5 and M6 up
is release 1.3's, and so are the base layers, the cells, the outline, the
ports with their pins and the supply pins on M8 and M9. The block's
footprint and pins are therefore those of release 1.3. The hand-off views of
release 1.4 are built from the ECO's database. Note that ``ahb_hrdata[3]``
and ``ahb_hrdata[4]`` gain spare gates after the read multiplexer, so their
clock-to-output in the timing models is not release 1.3's.

The spare flops that the change uses (counters_saturated and the two flops
of its synchronizer) keep SE and SI tied low, so they stay off the scan
chains, as the unused spares do. Test pattern generation must treat them as
non-scan flops. The synchronizer's flops have their clock pins moved to
``hclk`` leaves, and counters_saturated is clocked by a leaf of ``clk``
without a clock gate.

The change adds one crossing. ``u_core_ctrl.counters_saturated`` on ``clk``
reaches ``hclk`` through ``u_cdc.u_saturated_sync``, a two-flop synchronizer
with no reset, like the other STATUS bits. The constraints bound it to
888 ps with no hold check, as every path between the two clocks. In the
netlist of release 1.4 its flops keep the names of the spares that build
them, and ``eco/mapping.tsv`` gives the register that each one builds.

LANES
=====

LANES is the block's sizing parameter, with a range of 2 to 4 in the
specification. The RTL accepts 2 and 4, since 3 divides neither 256 nor
1,024. The block is built at LANES = 4, and every view and figure here is
for that build. LANES sets the width of the sample and bin buses
(32 x LANES bits) and the throughput (one block every 256 / LANES cycles), and
the ID register reports it in bits [7:0]. At LANES = 2 the RTL is linted and
all twelve runs of the testbench pass outside sign-off
(``make bench-lanes2``, as recorded with run 11, and not run in run 21),
but the block has not been implemented, so it would need a run of its own.

Throughput and the sustained input bound
========================================

At LANES = 4, ``te_smp`` carries at most one block of 192 new samples in 64
cycles, which is exactly the full input rate of three samples a cycle
(valid three cycles in four), 3.375 GS/s. The ring's slack of 560 samples
absorbs whatever the link cannot take at once (interface notes, section
Throughput and the ring bound). The sustained input must stay within

::

    3 x (1 - s) x (192 - i) / 192 samples a cycle

where s is the fraction of cycles in which the reader is held (by a stall or
a full delay FIFO) and i the insertions less deletions per block.

- At full rate the block rides out about 187 stall cycles in a row
  (specification, section Throughput and ring slack).
- Above the bound the ring fills, and each further input beat is dropped and
  counted in OVERFLOW_BEATS. The front end is never held back, since ``fe``
  has no ready.
- At full rate no link rate is left to win samples back, so sustained
  insertions overflow the ring. A 100 ppm offset fills the slack in about
  1.7 ms.

The chip must therefore keep the front end's rate, the downstream stalls and
the drift within the bound, or read OVERFLOW_BEATS to detect a loss.

Crossing bus
============

The other polarization's sample bus passes from ``xbi`` on the west edge to
``xbo`` on the east edge through exactly two register stages on ``clk``, one
at each edge. A beat on ``xbi`` at edge t is on ``xbo`` after edge t + 1,
exactly two cycles later. The bus is never stalled and its data is not looked
at. Its valid bits are reset with the core and its data bits have no reset.
The source and the canceller must therefore be synchronous to this block's
``clk``, with the budgets of 450 ps in and 440 ps out.

Views
=====

``make views`` builds the hand-off views from the routed database into
``build/mukdahan_fdr/views/`` and reads each one back with the tool that
consumes it. The views of release 1.3 are built from run 21's routed
database by ``make views`` on the same build, and every view was read back
without error.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - File
     - Content
   * - layout
     - ``mukdahan_fdr.gds``
     - the routed and filled block, merged with the layout of each SRAM that
       the platform holds. ASAP7 holds none of the two, so both stay empty
       cells.
   * - abstract
     - ``mukdahan_fdr.lef``
     - outline, signal and supply pins, obstructions
   * - timing models
     - ``mukdahan_fdr_SS.lib``, ``mukdahan_fdr_TT.lib``,
       ``mukdahan_fdr_FF.lib``
     - the functional mode at each corner, from the routed block with
       extracted parasitics
   * - simulation netlist
     - ``mukdahan_fdr.v``
     - the final netlist without physical-only cells or supplies
   * - LVS netlist
     - ``mukdahan_fdr_lvs.v``
     - the final netlist with tap, fill and decap cells and the supply pins
   * - parasitics
     - ``mukdahan_fdr.spef``
     - extracted from the routed block, for every corner, since ASAP7 has one
       RC set
   * - constraints
     - ``mukdahan_fdr_func.sdc``, ``mukdahan_fdr_shift.sdc``
     - each mode's constraints for the routed block, with the reference pins
       of the mean arrival written out
   * - model check
     - ``model_check.rpt``
     - the SS timing model against the routed block on four port paths
       (``fe_valid``, ``xbo_valid``, ``ahb_hsel``, ``ahb_hreadyout``),
       within 2 ps

The timing models cover the functional mode only. Timing in shift is done
with the netlist, the parasitics and the shift constraints.

The output pins of the timing models carry no capacitance of their own. Each
output's delay and slew tables are indexed by the load outside the block,
because the port's own wire and pin are already in the extracted block, and
a pin capacitance would add them to that load a second time. The first index
of the tables is 1.44 fF, so a load below it is extrapolated by the reader.

The model check of run 21 times the SS model and the routed block alike,
without port delays, loads, driving cells, derates or uncertainty. It judged
20 of its 24 figures, and every one is within 0.1 ps of the block, against the
check's tolerance of 2 ps. The other four are the outputs at 0 fF, below the
tables, where the model reads ``ahb_hreadyout`` 1.1 ps early (rise) and
``xbo_valid`` 0.7 ps early (rise). Setup and hold are the checks that the
model puts on an input against the clock at the block's pin, and the
clock-to-output delays count from the clock pin.

.. list-table:: Model check of run 21 at SS, block against model
   :header-rows: 1
   :widths: 20 30 25 25

   * - Port
     - Figure
     - Rise
     - Fall
   * - ``ahb_hreadyout``
     - clock to output at 1.44 fF
     - 346.8 / 346.9 ps
     - 344.9 / 345.0 ps
   * - ``ahb_hreadyout``
     - clock to output at 10 fF
     - 369.7 / 369.7 ps
     - 363.5 / 363.5 ps
   * - ``ahb_hreadyout``
     - clock to output at 20 fF
     - 395.2 / 395.2 ps
     - 383.1 / 383.1 ps
   * - ``xbo_valid``
     - clock to output at 10 fF
     - 486.1 / 486.2 ps
     - 483.6 / 483.7 ps
   * - ``fe_valid``
     - setup
     - -12.9 / -12.9 ps
     - -31.6 / -31.6 ps
   * - ``fe_valid``
     - hold
     - 78.6 / 78.6 ps
     - 84.4 / 84.4 ps
   * - ``ahb_hsel``
     - setup
     - 182.1 / 182.1 ps
     - 147.5 / 147.5 ps
   * - ``ahb_hsel``
     - hold
     - -63.8 / -63.8 ps
     - -24.1 / -24.1 ps

The model's clock tree arcs of ``clk`` are 166.5 ps for
``min_clock_tree_path``, at the clock pin of lane 3's table SRAM
(``g_lane[3].u_lane.u_table.u_ram``), and 218.5 ps for
``max_clock_tree_path``, at ``g_ring[2].u_ring.word_data[18]`` (rise, SS,
run 21). The shortest arc is an SRAM's, since each SRAM's clock gate hangs
above the register leaves (section Clocks). The chip clock tree should take
the mean arrival of section Clocks as the block's sink latency, not those
arcs.

``ahb_hreadyout`` leaves the block 346.8 ps after the ``hclk`` edge at the
pin (rise, SS, 1.44 fF, run 21). Release 1.2 had given 405.1 ps (run 15) and
release 1.1 347.4 ps (run 11). The rise came from the post-route leakage
recovery of release 1.2, which judges setup slack alone and therefore moved
the launching registers and buffers behind the AHB outputs from LVT to RVT.
The rebuilds of releases 1.1 and 1.2 in run 16, timed the same way, gave
349.0 and 402.1 ps. Release 1.3 keeps those cones out of the recovery, so
the figure is back to about that of release 1.1.

Sign-off
--------

Run 21 gave SIGNOFF PASS, with 28 checks passed, the lock among them, and
frozen, antenna, rebuilt, levels, faults and record not applicable. Antennas
were not checked, because the kit has no antenna rules. With ``--record``
the record check writes the run's figures and compares none.

The project's own checks of four-state outputs, SLVT share, outline, pins,
stall timing, scan timing, scan shift and spare access passed in the same
run, and so did the check that each own check rejects a damaged input. The
spare access check rejected its own damaged case, with the first group
under M1 to M3 obstructions, on 79 route violations, and ``make signoff``
ended with status 0. ``signoff run --release`` on the same build gave SIGNOFF PASS with 29
checks passed.
The logic power of run 21, the target of release 1.3 that run 18 missed, is
21.052 mW at TT against 21.20 mW. The worst slacks of both modes are below.

.. list-table:: Worst slack of run 21 at sign-off
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - SS
     - TT
     - FF
   * - setup, functional
     - 23.9 ps
     - 133.7 ps
     - 199.6 ps
   * - hold, functional
     - 30.7 ps
     - 19.0 ps
     - 8.9 ps
   * - setup, shift
     - 569.1 ps
     - 660.2 ps
     - 711.3 ps
   * - hold, shift
     - 30.7 ps
     - 19.0 ps
     - 8.9 ps

Every input meets hold with the minimum delay of 0 given in section Ports
and budgets. The worst hold path at SS and TT is a scan link inside the
block, from ``eq_push_data[121]`` to the SI pin of ``eq_data[96]``, and at
FF a data path inside the block, from ``eq_push_data[112]`` to
``u_eq_link.spare_data[112]``, in both modes. The worst functional setup
path at every corner is the output path of ``xbo_data[105]``. The worst
slew is 269 ps at SS, against the limit of 320 ps.

After routing, the ECO repairs hold to a margin of 8 ps, moves cells to
RVT, and one size down, wherever setup at SS keeps 30 ps, and then repairs
hold once more. The functional setup at SS and the hold at FF therefore lie
close to those two margins. The cones of the stall register, the delay
broadcast and the AHB outputs keep their masters, as do the spares. In
run 21 the ECO moved 6,832 cells to RVT and down-sized 515, and it kept 499
cells of the stall cone, 1,014 of the delay broadcast and 227 of the AHB
outputs.
