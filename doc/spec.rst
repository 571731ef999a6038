==========================
Mukdahan-FDR specification
==========================

Mukdahan-FDR is the frequency-domain fractional resampler and timing
interpolator of one receive chain of the E-band backhaul modem. The modem has
two chains, one per polarization, and each has one of these blocks around the
receiver's shared transform engine. The engine runs FFT, equalization and IFFT
on overlap-save blocks of 256 samples with 64 of overlap.

On the way in, the block stores the front end's samples in a ring and reads
them out as blocks of 256 samples with a hop of 192. When the timing
accumulator crosses half a sample, the hop becomes 191 or 193, which inserts or
deletes one sample. On the way back, it rotates every bin by the block's
fractional delay and hands the bins to the equalizer. The other polarization's
sample bus crosses the block in exactly two register stages on its way to the
cross-polarization canceller.

The block is one flat level, ``mukdahan_fdr``, on ASAP7 at 1.125 GHz. Its
sizing parameter is LANES, planned 4. The RTL accepts 2 and 4, since 3 divides
neither 256 nor 1,024. We build LANES = 4, which is both the planned value and
the one nearest the estimate of about 48,000 cells (the first synthesis gives
32,384 cells before scan). Every figure here is for LANES = 4. What is seen at
the ports and registers is given in the interface notes.

Function
========

- The framer takes four samples a cycle on a valid-only link, valid three
  cycles in four at full rate, and writes them into a ring of four 1R1W
  128 x 64 SRAMs, one per lane, two samples a word, 1,024 samples deep.
- The block reader starts a block once 264 samples past its start are in,
  which is the block and one spare ring word, and sends it to the transform
  engine as 64 beats on a 128-bit valid/ready link.
  Reads are unaligned, so the lanes pass a 4:4 rotator.
- The timing accumulator steps once a block by the programmed drift rate plus
  the equalizer's timing corrections. Its value before the step is the block's
  delay mu, which waits in a four-entry delay FIFO for the block's bins.
- The phase-ramp rotator multiplies bin k by exp(-j 2 pi k mu / 256) in four
  lanes, with cosine and sine from four single-port 256 x 32 quarter-wave
  tables that software loads.
- The control port is 32-bit AHB-Lite on the fabric clock. It carries the
  enable, the drift rate, table loads and four event counters, which
  saturate from release 1.4 on (section Release 1.4).

Throughput is one block per 64 cycles in each direction, which is 3.375 GS/s
of input.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Unit
     - Modules
     - Job
   * - framer
     - ``fdr_framer``
     - input register, write pointer, ring write, overflow drop
   * - ring
     - ``fdr_ring_ram`` x4 (``fakeregfile_128x64``)
     - 1R1W, 128 words of two samples, one per lane
   * - reader
     - ``fdr_reader``
     - block start, hop, per-lane read address, half select, 4:4 lane
       rotator
   * - accumulator
     - ``fdr_timing_acc``
     - drift and correction sum, slip decision, delay FIFO
   * - bin control
     - ``fdr_bin_ctrl``
     - beat count, framing check, ``te_bin_ready``, delay pairing
   * - rotator
     - ``fdr_rotator_lane`` x4, ``fdr_table_ram`` x4 (``fakeram7_256x32``)
     - phase index, quarter-wave table, fold, complex multiply, rounding
   * - link stages
     - ``fdr_link_out`` x2
     - two-entry output stage of ``te_smp`` and ``eq``
   * - stall
     - ``fdr_stall``
     - one registered stall from both readies
   * - crossing bus
     - ``fdr_xbus``
     - two flop stages, west and east
   * - control
     - ``fdr_ahb_regs``, ``fdr_cdc``, ``fdr_core_ctrl``
     - AHB-Lite slave and registers, handshake, core side of the commands and
       the counters
   * - wrappers
     - ``fdr_clock_gate``, ``fdr_sync``, ``fdr_reset_sync``
     - kit clock gate, two-flop synchronizer, core reset synchronizer

Pipeline
========

Input side
----------

The framer registers each front-end beat and writes it into the ring at the
next edge. A write is never held by the stall. The reader issues one read a
cycle while it is busy and not stalled. Each lane reads its own word address,
takes the half that it needs, and the 4:4 rotator puts the lanes in order
before the ``te_smp`` link stage. Every register from the ring's read port to
the link stage is held by the stall, and so is the ring's read clock, so the
SRAM output holds during a stall. A read issued at edge s stands at the ring
outputs after s, in the rotator register after s + 1 and in the ``te_smp``
output registers after s + 2, well inside the bound of 8 edges.

Bin side
--------

A bin taken at edge t is loaded into R1 at that edge. Each stage below is one
register stage, held by the stall.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Stage
     - Loaded at
     - Work
   * - R1
     - t
     - bin register, ks, copy of mu
   * - R2
     - t + 1
     - phase product ks x mu with its rounding term, carry-save
   * - R3
     - t + 2
     - phase add, as both candidate indices and the carry that picks one
   * - R4
     - t + 3
     - carry joined into the table address, table read in the SRAM
   * - R5
     - t + 4
     - table word register
   * - R6
     - t + 5
     - quadrant fold and radix-4 digits of cos and sin
   * - R7
     - t + 6
     - partial products, carry-save to four rows
   * - R8
     - t + 7
     - carry-save sum, tie flag, and the high half in blocks for both
       carries in
   * - R9
     - t + 8
     - block select, ties to even and saturation
   * - ``eq`` head
     - t + 9
     - output register of the ``eq`` link stage

Pipeline depth
--------------

The requirement allows at most 11 cycles from an accepted bin to its output
without stall. The nine stages and the link stage put the result on ``eq`` at
edge t + 9, so two stages are spare. The trial placement of the first
synthesis missed at the rotator's final add (the run records, section Trial
netlist through detailed placement). Rather than spend a stage there, the RTL
now adds the high half in carry-select blocks in R8 and picks them in R9, and
the phase add is split the same way over R3 and R4. The exact counts are given in the interface notes,
section Exact latencies.

The stall holds every stage, and the table's clock is gated with it, so the
table output holds for as long as R5 does. The design never relies on a macro
output holding while its enable is low, because the kit's model of
``fakeram7_256x32`` drives X then.

Throughput and ring slack
=========================

``te_smp`` carries at most one block in 64 cycles, which is exactly the full
input rate of 192 new samples a block. Whatever the link cannot take must wait
in the ring, so its slack sets how long a stall the block can ride out at full
rate.

A block starts once w - p_next reaches 264, the block's 256 samples and 8
spare ones, which is one ring word in each lane. Without the spare word, a
block could start with p = 4 and w = 260. If no beat came in until the edge
that reads beat 63 (samples 256 to 259), the beat written at that edge
(samples 260 to 263) would go to the same word in every lane, on the other
half. The kit's Liberty says nothing about a read and a write of one address
at one edge, so we keep the two apart. With the spare word, every write while
a block is read lands at least 9 samples past the block's last sample, in a
later word.

A write of the beat at w is allowed while w + 8 - p <= 1,024, so the fill
w - p seen by a write is at most 1,016. This limit keeps the write out of the
word that holds sample p. At full rate and without stall, each block starts as
soon as the start condition holds. Just before that edge, p is still the
previous block's start, one hop behind p_next, so the fill seen by writes
peaks at

::

    264 + 192 = 456 samples

The slack is therefore

::

    1,016 - 456 = 560 samples
    (that is 1,024 - 256 for the block being read - 8 for its spare word
     - 192 for the hop that arrives while it is read - 8 for the write guard)

At 3 samples a cycle this is 560 / 3, about 187 stall cycles in a row. The
reference model at full rate with D = 0 rides out a stall of 188 cycles, and
one of 189 cycles drops a beat. Its blocks start in the one cycle of four that
has no write, which leaves 4 samples more. Each inserted sample (hop 191) uses
one sample of the slack, and each deleted sample gives one back. At full rate
the link has no rate to spare for winning samples back, so sustained
insertions fill the ring. A 100 ppm offset inserts 3.375 GS/s x 100 ppm =
337,500 samples a second, which uses up 560 samples in about 1.7 ms. In the
model's full-rate case (D = +0.25 sample a block), the first beat is dropped
once 565 samples have been inserted, which is the slack, the 4 samples of the
start phase and one more. The interface notes, section Throughput and the ring
bound, give the sustained input rate that the block can take.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 14 42

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Logic
   * - core
     - ``clk``
     - 888 ps (1.125 GHz)
     - 10 ns
     - framer, ring, reader, accumulator, bin control, rotator, link stages,
       stall, crossing bus, core side of control
   * - fabric
     - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB-Lite slave, register file, fabric side of the handshake

- The clocks are asynchronous. Setup uncertainty is 27 ps and hold uncertainty
  8 ps on both.
- Every crossing goes through ``fdr_sync`` or the handshake, as the
  crossing table below lists. The acknowledge and its synchronizer have no
  reset, so that a reset of either side cannot pair a request with the wrong
  answer. Every crossing path gets a maximum delay of 888 ps with its hold
  check removed.
- ``rst_n`` is asynchronous and active low. ``fdr_reset_sync`` (two flops)
  synchronizes it, and every core register with a reset uses the synchronized
  reset synchronously. The core enters reset two ``clk`` edges after
  ``rst_n`` falls and leaves it two edges after it rises.
- ``hresetn`` is released synchronously to ``hclk``. The AHB slave and the
  register file use it directly as a synchronous reset, timed as an AHB input,
  so that a transfer in the first cycle after reset is taken. It does not
  reach the core, which sees a fabric reset only in the first configuration
  that the fabric sends after it (interface notes, section Fabric reset).
- No flop has an asynchronous reset, because no ASAP7 scan flop has one.
- Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind ``fdr_clock_gate``,
  with SE tied to ``scan_en``. Datapath stages take their clock from a gate
  whose enable is the stage's valid and not the stall. The stall therefore
  reaches a few dozen gate enables instead of thousands of flop enables. The
  synchronized core reset forces every gate enable on, so that a reset clears
  the stage valids even while the block is stalled.

The synchronizers have no reset, so those into ``hclk`` show the core's real
levels right after a fabric reset.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 34 12 10 44

   * - Source
     - From
     - To
     - Crossing
   * - ``rst_n``
     - port, asynchronous
     - ``clk``
     - ``u_reset_sync``, two flops
   * - request (``u_cdc.req``)
     - ``hclk``
     - ``clk``
     - ``u_cdc.u_req_sync``
   * - command registers (``u_cdc.command_op``, ``command_enable``,
       ``command_data``, ``command_index``, ``command_lane``,
       ``command_all``)
     - ``hclk``
     - ``clk``
     - no synchronizer. They hold still while the request is high, and the
       core reads them only while its synchronized request is high.
   * - acknowledge (``u_cdc.ack``)
     - ``clk``
     - ``hclk``
     - ``u_cdc.u_ack_sync``
   * - answer (``u_cdc.answer_word``, ``u_cdc.answer_refused``)
     - ``clk``
     - ``hclk``
     - no synchronizer. It is written as the acknowledge rises, and the
       fabric reads it only while its synchronized acknowledge is high.
   * - restart flag, reset state and CORE_IDLE (``u_core_ctrl.restart``,
       ``u_core_ctrl.core_in_reset``, ``u_core_ctrl.core_idle_flag``)
     - ``clk``
     - ``hclk``
     - ``u_cdc.u_status_sync``, three bits
   * - COUNTER_SATURATED (``u_core_ctrl.counters_saturated``), from release
       1.4
     - ``clk``
     - ``hclk``
     - ``u_cdc.u_saturated_sync``

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - ``scan_en``
     - Use
   * - func
     - 0
     - functional timing at 888 ps and 2.5 ns
   * - shift
     - 1
     - scan shift at 10 ns on both clocks

The per-domain reset behaviour and the first transfer after each reset are
given in the interface notes, section Resets.

Floorplan
=========

Size
----

The outline is a rectangle of 1.4:1 with its long edges north and south, at a
starting utilization of 52%, which is fixed at RTL freeze. The floorplan
script sizes it from the synthesized netlist

::

    core area = (cell area + macro area) / 0.52
    height    = sqrt(core area / 1.4)
    width     = 1.4 x height

and grows it where a macro column, flush with the north edge, would leave
less than a 15 um channel to the south edge. The height is then rounded up to
whole rows (0.27 um) and the width to whole sites.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Value
     - Source
   * - cells
     - 32,384
     - first synthesis, before scan
   * - cell area
     - 4,446 um2
     - first synthesis
   * - macro area
     - 2,528 um2
     - four 8.36 x 33.6 um ring SRAMs and four 8.36 x 42.0 um tables (LEF)
   * - height at 52%
     - 98.2 um
     - floorplan run of the first synthesis
   * - height for the table column
     - 99.0 um
     - two 42.0 um tables and the 15 um band below them
   * - core
     - 138.7 x 99.1 um
     - 99.0 um rounded up to whole rows, width 1.4 times the height
   * - utilization
     - 51.8%
     - cells with taps and macros over the core (CI floorplan check)

The table column, not the utilization, therefore sets the core. At 52% the
tables would end less than 15 um from the south edge, which the placement
rule forbids, so the core is 0.9 um taller and 1.2 um wider than 52% asks
for. The outline joins the locked targets at RTL freeze.

RTL freeze
----------

The RTL is frozen at commit ef4fe11. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
The frozen RTL synthesizes to 33,153 cells and 7,087 um2 (4,559 um2 of cells
and 2,528 um2 of macros). At 52% and 1.4:1 the core would be 99.0 um tall. The tables need 99.2 um,
so the table column again sets it:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value at freeze
   * - core
     - 139.104 x 99.360 um (1.4:1), 13,821 um2
   * - die
     - 141.264 x 101.520 um, 14,341 um2
   * - utilization at the floorplan
     - 51.6% (52.4% with taps)

Placement
---------

The macros stay N or FN. Their pins are all on one long edge, so each pin edge
faces a logic channel at least 15 um wide, since shorter rows get no tap. Two
macros face each other across one channel as a pair about 32 um wide
(8.36 + 15 + 8.36 um). A macro that is not against another stands flush with
the core's edge or at least 15 um from it. The macros obstruct M1 to M4, so
signals cross them on M5 to M7.

Coordinates run from the south-west corner of the core, x east and y north.
The floorplan script places the ring column 15 um from the west edge and the
table column at 53.3% of the core width, both flush with the north edge. In
each column the southern pair abuts the northern one.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Region
     - x (um)
     - Contents
   * - west strip
     - 0 to 15
     - framer near the ``fe`` pins, west stage of the crossing bus at the
       south end
   * - ring column
     - 15 to 47
     - two facing pairs of ring SRAMs, 32 x 67 um, flush with the north edge
   * - middle
     - 47 to 74
     - reader, lane rotator and ``te_smp`` link stage under the ``te_smp``
       pins, and at mid-height the stall register, the accumulator and the
       delay FIFO
   * - table column
     - 74 to 106
     - two facing pairs of tables, 32 x 84 um, flush with the north edge. The
       northern pair serves lanes 0 and 1, the southern pair lanes 2 and 3
   * - lanes
     - 106 to 138.7
     - rotator lanes 0 to 3 from north to south, R1 and the phase products
       just below the ``te_bin`` pins
   * - south band
     - full width, below the table column (15 um)
     - crossing bus on horizontal layers, control and handshake at x of
       about 47 to 106 next to the AHB pins

The pins follow the data flow.

- North: ``te_smp`` above the middle region, ``te_bin`` above the lanes.
- West: ``fe`` on the northern part next to the framer, ``xbi`` on the
  southern part.
- East: ``eq`` next to the lanes, ``xbo`` on the southern part, and ``tc``,
  whose single 24-bit bus runs to the accumulator.
- South: AHB-Lite, clocks, resets and scan.

The drawing is to scale for the 138.7 x 99.1 um core, with one character
2 um across and one line 5 um down. ``#`` marks a macro.

::

    -----------------------------------------------------------------------
    |       :####       ####:            :####        ####:               |
    |fe     :####       ####:reader      :####        ####:R1 registers   |
    |framer :####ring   ####:rotator     :####        ####:               |
    |       :####       ####:te_smp      :####lane    ####:lane 0         |
    |       :####       ####:link        :####0, 1    ####:               |
    |       :####       ####:            :####        ####:               |
    |       :####       ####:            :####        ####:               |
    |       :####       ####:            :####        ####:lane 1         |
    |       :####       ####:stall       :####        ####:               |
    |       :####ring   ####:accumulator :####        ####:               |
    |       :####       ####:delay       :####        ####:               |
    |       :####       ####:FIFO        :####lane    ####:lane 2         |
    |       :####       ####:            :####2, 3    ####:               |
    |       :               :            :####        ####:               |
    |       :               :            :####        ####:               |
    |       :               :            :####        ####:lane 3         |
    |       :               :            :####        ####:               |
    |.......:...............:............:................:...............|
    |xbus                    control, handshake                     xbus  |
    |west            crossing bus, south band                       east  |
    -----------------------------------------------------------------------

Margins
-------

- Height. The table column (84 um) and the 15 um south band need a core
  height of 99 um, which sets the core (section Size). The ring column is
  67 um tall, which leaves a band of 32 um below it.
- Lanes. The lanes region is 138.7 - 105.6 = 33.1 um wide, so about
  33.1 x 99.1 = 3,280 um2, plus 1,260 um2 in the table column's channel. If
  the multipliers and phase products are about half of the cells, as the plan
  estimates, they take about 2,220 um2 of the first synthesis's 4,446 um2,
  which is about 49% of that area.
- Stall and delay. The stall register and the delay FIFO sit at about
  (60, 50) um, so the farthest lane register (the south-east corner) is about
  79 + 50 = 129 um of Manhattan wire away. At detailed placement of the trial
  netlist, stall_q reached every clock gate with 175 ps or more to spare (the
  run records, section Trial netlist through detailed placement).

Spares
------

A functional fix found after the masks are made should need only new metal
masks, so the core carries groups of spare cells that such a fix can wire in.
Every group holds the cells that late fixes usually need, and every register
lies near a complete group.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Cell
     - Count
     - Use and size
   * - ``SDFHx1``
     - 1
     - the flow's own scan flop, for a new state bit or a retimed signal
   * - ``INVx2``
     - 2
     - inversion, and a little more drive than x1 for a wire of up to 15 um
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - general logic
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a 2:1 mux with an inverter, or two product or sum terms
   * - ``XOR2x2``
     - 1
     - compare and parity. It is narrower than ``XOR2x1`` in this library.
   * - ``AND2x2``
     - 1
     - the smallest AND2
   * - ``BUFx4``
     - 1
     - the group's strongest driver, to split a load or drive a longer wire
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - hold the group's inputs, and give a fix its constants

The gates are the smallest sizes that the flow allows, since it bars the xp
sizes. Small cells keep the tie loads and the leakage low, and a fix rarely
drives more than a few loads. Every spare is RVT. RVT leaks least of the
thresholds in use, and about 95% of the routed block's cells are RVT after
the post-route recovery, so a spare is as fast as the logic around it. A
metal-only change cannot change a threshold or a size.

A group is two rows, 3.19 x 0.54 um and 1.56 um2. The south row holds the
flop, the inverters, the NAND2s and the TIEHI, and the north row the TIELO
and the other gates. Its cells therefore lie within 3 um of each other.

Count and area
^^^^^^^^^^^^^^

The spares take between 1.5% and 3% of the other cells' area, about 80 to
160 um2, or 51 to 101 groups. The spread below needs about 90, and release
1.3 has 90 groups of 1,260 cells and 140.4 um2, 2.67% of the other cells'
area at insertion. Every size figure counts the spares apart from the logic: the flow's
stage summaries print them on a line of their own, and the cell counts, cell
area and utilization in the run records and the README leave them out.

Spread
^^^^^^

Every register must lie within 15 um (Manhattan, from its centre to the
centre of the group's farthest cell) of a complete group. The spare stage
runs right after global placement, which is the same as release 1.2's, and
places groups by a greedy cover of the registers where they stand:

#. The units where late changes are likeliest get every register within
   10 um: the AHB registers, the counters and the handshake, core control,
   the timing accumulator, the reader and the bin control.
#. Each phase-ramp lane gets three groups where they reach most of its
   registers.
#. Every other register is then covered within 13 um.

Groups go only where both rows are free of taps and macro halos, with at
least 1.08 um between two groups in a row. The 2 um between 13 and 15 um covers the later moves of
the registers. In the rebuild of release 1.2 (run 16) they moved by a median of 0.11 um
from global placement to global route, 0.65 um at the 99th percentile and
6.2 um at most.

Tie-off and use
^^^^^^^^^^^^^^^

- Every spare input hangs on a tie cell of its own group. The NAND2, AND2
  and AOI22 inputs go to the TIEHI, all others to the TIELO, so that no tie
  drives more than 16 pins.
- Outputs are left open, except the ties'.
- The spare flop's D, SI and SE are tied low, so it captures a constant and
  stays off the scan chains. Its clock pin hangs on ``clk``: a tied clock pin
  would read as an unclocked register in the timer and in sign-off. The flop
  is off the clock while the tree is built and balanced, and its clock pin
  then joins the nearest leaf of ``clk`` that clocks registers, gated or not,
  so that it arrives with them. The tree adds no buffer for the spares,
  which cost 0.36 mW at TT in the first build of release 1.3 (run 18), where
  the tree balanced them like any register. On a net higher up the tree
  they arrived up to 108 ps before every register (run 20), and the block's
  timing model took its shortest clock path from them.
- The gates, the ties and the tie nets are dont_touch, and every spare is
  FIRM, so that no repair, legalization, clock tree or ECO step changes them.
  The flop is left free of dont_touch, since the clock tree builder stops on
  a dont_touch sink. The post-route ECO skips every spare by name.

A metal-only change uses a spare as follows.

#. Cut the input's wire to its tie cell and connect the input to the new net.
   An unused input stays on its tie.
#. Connect the output to its loads, and cut any load's old connection.
#. A spare flop is clocked by the leaf nearest to it, which may be behind a
   clock gate. Where the change needs a free-running clock, ``hclk`` or
   another gate, move its clock pin to a nearby leaf net of that clock. Its
   pin and wire then load that leaf, so the leaf's registers are timed again
   for setup and hold.
#. Route the changed nets on M1 to M7 with their vias, and time the result
   at every corner.

The change may alter M1 to M7 signal wires and the vias V1 to V6. It may
not move, add or remove a cell, fill or decap cell, and may not touch the
base layers, the M1 and M2 rails, the grid's straps and vias on M5 to M9, or
the clock routing other than the wires to the pins that it moves.

``make check-metal-only BASE_DEF=... CHANGED_DEF=...`` holds a change to
these rules on the DEF of the changed block against that of the block it
starts from. The outline, the rows, the ports, the power grid's special nets
and every cell (name, master, place, orientation and status, fill, decap and
spares included) must be unchanged, and every signal net must route on M1 to
M7 with vias whose layers are M1 to M7 and V1 to V6 only. A clock net (USE
CLOCK) may change only where the change moves a pin onto or off it; a clock
net that keeps its pins must keep its routing. It reads the DEF, not the
GDS. Its cases in ``make test`` fail on a moved, flipped, resized, swapped,
added or removed cell, a wire on M8, a V7 via, a clock net rerouted with its
pins unchanged, a changed rail, strap, port, outline or row, and on a file
that it cannot read whole.

Power grid
==========

Signals route on M1 to M7. The grid has M1 and M2 rails along the cell rows,
straps on M5 to M7, and top straps on M8 and M9, which are the block's supply
pins. The macros' supply pins are on M4, so M5 straps cross every macro to
reach them.

The static drop must stay within 3% of each rail. We take 3 mW for each ring
SRAM and 1.5 mW for each table, 18 mW in all (estimates), plus the logic power
from the activity of the testbench's workload run, which that run will give.
The block is one flat level, so the whole 3% belongs to it and no share goes
to another level. The drop figure will be given by the first routed run's
static IR analysis.

Scan
====

Full scan uses the kit's SDFH flops. The flow's own scripts swap them in
after the floorplan and stitch the chains after detailed placement, in an
order that follows the placed flops.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Contents
   * - 0 to 6
     - ``clk``
     - every core flop
   * - 7
     - ``hclk``
     - every fabric flop

- No chain crosses a clock domain, so none needs a lockup latch.
- No chain ends on a synchronizer's first stage.
- The shift frequency is 100 MHz on both clocks, and the scan ports have 30%
  of the 10 ns period.
- Chains 0 to 6 take the ``clk`` flops in strips of about equal flop count
  from west to east. The stitch stage reports each chain's length.

With SE held at 1, OpenSTA passes no clock edge through an ICG. Sign-off's
shift mode fixes ``scan_en`` at 1, which leaves the gated flops untimed, and
its func mode fixes it at 0, which disables the scan-in paths. Neither mode
therefore checks shift hold on the clock-gated flops. The flow's repair SDC
leaves ``scan_en`` free at the functional periods, so every shift path gets
hold repair. An own timing script (``make own-scan-timing``) checks the routed
database with ``scan_en`` free at the slow and fast corners, and its result is
given in the run records.

The stitch stage builds the scan-enable tree itself, with one buffer for each
run of 24 neighbouring flops in chain order and one buffer above every 12 of
those. The flow's repair step had strung the enable's loads into a long chain
of buffers instead (the design review, LF-2).

Timing budgets
==============

We recompute the plan's budgets at the SS corner (0.63 V, 100 C) from the
kit's Liberty, with these figures for RVT cells at about 20 ps input slew and
3 fF of load.

- SDFHx1 clock to QN about 93 ps, setup about 35 ps.
- ICGx1 enable setup about 60 ps.
- SRAM clock to output 218 ps in the typical-only view, 240 ps with the 10%
  derate, and input setup 50 ps, 55 ps with the derate. Every figure that rests
  on the SRAM views is an estimate.

A core path has 888 - 27 = 861 ps before the capturing register's setup. The
figures are before the 5% OCV of sign-off and before clock skew.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Path
     - Plan estimate
     - Recomputed
   * - ``eq_ready`` (400 ps in) to stall_q
     - about 430 ps left for wire and one gate
     - 861 - 400 - 35 = 426 ps (466 ps from ``te_smp_ready``)
   * - stall_q to every ICG enable
     - about 300 ps for 150 um of fanout, against 760 ps
     - 861 - 93 - 60 = 708 ps, less the clock insertion delay below the ICGs,
       which the clock tree sets
   * - ring SRAM to the rotator register
     - about 420 ps
     - 861 - 240 - 35 = 586 ps for half select, 4:1 rotator and wire
   * - read address to ring SRAM
     - not given
     - 861 - 93 - 55 = 713 ps
   * - table SRAM to R5
     - about 300 ps
     - 861 - 240 - 35 = 586 ps of wire
   * - R2 through the phase add to the table address
     - not given
     - 861 - 93 - 55 = 713 ps
   * - one stage of the 16 x 16 products, then rounding
     - about 550 ps a stage
     - 861 - 93 - 35 = 733 ps a stage
   * - crossing bus, west flop to east flop
     - about 150 ps of wire and buffers
     - 733 ps for about 130 um

Read as the delay after the SRAM output or the launching flop, the plan's
figures for the ring read, the table read and a multiplier stage leave 166,
286 and 183 ps of that room before OCV.

The port budgets leave the following inside the block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Port
     - Budget
     - Left inside
   * - ``fe`` in
     - 320 ps
     - 861 - 320 - 35 = 506 ps
   * - ``xbi`` in
     - 450 ps
     - 376 ps
   * - ``te_bin``, ``te_smp_ready`` in
     - 360 ps
     - 466 ps
   * - ``eq_ready``, ``tc`` in
     - 400 ps
     - 426 ps
   * - ``te_smp``, ``te_bin_ready`` out
     - 360 ps
     - 861 - 93 - 360 = 408 ps
   * - ``eq`` out
     - 400 ps
     - 368 ps
   * - ``xbo`` out
     - 440 ps
     - 328 ps
   * - AHB-Lite in
     - 1,125 ps
     - 2,473 - 1,125 - 35 = 1,313 ps
   * - AHB-Lite out
     - 1,125 ps
     - 2,473 - 93 - 1,125 = 1,255 ps

No path may run from an input port to an output port. On the core side it
would have 861 - 360 - 360 = 141 ps, and on AHB-Lite 223 ps, so every output,
``te_bin_ready`` and ``ahb_hreadyout`` included, comes from registers.

Sign-off levels
===============

The block is signed off as one flat level. No other level's timing or IR drop
is added to it, so the project has no flat-timing script across a hierarchy.

Release 1.4
===========

Release 1.4 makes the four event counters saturate and adds two STATUS bits.
It is built as a metal-only change of release 1.3. What software sees is
given in the interface notes, sections Register map and Counter saturation in
STATUS.

Saturating counters
-------------------

Release 1.3's counters wrap at 2^32, so a counter that software reads rarely
can show a small count after a flood of events, and software cannot tell
when a count is no longer exact. In release 1.4:

- Each counter stops at 0xFFFF_FFFF, and an event at a saturated counter
  changes nothing. A core reset still clears the counters.
- STATUS bit 3, COUNTER_SATURATED, is 1 while any counter is at
  0xFFFF_FFFF, and falls only when a core reset clears them.
- STATUS bit 4, COUNTERS_SATURATE, is a constant 1. Releases 1.3 and earlier
  read 0 there, and ID is the same in both, so this bit is how software tells
  a wrapping part from a saturating one.

Each counter is four 8-bit parts, and its registered part_full flags say
which of the lower three parts are all ones. Each counter also has a
registered saturated flag. It is set by the step from 0xFFFF_FFFE (an
increment while the low part is 0xFE, flags 1 and 2 are set and the top part
is 0xFF), held until a core reset, and it gates the increment of every part.
The increment is gated straight from this register because the counters'
own carry logic leaves little time after the increment register. A detect
taken from the flags and the top part through the spares' gates missed
setup by 34 ps at SS in the first ECO routes (section Metal-only ECO). We
write the flag in the RTL in the form that the spares build, so that the
netlist and the RTL compare register by register. The OR of the four flags
is registered on ``clk`` without a reset (counters_saturated), which falls
one edge after a core reset clears the flags. The counters have no clock
gate, so their leaves run whenever they count. The register crosses to
``hclk`` through ``u_cdc.u_saturated_sync``, a two-flop ``fdr_sync``
without reset like the other STATUS synchronizers. In the fabric, bits 3 and
4 are ORed into the read data of a STATUS read after the read multiplexer.

Note that a testbench that deposits a count must deposit the matching
part_full flags with it, or load both through the scan chains. A count of
0xFFFF_FFF0 with the flags at 0 is a state that the counter never reaches.
The step from 0xFFFF_FFFE then sets no saturated flag, and event 16 gives
0xFFFF_0000.

Metal-only ECO
--------------

Release 1.4 is built on the routed database of release 1.3's masks (run 21,
commit 21c8930) with its spare cells (section Spares). Only the masks of M1 to M5
and V1 to V4 may change. M6 to M9 and V5 to V8 keep release 1.3's masks,
which is tighter than the general rule of section Spares.

- The RTL of release 1.3 stays as it is, so that make still rebuilds that
  database. The new function, and any change to the model, vectors or
  testbench, is a patch in ``eco/`` that make applies to a copy. The patched
  copy is linted and synthesized, and that netlist is the reference for
  equivalence.
- The ECO stage starts from release 1.3's final database and refuses to
  start unless the start DEF has the kept checksum. It writes a database
  folder of its own. The README says which database the release was built
  from.
- ``eco/mapping.tsv`` maps every new gate and flop to a spare instance, with
  its nets, and gives the leaf that each moved clock pin joins.
  ``eco/loads.tsv`` lists the existing pins that move to a new net. A script
  applies both. No cell is added, removed, moved, resized or swapped, no fill
  or decap is touched, and no antenna diode is added, so the router fixes
  antenna violations by layer changes.
- counters_saturated is built on a spare flop clocked by the counters' own
  leaf or an ungated leaf of ``clk``. The two synchronizer flops move to
  ``hclk`` leaves near the fabric's STATUS registers. A hold miss between
  them at FF can be repaired only with a spare buffer, or a pair of spare
  inverters, in the path. Every spare flop that the change uses keeps SE and
  SI on their ties, so it stays off the scan chains.
- The change routes only the nets that it connects, with M5 as their top
  layer. These are the new nets, the tie nets that lose a pin and the nets
  whose loads move. A clock net that gains or loses a flop's pin keeps its
  wiring, and gains only the branch to the new pin or loses only the stub to
  the old one. Every other net keeps its routing.
- The GDS, SPEF and reports come from the flow's own final steps on the
  changed database.

The change has a sign-off configuration of its own,
``signoff/mukdahan_fdr_eco1.toml``, with the locked limits unchanged. Its
[frozen] table starts from release 1.3's final database. It keeps the base
layers, placement, ports, pins, pin order, outline and clock tree, and holds
M6 to M9 and V5 to V8. The clock tree's exceptions are the spare flops whose
clock pin moves, each with its reason. ``make check-metal-only`` judges the
clock nets' routing, which frozen does not. On the ECO's database, the spare
checks judge the unused spares as before and hold each used spare to the
mapping table.

The specification's targets stay as they are. The change has these targets
of its own, and the README gives each result with the run that made it.

.. list-table:: Targets of release 1.4
   :header-rows: 1
   :widths: 20 60 20

   * - Target
     - Goal
     - Result
   * - function
     - the three changes pass their tests on the patched RTL and on the ECO's
       final netlist, and equiv and rtl pass against the patched RTL
     - see the README
   * - cells
     - frozen passes, with cells_added, cells_removed, cells_resized and
       cells_moved all 0
     - see the README
   * - clock tree
     - the exceptions of clock_tree list only the flops whose clock pin moves
     - see the README
   * - metal-only check
     - ``make check-metal-only`` passes on the final DEF against release
       1.3's
     - see the README
   * - masks
     - only M1 to M5 and V1 to V4 change, with the changed masks and the new
       wire length per layer reported
     - see the README
   * - nets
     - only the nets that the change connects change their routing, and
       nets_rerouted equals their count. A moved clock pin counts with its
       branch or stub alone.
     - see the README
   * - setup, func at SS
     - at least +20 ps
     - see the README
   * - hold at FF, func and shift
     - at least +5 ps
     - see the README
   * - clock-pin slew at TT
     - at most 55 ps
     - see the README
   * - slew, capacitance and fanout
     - no violation
     - see the README
   * - logic power, spares included
     - at most 21.20 mW
     - see the README
   * - new paths
     - worst setup and hold slack reported at SS and FF
     - see the README
   * - base
     - the ECO starts from the database whose final DEF has run 21's
       checksum, or the README says why not
     - see the README
   * - repeatability
     - the ECO stage, run twice on the same base in two folders, writes the
       same final DEF
     - see the README
   * - sign-off
     - SIGNOFF PASS with the lock compared on the ECO's configuration and on
       release 1.3's, and every own check passes
     - see the README

Known risks
===========

- The stall and the per-block delay must reach every lane and the reader
  within one cycle, and the requirement allows no multicycle or false-path
  exception on the stall. We register the stall once and send it only to a
  few dozen gate enables, and place the stall register, the accumulator and
  the delay FIFO at mid-height between the macro columns. The recomputed
  budget is 708 ps, less the gated branches' insertion delay.
- The stall, the delay and the 128-bit crossing bus share the block's middle.
  The crossing bus runs through the south band on horizontal layers, away
  from the lanes, with its two flop stages at the west and east edges.
- Unaligned ring reads through the lane rotator and table reads into the
  multipliers are the critical paths near the macros. The ring read has one
  full cycle after the SRAM for half select and rotator, and the table word is
  registered (R5) before the fold. Both macro columns stand next to the logic
  they feed.
- The SRAM views are typical only. Every figure that rests on them is an
  estimate with a 10% derate.
- Insertions at full input rate overflow the ring, which no design with this
  link rate can avoid. The interface notes state the sustained input bound,
  and OVERFLOW_BEATS counts any excess.
- The table column, not the utilization, sets the core height, so the core
  starts at 51.8% (section Floorplan, Size).
- Shift hold on the clock-gated flops is not checked by any sign-off mode. The
  flow repairs it with ``scan_en`` free, and an own script checks it on the
  routed database (section Scan).
