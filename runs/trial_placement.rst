Trial netlist through detailed placement
========================================

The first full-size synthesis of the RTL at LANES = 4, taken through the
floorplan, the scan flop swap, global placement, repair and detailed
placement at the 888 ps clock. Clocks are ideal, so hold is not yet judged.
Picture: ``6_dplace.png``.

Cell count and LANES
--------------------

Synthesis gives 32,384 cells (4,446 um2 of cells and 2,528 um2 of macros),
and the scan swap and repair take the placed netlist to 41,350. The plan
estimated 38,000 to 48,000 cells before scan. LANES is legal at 2 and 4, and
4 is both the planned value and the one nearest 48,000, so LANES stays at 4.

Floorplan
---------

At 52% the 1.4:1 outline would be 98.2 um tall, but the table column
(two 42 um macros, flush with the north edge) and the 15 um band south of it
need 99 um. The floorplan script grows the core to the smallest 1.4:1
outline that holds the column: 138.7 x 99.1 um, 51.8% with taps.

Timing
------

Global placement missed by 128 ps on the rotator's final add, which the
synthesis had left partly as a ripple of majority gates::

  Startpoint: g_lane[1].u_lane.r8_imag_carry[0]$_DFF_P_
  Endpoint: eq_push_data[50]$_SDFF_PP1_
                              -127.8   slack (VIOLATED)

Repair and detailed placement bring it to -2.9 ps, now on the R8 sum of
lane 0 (21 levels, no SRAM on the path)::

  Startpoint: g_lane[0].u_lane.r7_imag[1][3]$_DFF_P_
  Endpoint: g_lane[0].u_lane.r8_imag_tie$_DFF_P_
                              -2.9   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - path
     - levels
     - slack at global placement (ps)
     - slack at detailed placement (ps)
   * - rotator R9, r8 sum to eq link stage
     - 20 to 21
     - -127.8
     - about 0
   * - accumulator step, 34-bit add and compare
     - 21
     - -96.7
     - 12
   * - saturating correction sum
     - 21
     - -82.5
     - 8.7
   * - rotator R8, r7 to r8 tie and carry
     - 20 to 21
     - -27.7
     - -2.9
   * - ring read to the sample link stage
     - 7
     - not read
     - 287
   * - table read to R5
     - 1
     - not read
     - 590
   * - stall_q to the framer
     - 12
     - not read
     - 175

No worst path passes through an SRAM, and the stall reaches every clock gate
with 175 ps or more to spare. The ABC delay target leaves out clock-to-output,
setup and uncertainty (about 120 ps here); a run with the target at 750 ps
gave +0.7 ps at detailed placement for 0.3% less area. These paths get more
pipelining in the RTL before the clock tree, where skew and wires will take
more of the margin.

Not checked in this run: hold with a clock tree, the fast corner, routing
and wire lengths from the tables to the fold registers.
