Run records
===========

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAM macros and the 27 ps setup
uncertainty. Hold is at the same corner with ideal clocks until the clock
tree exists. Area is standard-cell area without the macros (2,528 um2).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - trial-1
     - c91d529
     - global placement
     - -127.8
     - -8,507
     - -7.0
     - not routed
     - not routed
     - 40,458
     - 5,171
     - trial_placement
   * - trial-1
     - c91d529
     - detailed placement
     - -2.9
     - -4.4
     - 11.8
     - not routed
     - not routed
     - 41,350
     - 5,236
     - trial_placement
   * - abc-750
     - c91d529 with the ABC target at 750 ps
     - detailed placement
     - 0.7
     - 0
     - not read
     - not routed
     - not routed
     - 41,107
     - 5,220
     - trial_placement
   * - run 3
     - 4550887 with the flow of this record
     - detailed route and sign-off
     - 10.9
     - 0
     - 2.2 (FF, func); -60.7 (SS, shift, rst_n)
     - 0
     - 2 router markers; drc 0 beyond stock
     - 41,848
     - 5,606
     - route_run3
   * - run 5
     - ef4fe11 RTL, flow f12fd13
     - detailed route and sign-off
     - 21.3
     - 0
     - -13.5 (SS), -8.1 (FF), scan_in[6] into chain 6
     - 0
     - 0 router markers; drc 0 beyond stock
     - 40,895
     - 5,534
     - run5
   * - run 6
     - ef4fe11 RTL, flow 7f5bf07
     - detailed route and sign-off
     - 16.8
     - 0
     - -2.9 (SS), +0.4 (FF), scan_in[6] into chain 6
     - 0
     - 0 router markers; drc 0 beyond stock
     - 41,178
     - 5,550
     - run6
   * - run 7
     - ef4fe11 RTL, flow fa610c3
     - detailed route, ECO and sign-off
     - 21.9
     - 0
     - +10.5 (SS), +7.4 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 42,247
     - 5,667
     - run7
   * - run 8
     - ef4fe11 RTL, flow 1123a42, clean clone
     - detailed route; stopped in sign-off
     - -4.9
     - -7.7
     - +7.1 (SS), +5.3 (FF), flow's report
     - 0
     - 0 router markers; drc not run
     - 42,250
     - 5,667
     - run8
   * - run 9 (superseded as release)
     - ef4fe11 RTL, flow db4278e, clean clone
     - sign-off PASS, own checks pass
     - 15.5
     - 0
     - +32.0 (SS), +10.0 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 42,294
     - 5,669
     - run10
   * - run 10 (release 1.0)
     - ef4fe11 RTL, flow b3fc0db, clean clone
     - sign-off PASS, own checks pass, views built
     - 22.0
     - 0
     - +32.1 (SS), +11.0 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 42,281
     - 5,676
     - run10
   * - run 11 (release 1.1)
     - ef4fe11 RTL, flow fb94e19, clean clone
     - sign-off PASS, own checks pass, views built
     - 20.0
     - 0
     - +15.7 (SS), +5.6 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 42,685
     - 5,700
     - run11
   * - tree trials x12 to x12e
     - run 11's netlist, flow of 2d8faea and its trials
     - global route
     - 23.1 (x12e)
     - 0
     - +23.6 (SS), +3.9 (FF) before the ECO (x12e)
     - 0
     - not routed
     - 38,500 (x12e)
     - 5,402 (x12e)
     - run12
   * - run 12
     - ef4fe11 RTL, flow 2d8faea, clean clone
     - sign-off PASS with the lock compared, own checks pass; views not built
     - 33.4
     - 0
     - +20.7 (SS), +4.6 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 38,513
     - 5,404
     - run12
   * - run 13
     - ef4fe11 RTL, flow b460959, clean clone
     - sign-off PASS with the lock compared, own checks pass, views built, --release PASS
     - 33.4
     - 0
     - +20.6 (SS), +8.0 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 38,590
     - 5,412
     - run12
   * - run 14
     - ef4fe11 RTL, flow 81f52c9, clean clone
     - sign-off PASS with the lock compared, own checks pass, views built, --release PASS; worst data slew 308 ps
     - 29.2
     - 0
     - +32.6 (SS), +9.1 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 38,590
     - 5,401
     - run14
   * - run 15 (release 1.2)
     - ef4fe11 RTL, flow a40aacc, clean clone
     - sign-off PASS with the lock compared, own checks pass, views built
     - 29.1
     - 0
     - +32.6 (SS), +9.1 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 38,590
     - 5,401
     - run14
   * - run 16
     - release 1.2 rebuilt (0f161c6), 8 threads
     - final database, no sign-off; the ahb_hreadyout trace
     - 26.1
     - 0
     - +30.7 (SS), +9.0 (FF)
     - 0
     - 0 router markers
     - 38,571
     - 5,399
     - run16
   * - run 17
     - spares, 84ea404 and later edits, 4 threads
     - sign-off 28 passed, record failed without --record; recovery all undone
     - 48.5
     - 0
     - +27.8 (SS), +4.8 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 38,615 and 1,260 spares
     - 5,419 and 140 spares
     - run16
   * - run 18 (release 1.3)
     - flow bb34caf, own checks 44c98cd, clean clone
     - sign-off PASS with the lock compared, own checks pass (own-checks-fail after its case fix), views built; logic power 21.40 mW against 21.20 mW
     - 28.8
     - 0
     - +32.0 (SS), +9.4 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 38,646 and 1,260 spares
     - 5,413 and 140 spares
     - run16
   * - run 19
     - spare flops off the tree, a0fdc38 and its first version, on run 18's stitched database, 8 threads
     - global route; estimated logic power 0.33 mW below run 18
     - 18.5
     - 0
     - +2.2 (FF)
     - 0
     - not routed
     - 38,644 and 1,260 spares
     - 5,418 and 140 spares
     - run19
   * - run 20
     - flow a0fdc38, clean clone
     - sign-off PASS with the lock compared, own checks pass; spare flops up to 108 ps ahead of the registers
     - 22.4
     - 0
     - +30.2 (SS), +7.7 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 38,728 and 1,260 spares
     - 5,418 and 140 spares
     - run19
   * - run 21 (release 1.3)
     - flow 21c8930, clean clone
     - sign-off PASS with the lock compared, own checks pass, views built; every target of release 1.3 met
     - 23.9
     - 0
     - +30.7 (SS), +8.9 (FF)
     - 0
     - 0 router markers; drc 0 beyond stock
     - 38,698 and 1,260 spares
     - 5,414 and 140 spares
     - run19
   * - 22
     - 1524a40 flow, clean checkout on a new machine
     - release 1.3 rebuilt to GDS; sign-off PASS with the lock compared, every own check of make signoff passes; final DEF differs from run 21's
     - 25.4
     - 0
     - +7.2
     - 0
     - 0 router markers; drc 0 beyond stock
     - 38,700 and 1,260 spares
     - 5,415 and 140 spares
     - run22
   * - eco1 trial 8 (release 1.4, development)
     - 94ab977 on release 1.3's kept DEF
     - ECO to GDS; sign-off FAIL (crossings, frozen, routing, drc, record), 25 checks passed
     - 22.4
     - 0
     - +8.9 (FF)
     - not global-routed (scratch route of 235 nets)
     - 45 corner-spacing markers on M2 and M3
     - 38,698 and 1,260 spares, 112 of them used
     - 5,414 and 140 spares
     - eco1
   * - eco1 stage (release 1.4, two routing sessions)
     - 67d793e on release 1.3's kept DEF, 6 threads
     - ECO stage FAIL after four rounds; no final stage, no sign-off
     - not reached
     - not reached
     - not reached
     - not global-routed (234 nets routed in two sessions)
     - 4 markers on routed nets after round 4 (8, 5, 10, 4), all at spare group 7
     - not reached
     - not reached
     - eco1
