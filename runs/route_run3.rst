First routed run and sign-off (run 3)
=====================================

The first pass through scan stitching, the clock trees, global and detailed
routing, fill, extraction and the GDS, on the RTL of commit 4550887 (before
the fix of commit ef4fe11), followed by a whole sign-off run on a copy of
its results. Picture: ``run3_final.png`` (cells, fill and macros).

Flow
----

- Stitching: eight chains, 690 flops in each of chains 0 to 6 on ``clk``
  and 157 on ``hclk``; the six synchronizer first stages are each followed
  directly by their second stage. The first try let repair chain the 4,810
  loads of ``scan_en`` into about 35 buffers in a row, and the SE paths
  missed by 875 ps in the flow's mode. The stitch stage now builds its own
  scan-enable tree.
- Clock trees: ``clk`` insertion 400 to 472 ps (mean 434 ps), ``hclk``
  about 83 ps. Hold repair at both corners added 3,808 buffers; most fed SI
  pins, since the chains linked flops across gated branches.
- Global route: no overflow, 21% of the tracks used (M2 and M3 34%).
- Detailed route: 48 minutes at 8 threads, 15 of them in stubborn
  iterations, and 2 M4 spacing markers left where the lowest pin of an
  upper table macro meets the obstruction of the macro abutted below it.

Sign-off
--------

21 checks passed, among them equiv, lvs, drc (22,423 markers, all in the
rules that stock blocks break), power (76.4 mW, 52.4 mW of it the macro
estimates), ir (1.31%, 9.2 mV) and clocks (skew 61 ps, latency 396 ps).
Setup slack was +10.9 ps at SS in func; hold +2.2 ps at FF in func. The
failures, with their causes and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - tool's line
     - cause and fix
   * - slack
     - ``-0.060689 ns (at least 0), rst_n to u_reset_sync.rst_meta$_DFF_P_/D``
     - hold in shift: shift.sdc timed rst_n as a plain input. It is bounded
       there as in func now (max delay, no hold check, it enters a
       synchronizer).
   * - electrical
     - ``12 pins over; worst g_lane[1].u_lane.u_ram_gate.u_icg/GCLK 0.4885 ns
       (at most 0.32)``
     - an ICGx1 alone drives each SRAM clock pin; the clock tree stage now
       sizes those gates to ICGx4.
   * - crossings
     - ``117 crossings with no [[crossing]] entry``
     - five [[crossing]] entries name the reset synchronizer, the channel's
       synchronizers and the two qualified register sets.
   * - structure
     - ``1 unread inputs not listed ... ahb_htrans[0]``
     - listed under [[allow]]: the slave has no bursts and treats SEQ as
       NONSEQ.
   * - routing
     - ``2 in routing/violations.txt``
     - the two M4 markers above; stacked macros now stand 0.2 um apart.
   * - rtl
     - ``928 of 4922 registers' next states differ from the RTL``
     - the RTL changed (pipeline margin) after this synthesis; not a flow
       fault.
   * - gatesim
     - ``BENCH FAIL: 4 errors in test core_reset``
     - a table write ended OKAY without being stored when the core's reset
       took effect at its issue edge: a design fault, found at the same
       time by reading the RTL and fixed in commit ef4fe11 (review table,
       LF-4).
   * - record
     - ``runs/signoff.csv has no row``
     - ``make signoff`` records its figures now.

A re-check of crossings, structure and slack on the same database with the
corrected configuration and SDC passed (setup +10.9 ps, hold +2.2 ps).
