Clock rules and leakage recovery in the ECO (runs 14 and 15)
============================================================

Run 13 met every target of release 1.2, but its post-route ECO still took
the clock nets' double-spacing rules off while it routed, and no cell was
swapped to a higher threshold or down-sized after routing. Runs 14 and 15
close both. Each is ``make signoff`` from a clean clone with an empty build
folder and an empty home folder, 8 threads, in a checkout where the lock is
compared.

Clock rules at the pins
-----------------------

The tree builder gives the clock nets a non-default rule with double
spacing on M1 to M9. The router tapers those nets to the LEF width and
spacing where they meet a cell pin and marks the wires TAPER, but it ignores
the mark when it reads routing back from the database. Routing run 5's
untouched database again therefore showed 422 spacing markers at the M1 and
M2 pin connections, and since then the ECO took the rules off for its route
and put them back afterwards. Sign-off holds rule nets to the LEF spacing
only, so it never saw the difference.

The rules now keep the LEF width and spacing on the pin layers and the layer
above them, where the pin-access vias land (flow/clock_rules.tcl, at the end
of the clock tree stage). Above M3 the double spacing stays. On release
1.1's clock tree database with the rules relaxed this way, global and
detailed route and the ECO, with the rules kept, all ended with 0 markers.
In run 14 the clock tree stage reported the change and the ECO routed with
the rules in place:

.. code-block:: text

   2 clock rules keep the LEF width and spacing on M1 M2 M3
   90 hold buffers added at a margin of 8 ps, 0 route violations

Leakage and area recovery
-------------------------

After its hold repair the ECO moves cells off LVT and SLVT to RVT wherever
setup at the slow corner keeps 30 ps (RECOVERY_SETUP_MARGIN), then one size
down where every pin on the cell's nets keeps 50 ps more. Each pass undoes
the moves near any new setup, hold, slew, capacitance or fanout miss. Clock
tree cells, clock gates and the SRAMs keep their masters. A threshold swap
keeps the footprint and the wires, and only the down-sized cells are placed
and routed again. The margin of 30 ps leaves release 1.2's own +20 ps with
room for the extraction after the route. On release 1.1's database at a
margin of 12 ps, the same recovery ended setup at SS at +10.8 ps.

Run 14 (commit 81f52c9) recovered to the Liberty slew limit of 320 ps and
no further. Its ECO summary:

.. code-block:: text

                                          before      after
   slow hold (ps)                            4.1       32.6
   slow setup (ps)                          34.6       29.2
   fast hold (ps)                           -3.4        9.1
   fast setup (ps)                         205.8      207.0
   hold buffers                              504        594
   LVT leakage at SS (uW)                 174.84      41.29
   RVT leakage at SS (uW)                  31.42      51.55
   SLVT leakage at SS (uW)                 50.29      13.19
   cell leakage at SS (uW)                256.56     106.02
   cell area (um2)                        5402.4     5401.0
   slew, capacitance, fanout misses            0          0
   7114 cells moved to RVT and 583 down-sized at a setup margin of 30 ps

Run 14 gave SIGNOFF PASS with 28 checks passed, the lock among them, and
every own check passed. Logic power at TT fell from run 13's 21.36 to
20.91 mW, mostly in the flops' internal power, and cell area from 5,312.5 to
5,301.9 um2. The ECO took 1,144 s against run 13's 566 s, because the
down-sized cells' 1,025 nets were routed again (10,367 markers after the
router's first pass, 0 at the end).

Sign-off's worst data slew at SS rose from 258 ps in run 13 to 308 ps
against the limit of 320 ps, and 123 pins ended above 272 ps, the 85% to
which the flow's repair at global route holds them (SLEW_MARGIN 15). Run 14
is therefore not the release. From commit a40aacc the ECO lowers the
design's slew limit by SLEW_MARGIN while cells move and restores it after.

Run 15
------

Run 15 (commit a40aacc) is release 1.2. It repeated run 14 to detailed
route. In its ECO the lowered slew limit undid the moves that run 14 had
kept on the weakest drivers (run 14 had, for example, turned the BUFx3 LVT
driver of a 31-pin net into a BUFx2 RVT, which gave 308 ps at its loads):

.. code-block:: text

   Recovery: 7100 cells moved to RVT, 578 down-sized
   Recovery: 0 pins over the lowered slew limit of 272 ps or another electrical limit before it, 0 after
                                          before      after
   slow setup (ps)                          34.6       29.1
   fast hold (ps)                           -3.4        9.1
   cell leakage at SS (uW)                256.56     106.46
   cell area (um2)                        5402.4     5401.1
   90 hold buffers added at a margin of 8 ps, 0 route violations
   SIGNOFF PASS mukdahan_fdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own-checks-fail: PASS, every own check rejected its damaged input

Every own check passed. Sign-off's mutant check counted mutant 10, the
stall register without its reset, as a survivor (29 of 30), as in run 10;
the ``--release`` run on the same build did not, and gave SIGNOFF PASS with
29 checks passed. The ECO's slews are estimated on the parasitics of
the route before it, and sign-off's worst slew at SS after the new route is
277 ps, 5 ps over the lowered limit and 43 ps under the Liberty limit.
``make views``, ``make integration-figures`` and ``make power-breakdown``
ran on the same build (runs/power_run15.rst).

The recovery's price is setup margin on paths that had plenty. The stall
register's 524 endpoints, which had +159.9 ps in run 13, now have +38.6 ps at
SS, above the recovery margin as intended, and the fabric clock's worst
setup fell from 760 to 636 ps in the flow's final report. Leakage at TT,
sign-off's power corner, was already small (0.032 mW of logic in run 12),
so most of the 0.45 mW that logic power lost comes from the flops' internal
power in RVT.

Results
-------

.. list-table:: Runs 13 to 15, sign-off figures
   :header-rows: 1

   * - figure
     - run 13
     - run 14
     - run 15
   * - logic power, TT, workload
     - 21.36 mW
     - 20.91 mW
     - 20.91 mW
   * - cell leakage at SS, before and after the ECO
     - not reported
     - 256.6 and 106.0 uW
     - 256.6 and 106.5 uW
   * - cells LVT / RVT / SLVT (own-slvt)
     - 8,111 / 26,232 / 850
     - 1,452 / 33,641 / 100
     - 1,465 / 33,623 / 105
   * - cell area
     - 5,312.5 um2
     - 5,301.9 um2
     - 5,302.0 um2
   * - setup, func, SS / TT / FF
     - +33.4 / +147.2 / +205.8 ps
     - +29.2 / +147.1 / +206.2 ps
     - +29.1 / +148.2 / +206.5 ps
   * - hold, SS / TT / FF
     - +20.6 / +12.6 / +8.0 ps
     - +32.6 / +19.8 / +9.1 ps
     - +32.6 / +19.8 / +9.1 ps
   * - worst data slew at SS
     - 258 ps
     - 308 ps
     - 277 ps
   * - clock-pin slew at TT
     - 39.0 ps
     - 37.4 ps
     - 37.4 ps
   * - stall register to its 524 endpoints, SS (own-stall)
     - +159.9 ps
     - +38.6 ps
     - +38.6 ps
   * - ECO time
     - 566 s
     - 1,144 s
     - 1,249 s
