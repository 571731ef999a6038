Spare groups and protected cones (runs 16 to 18)
================================================

Release 1.3 adds spare cells for metal-only changes, keeps the stall
register's and the delay broadcast's cones out of the post-route leakage
recovery, and traces the rise of ``ahb_hreadyout``'s clock-to-output time.
The RTL, constraints, outline and clock are release 1.2's. Run 16 rebuilt
release 1.2, run 17 was the trial of the spares, and run 18 is release 1.3.

Run 16: release 1.2 rebuilt
---------------------------

The build folders of earlier runs were gone, so release 1.2 (commit
0f161c6, whose flow inputs are a40aacc's) was rebuilt through ``make final``
at 8 threads. Its first attempt stopped in the ECO stage, because the stage
read the working tree's new ECO script, and the rebuild then ran from a
checkout of 0f161c6 into the same folder, from detailed route on. Release
1.1 (fb94e19) was rebuilt through ``make final`` at 4 threads beside it.
Neither rebuild ran sign-off. Their ECO summaries agree with the records
within a few ps and cells:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 15 record
     - run 16
   * - cells moved to RVT, down-sized
     - 7,100, 578
     - 7,073, 585
   * - setup at SS after the ECO
     - +29.1 ps (sign-off)
     - +26.1 ps (the ECO's own extraction)

Registers moved little after global placement. Between run 16's global
placement and its global route, the median register moved 0.11 um, the 99th
percentile 0.65 um and the farthest 6.2 um (Manhattan). The spare plan keeps
2 um of its 15 um reach for these moves.

``ahb_hreadyout``
^^^^^^^^^^^^^^^^^

The model check of the hand-off views gave 347.4 ps (run 11) and 405.1 ps
(run 15) of clock-to-output at SS and 1.44 fF. The rebuilds, timed the same
way, give 349.0 and 402.1 ps, and the difference lies entirely in the ECO's
threshold swaps:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the path
     - run 16 against the release 1.1 rebuild
   * - clock insertion to the launch register
     - +0.2 ps
   * - the register's clock-to-output (SDFHx1, LVT to RVT)
     - +28.6 ps
   * - placement buffer ``place1474`` (BUFx2, LVT to RVT) and the slower
       slews after it
     - +16.6 ps
   * - port buffer ``output3033`` (BUFx2, LVT to RVT)
     - +8.2 ps

Before its ECO, run 16's path was 3.9 ps faster than release 1.1's. The AHB
outputs have about 1 ns of setup slack against their budget, and recovery
judges setup slack alone, so it moved 135 of the 227 cells behind the 34
AHB outputs. Putting the old masters back in a timing session gave 344.1 ps
for ``ahb_hreadyout`` and 590.7 ps instead of 725.5 ps for the worst
``ahb_hrdata`` bit, for 2.5 uW of leakage at SS. The ECO now keeps these
cones, registers included. The last 4.6 ps between the two recorded
figures was not traced, since the recorded databases no longer exist.

Run 17: the spares on trial
---------------------------

Run 17 ran the flow with the spare stage at 4 threads from commit 84ea404
and the fixes that followed it in the working tree, then sign-off without
``--record``, and some own checks.

Insertion and placement
^^^^^^^^^^^^^^^^^^^^^^^

The spare stage placed 90 groups over the global placement::

    spare_plan: 90 groups for 4880 registers
      accumulator: 220 registers, 5 groups placed for it
      bin control: 12 registers, 1 groups placed for it
      control: 335 registers, 12 groups placed for it
      core control: 61 registers, 7 groups placed for it
      lane 0: 778 registers, 3 groups placed for it
      ...
      reader: 181 registers, 8 groups placed for it
      any: 45 groups placed for registers still out of reach
    spares apart: 1260 cells, 140.4 um2 (2.67% of the cell area), 1.0% of the core

A first plan with one-row groups, 5.8 um long, needed 94 to 191 groups for
the same reach, which is up to 3.4% of the area. Two rows of 3.2 um bring
the farthest cell of a group 1.3 um closer to its centre.

At global route, run 17 and run 16 compare as follows, with the spares
counted apart:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at global route
     - run 16
     - run 17
   * - worst setup at SS
     - +23.1 ps
     - +20.3 ps
   * - worst hold at FF
     - +3.9 ps
     - +3.1 ps
   * - cells, area (spares apart)
     - 38,500, 5,402.4 um2
     - 38,541, 5,411.7 um2
   * - wire length, overflow
     - 270,260 um, 0
     - 272,743 um, 0

Every stage through the route kept the spares, and the floorplan check on
the final database passed every item, the same places included. Two
clean-ups would have removed spares without their dont_touch: the scan
stitch's removal of unloaded buffers stopped on ``spare_g8_bufx4_13``
(ODB-0362), and the stage now skips spares.

Recovery
^^^^^^^^

Run 17's ECO undid every recovery pass::

    Recovery at 200 ps over the margin: 4317 cells moved, 0 kept
    ...
    Recovery: 0 cells moved to RVT, 0 down-sized

Traced on a copy, the undo loop stopped on hold misses on scan-in paths
(``u_eq_link.spare_data[86]/SI`` fell from above 8.9 to -6.2 ps) and an SRAM
address pin, with no moved cell left on the path or its clock branches
after the first undo. The old ECO script on run 17's routed database did the
same, and the new one on run 16's kept 4,191 of 4,204 moves, so the block
and not the script's new cones set it off. The cause was not found. Moves
are now undone for setup and slew only, and hold is repaired once more
after recovery. On run 17's routed database that kept 6,796 swaps and 513
down-sizes, left 3 endpoints under the 8 ps hold margin for the second
repair, and ended at +29.1 ps setup at SS and +9.8 ps hold at FF, with the
stall register at +137.6 ps and the delay broadcast at +138.2 ps in the
ECO's own timing.

Sign-off and own checks
^^^^^^^^^^^^^^^^^^^^^^^

Sign-off on run 17 (no recovery) passed 28 checks. ``record`` failed, as it
must without ``--record``: the cell area of 5,460.6 um2 includes the spares
and no recovery, and setup rose to +48.5 ps. No check needed an entry for the
spares. The logic power was 21.83 mW, of which the spares took 0.381 mW
(0.124 mW in the spare flops' clock pins and 0.256 mW in the clock tree cells
that drive them, ``make power-breakdown``).

- own-scan-timing (SS) passed with the 90 spare flops left out, and
  own-scan-shift shifted every chain.
- own-stall first failed on its own new item: it expected the r1_mu
  registers in all four lanes, but synthesis keeps them, and the phase
  products behind them, in lane 0's names. It now counts the broadcast's
  endpoints (99) and passed: stall register +149.2 ps, broadcast +191.3 ps.
- check-spare-access first used the router's pin access alone. Every open
  output lacked access points, since the router looks only at pins on nets,
  and with nets added it passed every pin, even one under a second cell laid
  on top, since the analysis works per master. It now routes a trial change
  instead, which on run 17 routed 1,080 new nets with 0 violations.

Run 18: release 1.3
-------------------

Run 18 is ``make signoff`` from a clean clone with an empty build folder
and an empty home folder, 8 threads, in a checkout where the lock is
compared. It started at bb34caf. Before its own checks began, the checkout
was moved forward to 44c98cd, which changed only the spare access check's
iteration limit, the spare count in the specification and this record, so
every flow stage and sign-off ran on the inputs of both commits. Its global
placement database is byte for byte run 16's, so the spares stand on
release 1.2's placement.

Sign-off gave::

    SIGNOFF PASS mukdahan_fdr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO kept its recovery and the cones::

                                           before      after
    slow setup (ps)                          44.7       28.8
    fast hold (ps)                          -11.1        8.7
    cell leakage at SS (uW)                260.47     118.22
    stall register, setup at SS (ps)        145.3      132.2
    delay broadcast, setup at SS (ps)       189.6      136.7
    6836 cells moved to RVT and 523 down-sized at a setup margin of 30 ps
    502 stall cone, 1014 delay broadcast and 227 AHB output cells and the spares kept their masters

The floorplan check on the final database held the spares::

    PASS: 90 spare groups, each of the 14 cells of SPARE_GROUP (0 not: )
    PASS: spares take 140.4 um2, 2.59% of the 5412.8 um2 of other cells, within 1.5% to 3.0%
    PASS: every one of 4880 registers lies within 15 um of a complete spare group (worst 13.28 um, u_xbus.west_data\[111\]$_DFF_P_)
    PASS: the 1260 spares of 4_spares.odb keep their masters, places and orientations (0 not: )

Every own check passed but own-checks-fail. Its SLVT case swaps every cell
with an SLVT twin on a copy of the database, and stopped on a dont_touch
spare (ODB-0368) before the copy was made, so the case counted as a
failure. The case now leaves dont_touch cells alone (9a77bbd), and
own-checks-fail was run again on the same build::

    case slvt_swapped: own-slvt rejected it as it should (own-slvt: FAIL, SLVT 96.8% of 36509 cells (limit 35%), ...)
    case stall_target: own-stall rejected it as it should (... 132.224182 ps of setup slack at SS, below the 1000 ps target)
    own-checks-fail: PASS, every own check rejected its damaged input

The logic power is 21.40 mW against release 1.3's target of 21.20 mW
(runs/power_run18.rst). The spares take 0.381 mW, most of it in the clock
branches that balance the spare flops to the mean arrival, and the
protected cones at most 0.0054 mW. This is one attempt; the target stays
open in signoff/pending. ``ahb_hreadyout``'s clock-to-output in the model
check is 346.8 ps (rise) at 1.44 fF, against 405.1 ps in run 15.

The trial change of check-spare-access on run 18's routed database::

    check-spare-access: PASS, 1080 trial nets through 90 groups routed with 0 violations; every one of 3690 spare pins is routed, on a tie net or a trial net

Its failing case puts group 0 under M1 to M3 obstructions, and the check
rejected it after the route's 12 iterations::

    check-spare-access: FAIL, 0 of 1260 trial and tie nets unrouted, 78 route violations ()
    tests/cases/spare_access_blocked.tcl: rejected as it should be

``make signoff`` therefore ended with exit status 1 for own-checks-fail
alone.

Rebuild
^^^^^^^

The routed database of release 1.3 is the start of the coming metal-only
ECO, so it was built a second time: a clean clone of bb34caf, whose flow
inputs are run 18's, with an empty build folder and an empty home folder,
``make gds THREADS=8``, run beside run 18's sign-off at a lower priority.
The two final DEFs are the same, byte for byte::

    $ cmp release/final.def rebuild/final.def && echo same
    same
    $ sha256sum release/final.def rebuild/final.def
    8fe180fc4723f8a3...  release/final.def
    8fe180fc4723f8a3...  rebuild/final.def

The synthesized netlist, the placement and spare databases and the final
netlist are the same as well. The two GDS files differ only in their date
stamps: of 5,240,101 records, the library's BGNLIB record and 144 BGNSTR
records differ, all of them modification dates that the stream writer
takes from the clock, and no other record. So ``make`` rebuilds release
1.3's routed database exactly at 8 threads; another thread count was not
tried.
