Routed run and sign-off (run 5)
===============================

Run 5 is the first routed run on the frozen RTL of commit ef4fe11. Sign-off
passed setup at the slow corner with +21.3 ps and missed two checks: hold
(-13.5 ps at SS, -8.1 ps at FF, one endpoint) and slew (21 pins of one net).
This record covers the timing of that database as we read it back in
OpenROAD with the sign-off SPEF, one corner per session, to decide what the
next run changes.

The read-back gives the sign-off figures exactly (worst setup +21.32 ps,
worst hold -13.48 ps at SS in func, +206.42 ps and -8.13 ps at FF). The
sign-off tool's own lines:

.. code-block:: text

   timing/func/SS/sta.tsv      worst  max  0.021325
   timing/func/SS/sta.tsv      worst  min  -0.013480
   timing/func/SS/max_slew.rpt _46454_/A1  0.320000  0.346640  -0.026640 (VIOLATED)
   logs/cts.log                [INFO CTS-0036]  inserted 71 delay buffers

Note that shift mode is only timed correctly with the sign-off copy of the
sequential libraries. In the stock ones the clock gate's CLK to GCLK arc has
a ``when`` condition, and with ``scan_en`` held at 1 OpenSTA passes no clock
through the gates, so the gated flops drop out of the analysis.

Worst setup paths
-----------------

The 20 worst setup paths at SS in func fall into two classes. Ring SRAM
reads to the rotator, the stall fan-out and the ports are further down
(worst +381.9 ps, +84.7 ps and +44.6 ps in that order).

.. list-table::
   :header-rows: 1

   * - class
     - paths in the worst 20
     - worst slack (ps)
     - what limits it
   * - clock-gate enable (ICG ENA)
     - 4 (ranks 1, 7, 14, 20)
     - 21.3
     - the gate's clock is 208 to 328 ps earlier than the launching flop's
   * - table read to the multipliers (r6 to r7)
     - 16
     - 28.6
     - 757 to 778 ps of Booth multiplier logic and about 27 ps of OCV
   * - ring SRAM read to the rotator
     - 0
     - (381.9)
     -
   * - stall fan-out
     - 0
     - (84.7)
     -
   * - port paths
     - 1 (rank 20, also a clock gate)
     - 44.6
     - ``eq_ready`` into ``u_eq_link.u_head_gate``

.. list-table::
   :header-rows: 1

   * - rank
     - startpoint
     - endpoint
     - slack (ps)
     - launch / capture clock (ps)
   * - 1
     - ``core_rst_n``
     - ``g_lane[1].u_lane.u_ram_gate.u_icg/ENA``
     - 21.3
     - 462.2 / 134.4
   * - 2 to 6, 8
     - ``g_lane[0]`` ``cos_factor[7,9,12]``
     - ``g_lane[0]`` ``r7_real``, ``r7_imag``
     - 28.6 to 33.5
     - 468.6 to 470.1 / 398.9 to 400.2
   * - 7
     - ``core_rst_n``
     - ``g_lane[3].u_lane.u_ram_gate.u_icg/ENA``
     - 33.4
     - 462.2 / 201.4
   * - 9 to 13, 15 to 19
     - lanes 0, 2 and 3 ``cos_factor``, ``sin_factor``, ``r6_sin_one``, ``r6_sin_two``
     - ``r7_real``, ``r7_imag`` of the same lane
     - 37.9 to 43.8
     - 462.3 to 476.4 / 384.8 to 400.9
   * - 14
     - ``available[3]``
     - ``u_reader.g_address[2].u_ring_gate.u_icg/ENA``
     - 40.7
     - 460.3 / 216.1
   * - 20
     - ``eq_ready`` (input delay at a flop's clock, 455.3)
     - ``u_eq_link.u_head_gate.u_icg/ENA``
     - 44.6
     - 455.3 / 247.8

The multiplier paths part at ``delaybuf_18_clk``, with about 183 ps of launch
clock and 147 ps of capture clock below that point. Launch late minus
capture early is 69 ps, of which 8.6 ps is real skew and 33.4 ps comes back as
CRPR.

Clock tree
----------

The ``clk`` tree has 580 tree buffers, 71 delay buffers from latency
balancing (all BUFx12), 67 clock gates and 293 dummy loads. Flops sit 12 to
15 cells below the port. The 12 SRAM clock gates (ICGx4) are at levels 4 to 8
and the 55 ICGx1 at levels 9 to 13, each with 2 or 3 levels and 3 to 25
buffers below it for 7 to 232 flops.

.. list-table::
   :header-rows: 1

   * - sinks (SS, extracted)
     - late min / mean / max (ps)
     - midpoint mean (ps)
   * - 4,723 flops
     - 421.6 / 455.2 / 485.0
     - 425.7
   * - 12 SRAM clock pins
     - 253.9 / 310.1 / 326.3
     - 291.4
   * - 12 SRAM clock gates, CLK pin
     - 154.1 / 230.8 / 251.2
     -
   * - 55 ICGx1, CLK pin
     - 281.3 / 351.3 / 393.8
     -

Most of the insertion delay is the latency balancer. Its buffers add 133 to
283 ps (mean 192 ps) to every flop path. The 439 ungated flops (``core_rst_n``
and ``available[3]`` among them) are behind 11 of them in a row at the root,
265 ps. Without the balancing buffers the flops would see 171 to 303 ps. The
SRAM gates got no balancing buffers, so the SRAM clocks come 150 to 200 ps
before the flops. That costs the gate enables their budget and leaves
``r5_word`` with +14 ps of hold at SS.

Trial builds of the tree on the stitched database (placement parasitics, no
repair, nothing saved) give:

.. list-table::
   :header-rows: 1

   * - tree
     - delay buffers
     - flop latency mean (ps)
     - SRAM gate CLK / ``core_rst_n`` CLK (ps)
     - WNS before repair (ps)
   * - as run 5
     - 71
     - 466.8
     - 193.9 / 497.0
     - -39.8
   * - ``-no_insertion_delay``
     - 0
     - 328.7
     - 239.9 / 240.9
     - -119.4
   * - ``-dont_use_dummy_load``
     - 72
     - 465.0
     - 193.9 / 492.2
     - -36.1

Dropping the balancer takes 138 ps off the mean and removes the enable
penalty, but the gated flops then lag the ungated ones by up to 165 ps, and
the unrepaired WNS falls to -119 ps. Dummy loads cost under 2 ps of mean
latency. The ``-delay_buffer_derate`` option changes nothing in this OpenROAD
build (71 delay buffers at 0).

Hold at global route and after extraction
-----------------------------------------

We compared hold slack on the global-route database (``estimate_parasitics
-global_routing``) with the extracted slack on every endpoint under +30 ps
extracted. Func and shift give the same figures.

.. list-table::
   :header-rows: 1

   * - corner
     - endpoints under 30 ps
     - gap max (ps)
     - gap p99 (ps)
     - gap p95 (ps)
     - worst extracted (ps)
   * - FF
     - 5,718
     - 32.0
     - 6.3
     - 3.2
     - -8.1
   * - SS
     - 86
     - 40.1
     - 40.1
     - 11.8
     - -13.5

The gap is estimated minus extracted slack. The global-route estimate
overstates the capacitance of long wires, so it is optimistic for hold
there. If repair lifts every endpoint to the margin, an endpoint ends at
its estimated slack or the margin, whichever is larger, less its gap. A
15 ps margin covers the SS p95 with 3 ps spare and the FF p99 twice, and it
raises the endpoints to lift at FF from 69 to 903. No margin under 41 ps
saves the one failing endpoint, and 45 ps would lift 7,253 endpoints at FF,
so we propose ``HOLD_MARGIN`` 15 ps and a fix of its own for that endpoint.

The failing endpoint is the chain-6 head. ``scan_in[6]`` enters at x = 33 um
on the south edge and reaches ``g_lane[3].u_lane.r7_real[2][25]/SI`` at x =
133 um through one BUFx2 and a 100 um wire, with no hold buffer. Its input
delay is taken at the mean-arrival flop
``g_lane[1].u_lane.r2_phase_sum[33]``, and the head is clocked 60.8 ps later.

.. list-table::
   :header-rows: 1

   * -
     - global route, SS
     - extracted, SS
     - global route, FF
     - extracted, FF
   * - wire load of the port buffer (fF)
     - 20.1
     - 10.35
     - 20.3
     - 10.5
   * - data delay from the port (ps)
     - 103.8
     - 62.7
     - 65.8
     - 35.8
   * - capture clock, late (ps)
     - 510.8
     - 456.8
     - 288.1
     - 261.6
   * - hold slack (ps)
     - 26.6
     - -13.5
     - 23.9
     - -8.1

Run 5 holds 2,768 hold buffers (all BUFx2, 2,655 from the clock tree stage
and 113 from global route). 275 of them drive an SI pin, and 381 lie in
chains that end at one.

Slew on net2275
---------------

``net2275`` is the select bit 0 of the delay-entry mux in the timing
accumulator (``mu = entry[read_index]``). It comes from
``u_timing_acc.read_index[0]`` through an INVx1 and the BUFx10 ``place2275``
to 65 loads (32 OAI21x1, 33 OA21x2), all flattened top-level cells of the mux
bits, in a 21.5 by 17.4 um box. The driver's own slew is 77 ps. The far pins
reach 346.6 ps extracted against 297.1 ps on the global-route estimate, so
repair at global route saw no violation. Run 5 had neither a fanout limit
nor a slew margin. The 15% slew margin now set at global route puts the
limit at 272 ps, under the 297 ps estimate, and a fanout limit of 32 would
split the net in three.

Not checked
-----------

- The TT corner and the ``hclk`` paths beyond their worst figures.
- The tree trials stop before repair, placement checks and routing, and
  their WNS is not comparable with run 5's. The 15 ps hold margin is a
  prediction from the gap distribution and was not run.
- Ring SRAM read and stall paths were read from their worst path only.
