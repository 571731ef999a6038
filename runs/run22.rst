Run 22: release 1.3 rebuilt, the release 1.3 steps of make signoff
===================================================================

Run 22 rebuilt release 1.3 to GDS on a new machine, from a clean checkout
of commit 1524a40 (whose flow is release 1.3's), in an empty build folder,
8 threads, with the home folder ``/root``, and ran every release 1.3 step of
``make signoff`` on that build, one make command at a time:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - step
     - commit
     - verdict
   * - ``make gds check-scan``
     - 1524a40
     - done in 69 min; check-scan 0 failed
   * - ``signoff run signoff/mukdahan_fdr.toml -j 4 --record``
     - 1524a40 flow, 5fb44bc Makefile
     - SIGNOFF PASS, 28 passed (lock compared); not applicable: frozen,
       antenna, rebuilt, levels, faults, record
   * - own-fourstate, own-slvt, own-outline, own-pins, own-stall,
       own-scan-timing, own-scan-shift, own-checks-fail
     - 5fb44bc
     - each PASS
   * - check-spare-access
     - 1524a40
     - PASS, 1080 trial nets through 90 groups routed with 0 violations
   * - check-spare-access-fails
     - 1524a40 check, 5fb44bc target
     - PASS: the check rejected the obstructed group (0 of 1260 trial and
       tie nets unrouted, 82 route violations), 30 min
   * - ``make eco-base-compare``
     - 5fb44bc
     - the rebuild differs from the kept DEF

``make signoff`` as one command was not run on this build. Its record
(``--record``) was not kept: runs/signoff.csv still holds run 21's
figures.

The rebuild's final DEF has sha256 ``e3cda315e37d1656...``, the DEF that a
build with another home folder wrote in runs/run19.rst (section Rebuilds in
other environments), not run 21's ``2604b814...``. Its figures from the
sign-off run and the flow's final report:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 21
     - run 22
   * - setup, func, worst (sign-off)
     - +23.9 ps
     - +25.4 ps
   * - hold, worst (sign-off)
     - +8.9 ps
     - +7.2 ps
   * - cell area (sign-off)
     - 5,455.2 um2
     - 5,456.5 um2
   * - power (sign-off, TT, workload)
     - 73.45 mW
     - 73.49 mW
   * - wire length (sign-off)
     - 214,441 um
     - 214,420 um
   * - cells and cell area (flow's final report)
     - 38,698 and 1,260 spares; 5,413.9 um2 and 140.4 um2
     - 38,700 and 1,260 spares; 5,415.2 um2 and 140.4 um2
   * - stall register and delay broadcast at SS (own-stall)
     - +152.9 and +136.4 ps
     - +156.7 and +135.2 ps
   * - scan shift hold at SS, TT, FF (own-scan-timing)
     - +30.7, +19.0, +8.9 ps
     - +31.0, +18.6, +9.2 ps
   * - SLVT share (own-slvt)
     - 0.6%
     - 0.6% of 36,563 cells

Release 1.3's own targets hold on run 22 too (hold at FF at least +5 ps,
setup at SS at least +20 ps, stall register and broadcast at least +60 ps).
The power breakdown, the views and ``--release`` were not run on it.

The spare access check's failing case prints the check's expected
rejection. Its line now starts ``check-spare-access-fails: PASS``, and
``make signoff`` ends with the list of every step's verdict
(build/signoff/summary.txt).
