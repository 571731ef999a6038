ECO 1: release 1.4 on release 1.3's masks
=========================================

Release 1.4 makes the four event counters saturate at 0xFFFF_FFFF and adds
STATUS bits 3 (COUNTER_SATURATED) and 4 (COUNTERS_SATURATE). It is built as a
metal-only change on the routed block of release 1.3 (run 21), from the
kept copy of its final DEF in eco/base (sha256 ``2604b814...``), with the 90
spare groups of section Spares. ``make eco1`` runs it; the figures below
come from the development builds of this record, on the commit that adds it
and its predecessors, at 4 threads, and section Two routing sessions from
the build of commit 67d793e at 6 threads. No clean ``make signoff`` of
release 1.4 has been run to its end.

Mapping
-------

The patched RTL (eco/rtl.patch) is written in the form that the spares
build. eco/plan_mapping.py places each new gate on the nearest free spare
that can build it, from the kept DEF's cells, and writes eco/mapping.tsv and
eco/loads.tsv (``make eco-mapping-plan``). An AOI22 with two inputs on its
tie serves as a NOR2, an OAI22 as a NAND2, and a NAND2 or NOR2 with one
input on its tie as an inverter.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - function
     - cells
     - where
   * - saturated flag, one a counter
     - 4 flops
     - spare flops on the counters' own leaves (one moved to a counter leaf)
   * - gated increment, both polarities, one pair a counter
     - 12
     - by the counter's increment loads
   * - low part at 0xFE, top part at 0xFF, flags 1 and 2, step
     - 84
     - control and accumulator groups round the counters
   * - counters_saturated and its OR
     - 1 flop, 4
     - group 13
   * - synchronizer on ``hclk``
     - 2 flops, 1
     - groups 5 and 16, clock pins moved to ``clknet_4_5_0_hclk``
   * - STATUS bits 3 and 4 after the read multiplexer
     - 4
     - groups 0 and 3
   * - in all
     - 112 (7 flops)
     - 34 existing pins move to new nets (eco/loads.tsv)

The used flops keep SE and SI on their tie, so they stay off the scan
chains, as all spare flops are.

What failed on the way
----------------------

The first form followed the plan: a detect of the top part and the three
part_full flags, through the spares' gates, gating each counter's increment.
It met no setup, because the increment feeds the counters' own carry logic,
about 450 ps deep, and the detect added five to seven levels of x1 gates
spread over several groups.

.. list-table::
   :header-rows: 1
   :widths: 12 50 18 20

   * - trial
     - change
     - WNS at SS (flow's final report)
     - worst path
   * - 1
     - comb detect from part_full and the top part
     - -378.6 ps
     - counter bit to counter bit through the detect
   * - 2
     - top part kept as a registered flag (top_full), so the gating detect
       is two levels
     - -101.5 ps
     - part_full[2] through the gate and back
   * - 3
     - the loads of the slip increments move, not their buffers by the
       increment registers, 18 um away
     - -34.0 ps
     - the same, 240 ps after the increment's own arrival
   * - 4
     - a registered saturated flag from the flags' next values
     - -164.3 ps
     - part_full's next value arrives late; the flag's D missed
   * - 5
     - the saturated flag sets on the step from 0xFFFF_FFFE, from the
       registers' outputs; the slip increments are gated after their
       buffers
     - -38.6 ps
     - core_rst_n's register, which took four far loads
   * - 6
     - the flag's reset from the buffered reset tree
     - +17.3 ps
     -
   * - 7
     - one spare left out where the router left shorts on M4
     - +16.3 ps
     - FRAMING_ERRORS' saturated flag, two shorts left
   * - 8
     - two spares left out where the router left shorts
     - +22.4 ps
     - SLIPS_DELETED's increment into a counter bit

Sign-off on trial 8 (``signoff run`` of the ECO configuration, without
``--record``) passed 25 checks and failed four, which the later steps fix:

- crossings: the entry named the RTL's register, and the final netlist
  holds the spare flop (spare_g13_sdfhx1_0).
- frozen: 9 nets that gained or lost pins had wiring on M6 and V5, and the
  route gave them new wiring on M1 to M5 only, so the M6 and V5 masks
  changed. Such nets now keep their wiring, lose only the stub to a pin
  that leaves them and gain only a branch to a new pin, as the clock nets
  do (14 nets in all).
- routing and drc: 45 corner-spacing markers on M2 and M3 (23 in the DRC
  deck) between new wires and held ones. The scratch route sees the held
  wiring as special wiring, and the router does not apply its corner
  spacing to special wiring. The stage now checks the spliced block with
  the router's own check (``drt::check_drc``) around the routed nets, puts
  a keep-out on each marker that touches a routed net, and routes again.

Equivalence, the RTL match, gate simulation, the benches and timing
passed on trial 8. Setup at SS +22.4 ps and hold +8.9 ps (sign-off's slack
check).

Routing of trial 8
------------------

The scratch session held 36,117 nets as special wiring (687,627 shapes) and
routed 235 nets in 448 s at 4 threads, 5.1 GB, with 0 violations at the
router's last iteration. The new wiring, by layer::

    Total wire length = 3505 um.
    Total wire length on LAYER M2 = 809 um.
    Total wire length on LAYER M3 = 1984 um.
    Total wire length on LAYER M4 = 643 um.
    Total wire length on LAYER M5 = 68 um.
    Total wire length on LAYER M6 = 0 um.
    Total number of vias = 6026.

``make check-metal-only`` against release 1.3's DEF::

    check-metal-only: PASS, ... 640 clock nets compared: 635 keep their routing,
    5 with moved pins (3 pieces of wiring removed, 2 added), 0 rerouted with the
    same pins; nets in all: 126 changed, 112 added, 0 removed

Clock arrival at the registers of the leaves that gained or lost a flop,
at SS, from the flow's extraction (latest arrival of each register's clock
pin; the gated lane leaves that lost a flop were not read):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - leaf
     - release 1.3 (run 21)
     - trial 8
   * - ``clknet_4_5_0_hclk``
     - 11 registers, 85.4 to 86.5 ps
     - 13 registers, 86.6 to 87.9 ps
   * - ``clock_delay_983527`` (``clk``)
     - 2 registers, 249.4 ps
     - 3 registers, 253.2 to 253.4 ps
   * - ``clock_delay_843513`` (``clk``)
     - 6 registers, 267.4 to 267.9 ps
     - 5 registers, 269.9 to 270.4 ps

The slack of the new paths at SS (the flow's extraction of trial 8): the
counters' D pins +22.4 ps, the part_full flags +108.1 ps or more, the
saturated flags +38.8 to +284.4 ps, counters_saturated +516.8 ps, the
synchronizer's first flop +723.3 ps. Hold at FF was not read path by path; sign-off's worst hold is
+8.9 ps, as in release 1.3.

Corner spacing
--------------

Sign-off's routing check on trial 8 (the router's own rules)::

    fail rules/Corner_Spacing/M2: 13 ... _01174_ and _27878_ at 53.413 30.645 um ...
    fail rules/Corner_Spacing/M3: 32 ... _00265_ and eco_counter0_middle_step_n at 66.663 35.707 um ...

Each marker pairs a routed net with a held one. The stage's own check found
the same 45 markers on the spliced block of the next build. With a keep-out
of 36 nm round each marker, the second route left 27 violations after 28
iterations and was stopped; the keep-outs sit where the new wires reach
their pins. The next build routed the held signal nets of the markers
again (35 nets) and kept keep-outs only against clock nets (9); its second
route stood at 9 violations after 11 iterations, at those keep-outs, and
was stopped. It would also have changed the routing of nets that the change
does not connect. A different cure is needed (Open in the README).

Two routing sessions
--------------------

The stage of commit 67d793e routes the changed nets in two sessions in each
round and checks the spliced block after them. The figures are from ``make
eco-synth eco1`` of that commit in an empty build folder at 6 threads,
started from release 1.3's kept DEF.

- First session (flow/eco_route.py): the 36,116 held nets that gain no
  branch are read with their wiring marked FIXED, which the router keeps;
  the 10 nets that keep their wiring and gain a branch are held as special
  wiring (760 shapes). The router routes the 224 changed nets and the 10
  branches for its first two iterations only: 733 violations after the
  first, 15 after the second (1,077 s, 14.9 GB). Its later iterations rip
  up nets round a marker whether their wiring is FIXED or not, and stopped
  on a pin of a FIXED net without access points (``DRT-1231`` on
  ``u_core_ctrl.g_counter[3].part_full[1]$_SDFFE_PN0P_/SI`` at the third
  iteration of a development build that let them run).
- Second session (flow/eco_repair.py): the first session's DEF and its
  global route guides (``write_guides`` and ``read_guides``), with every
  held net as special wiring (687,566 shapes). The router keeps the changed
  nets' wiring for three iterations and reroutes them round markers
  afterwards: 106 violations at the first iteration (81 of them end-of-line
  keep-out), 1 after the 30th (411 s, 5.0 GB).
- Check (flow/eco_check.tcl) on the spliced block round the routed nets:
  76 markers, of which 68 are on nets that the change does not touch and
  are found by the same check on release 1.3's kept DEF too, and 8 touch a
  routed net: 7 corner spacing and 1 short::

      Corner Spacing on M3 at 53.4780 28.5410: _01221_ g_lane[2].u_lane.g_stage_gate[9].u_gate.gclk_1
      Corner Spacing on M3 at 55.3500 52.1690: eco_counter3_ends_n scan_enable_leaf_61_out
      Corner Spacing on M4 at 55.6420 52.3440: _05685_ scan_enable_leaf_61_out
      Corner Spacing on M3 at 59.4900 33.3100: _27566_ eco_counter0_low_bit0
      Corner Spacing on M3 at 67.2660 20.0390: _08245_ eco_counter0_saturated
      Corner Spacing on M3 at 70.1460 46.0720: _01230_ _11304_
      Corner Spacing on M2 at 91.5260 35.4960: _01205_ _01206_
      Short on M2 at 91.3630 35.5500: _00930_ _27635_

  The router reported none of the corner-spacing markers in either
  session, and the first session did not report the end-of-line keep-outs
  that the second one did: with the held wiring FIXED or special, the router
  does not judge every rule between it and the new wires. Trial 8's single
  session left 45 markers.
- The last two markers are at spare group 7, where the branches of
  ``_00930_`` and ``_01205_`` land on pins A and B of one cell,
  ``_38920_``, beside the vias of their own parent nets.
- Each marker on a routed net gets a keep-out for the next round; no net
  that the change does not connect is routed again. Round results, markers on
  routed nets after each round: 8, 5, 10 and 4. The stage ended with its
  FAIL line after 89 min 53 s. The 4 of round 4 are all at spare group 7::

      Corner Spacing on M2 at 91.4720 35.4960: _00930_ _01205_
      Corner Spacing on M3 at 91.5300 35.5070: _01205_ _01206_
      Short on M2 at 91.4890 35.4420: _00930_ _01205_
      Short on M3 at 91.5120 35.4640: _01205_ _02875_

Found on the way, in development builds of the same sessions:

- Stub removal left two patches of ``net2487`` standing alone beside cut
  vias (M2 at 58.761 32.211 um and M3 at 59.121 29.619 um): two Min Area
  markers, and a corner-spacing and an end-of-line marker against
  ``eco_counter1_step_n`` at the first. A patch now stays only where it
  touches kept wiring of its layer; on the stage's inputs only those two
  patches change. Without that fix, the round-1 check left 11 markers on
  routed nets, and rounds 2 and 3 with keep-outs 7 and then a second
  session that ended at 8 violations.
- A second session read from the first session's database crashed in the
  router's write-back of access points; one with ``global_route`` had no
  guides, since the global router leaves nets that already have wiring.
- A second session with the held nets as regular wiring without guides
  started at 13 violations and stopped at its third iteration on the same
  ``DRT-1231`` as above.

Not run
-------

A clean ``make signoff`` of release 1.4, sign-off of a build with the
nets above M5 kept, the spare access check on the changed block, the own
checks on it, the stage in a second folder, the power breakdown and the
views.
