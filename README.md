# Mukdahan-FDR

Mukdahan-FDR is the fractional resampler and timing interpolator of one receive chain of an E-band modem. It stores the front end's samples in a ring of four SRAMs, sends them to the shared transform engine as overlap-save blocks of 256 samples with a hop of 192 (191 or 193 when the timing accumulator slips), and rotates the returning bins by the block's fractional delay before they go to the equalizer. The other polarization's sample bus crosses the block in exactly two register stages. It is one flat ASAP7 block, `mukdahan_fdr`, at 1.125 GHz, with LANES = 4, four 1R1W 128x64 ring SRAMs and four 256x32 quarter-wave tables.

![Routed layout, run 21 (release 1.3)](runs/final.png)

*The routed block of run 21 (release 1.3), without fill: ring SRAMs (left pair of columns) and table SRAMs (right pair) flush with the north edge, the placed cells, the M7 routing, and the 90 spare groups marked.*

## Results

Release 1.1 is run 11, built from commit fb94e19, and it stays buildable from that commit. Run 11 is one `make signoff` from a clean clone of that commit with an empty build folder and an empty home folder: the flow from RTL to GDS, every sign-off check in the func and shift modes at SS, TT and FF, and every own check. It gave **SIGNOFF PASS** (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable) and every own check passed. On the same build, `make views` at commit c3d9a50 built and read back every hand-off view, and `signoff run signoff/mukdahan_fdr.toml --release` gave SIGNOFF PASS (28 checks passed). runs/run11.rst compares run 11 with run 10. Release 1.0 (commit b3fc0db, run 10) has the same RTL, constraints and flow settings.

Release 1.2 is run 15, built from commit a40aacc. It has the same RTL and constraints as release 1.1, with a rebuilt clock tree, scan order and hold repair (runs/run12.rst), clock routing rules that the post-route ECO now keeps, and leakage and area recovery in that ECO (runs/run14.rst). Run 15 is one `make signoff` from a clean clone of that commit with an empty build folder and an empty home folder, in a checkout where the lock is compared. It gave **SIGNOFF PASS** (28 checks passed, the lock among them; frozen, antenna, rebuilt, levels, faults and record not applicable) and every own check passed. On the same build, `make views` built and read back every hand-off view, and `make integration-figures` and `make power-breakdown` ran. `signoff run signoff/mukdahan_fdr.toml --release` on the same build gave SIGNOFF PASS (29 checks passed). runs/signoff.csv holds the figures that sign-off recorded in run 15.

Release 1.3 is run 21, built from commit 21c8930, with the same RTL, constraints, outline and clock as release 1.2. It adds 90 groups of spare cells for metal-only changes (specification, section Spares), keeps the stall register's fan-out, the delay broadcast and the cones behind the AHB outputs out of the post-route leakage recovery, and repairs hold once more after that recovery (runs/run16.rst). Its clock tree stage takes the spare flops off the clock while the tree is built and balanced, and then hangs each on the nearest leaf that clocks registers (runs/run19.rst). Run 21 is one `make signoff` from a clean clone with an empty build folder and an empty home folder, 8 threads, in a checkout where the lock is compared. It gave **SIGNOFF PASS** (28 checks passed, the lock among them; frozen, antenna, rebuilt, levels, faults and record not applicable), every own check passed, and its --record renewed runs/signoff.csv. On the same build, `make views` built and read back every view, and `make integration-figures` and `make power-breakdown` ran. `signoff run signoff/mukdahan_fdr.toml --release` on the same build gave SIGNOFF PASS (29 checks passed). A second build of the same commit to GDS, in another empty folder at 8 threads, was compared with it (runs/run19.rst, section Rebuild).

Run 18 (commits bb34caf and 44c98cd) was the first build of release 1.3. It passed sign-off with the lock compared, but its logic power was 21.40 mW against the job's 21.20 mW, because the clock tree balanced the spare flops like registers. Run 20 (commit a0fdc38) hung the spare flops on nets higher up the tree; it met every target, but put spare flops up to 108 ps ahead of every register, which the block's timing model took as its shortest clock path. Both stay in the run table.

Run 13 (commit b460959) was cut as release 1.2 first. It passed sign-off with the lock compared, and `signoff run --release` on its build gave SIGNOFF PASS (29 checks passed), but its ECO still took the clock routing rules off and recovered no leakage. Run 14 (commit 81f52c9) added both and passed sign-off and `--release` (29 checks passed) too, but its recovery had used the data slew margin down to 308 ps against 320 ps at SS, so run 15 repeats it with the flow's slew margin kept. Run 12 (commit 2d8faea) ended FF hold at +4.6 ps, under release 1.2's own +5 ps.

| target | specification | release 1.1 (run 11) | release 1.2 (run 15) | release 1.3 (run 21) |
|---|---|---|---| --- |
| core clock, setup at SS with 5% OCV | 888 ps | +20.0 ps func (TT +156.2, FF +211.6) | +29.1 ps func (TT +148.2, FF +206.5) | +23.9 ps func (TT +133.7, FF +199.6) |
| fabric clock | 2.5 ns | met (hclk +767.4 ps in the flow's final report) | met (hclk +635.8 ps in the flow's final report) | met (hclk +652.0 ps in the flow's final report) |
| scan shift | 10 ns | setup +493.4 ps at SS | setup +569.5 ps at SS | setup +569.1 ps at SS |
| hold, func and shift | met at SS and FF | SS +15.7 ps, TT +12.7 ps, FF +5.6 ps | SS +32.6 ps, TT +19.8 ps, FF +9.1 ps | SS +30.7 ps, TT +19.0 ps, FF +8.9 ps |
| slew, capacitance and fanout | Liberty and SDC limits at every corner | no violation; worst slew 276 ps against 320 ps | no violation; worst slew 277 ps against 320 ps | no violation; worst slew 269 ps against 320 ps |
| clock | built tree, clock-pin slew at most 60 ps | mean insertion 323.6 ps at SS, slew 57.8 ps at TT | mean insertion 235.7 ps at SS, slew 37.4 ps at TT | mean insertion 236 ps at SS, slew 41.4 ps at TT |
| port registers from the mean arrival | within 44.4 ps | 18.3 ps | 20.3 ps | 17.2 ps |
| cells | about 48,000 (ceiling 96,000) | 33,145 synthesized; 39,288 placed with 4,305 hold buffers | 33,145 synthesized; 35,193 placed with 594 hold buffers | 33,145 synthesized; 35,301 placed with 702 hold buffers, and 1,260 spare cells apart |
| LANES | 2 to 4 | 4, the maximum (RTL freeze ef4fe11) | 4 | 4 |
| reader and rotator throughput | at most 64 cycles a block | 64.00 and 64.00 (bench workload) | 64.00 and 64.00 | 64.00 and 64.00 |
| bin latency | at most 11 cycles | 9 edges, asserted in every run | 9 edges, asserted in every run | 9 edges, asserted in every run |
| crossing bus | exactly 2 cycles | 2, asserted every cycle | 2, asserted every cycle | 2, asserted every cycle |
| die area | at most 14,342 um2 | 14,341 um2 (141.264 x 101.520 um) | 14,341 um2, same outline | 14,341 um2, same outline |
| outline | 1.4:1, long edges north and south | 1.400; core fixed at 139.104 x 99.360 um (own-outline) | 1.400, same core | 1.400, same core |
| utilization | 52% at the start | 52.4% at the floorplan, 59.5% routed | 52.4% at the floorplan, 57.4% routed | 52.4% at the floorplan, 57.5% routed without the spares (58.5% with them) |
| SLVT share | at most 35% of cells | 2.3% (own-slvt) | 0.3% | 0.6%, spares included |
| static IR drop | 3% per rail | VDD 1.34%, VSS 1.09%, at 78.3 mW | VDD 1.31%, VSS 1.06%, at 73.3 mW | VDD 1.31%, VSS 1.12%, at 73.5 mW |
| routing layers | signals M1 to M7, power M8 and M9 | held; 0 router violations | held; 0 router violations | held; 0 router violations |
| DRC and LVS | no class beyond a stock block | DRC 0 (23,333 stock markers not judged), LVS pass | DRC 0 (22,517 stock markers not judged), LVS pass | DRC 0 (22,811 stock markers not judged), LVS pass |
| stall setup at SS without exceptions | met | te_smp_ready +263.6 ps, eq_ready +225.8 ps, stall register +119.6 ps (own-stall) | te_smp_ready +269.0 ps, eq_ready +206.5 ps, stall register to 524 endpoints +38.6 ps | te_smp_ready +271.0 ps, eq_ready +195.3 ps, stall register to 524 endpoints +152.9 ps, delay broadcast +136.4 ps |
| random stalls and drift, bit-exact | no lost or repeated bin | pass on the RTL and on the synthesized and final netlists | pass on the RTL and on the synthesized and final netlists | pass on the RTL and on the synthesized and final netlists |
| scan | every chain shifts | 8 chains (675, 674, 675, 675, 675, 674, 675 on clk, 157 on hclk) (own-scan-shift) | the same 8 chains, reordered by clock leaf, shift | the same 8 chains, shift; the 90 spare flops are on no chain |
| scan shift timing with scan_en free | met | hold +11.5 ps SS, +11.0 ps TT, +8.3 ps FF (own-scan-timing) | hold +32.6 ps SS, +20.0 ps TT, +10.3 ps FF | hold +30.7 ps SS, +19.0 ps TT, +8.9 ps FF |
| control outputs after reset | none unknown | none, RTL and final netlist (own-fourstate) | none, RTL and final netlist | none, RTL and final netlist |
| coverage and mutants | | lines 99.3%, branches 99.5%; mutants 30 of 30, control 17 of 20 | lines 99.3%, branches 99.5%; mutants 29 of 30 (mutant 10 survived, see Open), control 17 of 20; 30 of 30 in the --release run | lines 99.3%, branches 99.5%; mutants 30 of 30, control 17 of 20 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC | all built and read back; SS model within 0.1 ps on 20 figures (make views) | all built and read back; 20 of 24 SS model figures judged, all within 2 ps (make views) | all built and read back; 20 of 24 SS model figures judged, all within 2 ps |

Release 1.2 has targets of its own beside the specification's. Power is sign-off's TT figure with the workload's activity, less the SRAMs' share.

| release 1.2 target | goal | release 1.1 (run 11) | run 12 | run 13 | run 14 | release 1.2 (run 15) |
|---|---|---|---|---|---|---|
| logic power | at most 23.35 mW (10% below 25.95 mW) | 25.95 mW | 21.34 mW | 21.36 mW | 20.91 mW | 20.91 mW (-19.4%), met |
| hold buffers | at most 2,000 | 4,305 | 517 | 594 | 594 | 594, met |
| cell area | below 5,600.5 um2 | 5,600.5 um2 | 5,304.7 um2 | 5,312.5 um2 | 5,301.9 um2 | 5,302.0 um2, met |
| setup, func at SS | at least +20 ps | +20.0 ps | +33.4 ps | +33.4 ps | +29.2 ps | +29.1 ps, met |
| hold at FF | at least +5 ps | +5.6 ps | +4.6 ps | +8.0 ps | +9.1 ps | +9.1 ps, met |
| clock-pin slew at TT | at most 55 ps | 57.8 ps | 39.0 ps | 39.0 ps | 37.4 ps | 37.4 ps, met |
| sign-off | SIGNOFF PASS and every own check | pass | pass, lock compared | pass, lock compared | pass, lock compared | pass, lock compared, met |

Release 1.3 has targets of its own beside the specification's. Sizes count the spares apart; power includes them.

| release 1.3 target | goal | release 1.2 (run 15) | run 18 | run 20 | release 1.3 (run 21) |
|---|---|---|---|---|---|
| spare area | 1.5% to 3% of the cell area | no spares | 140.4 um2, 2.59% | 140.4 um2, 2.59% | 140.4 um2, 90 groups of 14 cells, 2.59% of the other cells (floorplan check on the final database), met |
| spare reach | every register within 15 um of a complete group | | 13.28 um | 13.28 um | worst 13.28 um at the final database, met |
| spare pins | every pin reachable by the router | | 1,080 trial nets, 0 violations | 1,080 trial nets, 0 violations | a trial change routed 1,080 nets through all 90 groups with 0 violations, so every one of 3,690 spare pins is routed (check-spare-access), met |
| spares kept | none moved, resized or swapped after insertion | | same masters, places and orientations | the same | same masters, places and orientations at the final database, met |
| stall register and delay broadcast | at least +60 ps at SS | +38.6 ps (stall register) | +132.2 and +136.7 ps | +152.6 and +131.8 ps | +152.9 and +136.4 ps (own-stall), met |
| setup, func at SS | at least +20 ps | +29.1 ps | +28.8 ps | +22.4 ps | +23.9 ps, met |
| hold at FF | at least +5 ps | +9.1 ps | +9.4 ps | +7.7 ps | +8.9 ps, met |
| clock-pin slew at TT | at most 55 ps | 37.4 ps | 37.5 ps | 53.6 ps, on a spare flop | 41.4 ps, met |
| hold buffers | at most 2,000 | 594 | 610 | 732 | 702, met |
| logic power, spares included | at most 21.20 mW | 20.91 mW | 21.40 mW, missed | 21.15 mW | 21.05 mW, met |
| cell area without the spares | at most 5,330 um2 | 5,302.0 um2 | 5,313.7 um2 | 5,318.8 um2 | 5,314.8 um2 (sign-off's 5,455.2 less 140.4), met |
| sign-off | SIGNOFF PASS with the lock compared and every own check | pass | pass; own-checks-fail after its case fix | pass, every own check | pass, lock compared, every own check; --release 29 passed, met |

The figures of release 1.4 come from the development build of commit 94ab977 (runs/eco1.rst, trial 8), at 4 threads, with its sign-off run without --record, and from the build of commit 67d793e's stage at 6 threads, which stopped in the stage (runs/eco1.rst, section Two routing sessions). They are not a release.

| release 1.4 target | goal | trial 8 (94ab977) | stage of 67d793e |
|---|---|---|---|
| function | the three changes pass their tests on the patched RTL and the ECO's netlist; equiv and rtl pass | saturation bench passes on the patched RTL, its synthesized netlist and the ECO's final netlist, and fails at the wrap on release 1.3's RTL and final netlist; equiv and rtl pass, met | not reached |
| frozen | cells added, removed, resized and moved all 0; clock_tree excepts only the moved flops | placement, base_layers and clock_tree pass with 3 excepted flops; layers M6 and V5 failed on 9 nets (fixed in 68f0d6c, not yet signed off), missed | not reached |
| check-metal-only | passes on the final DEF against release 1.3's | pass: 640 clock nets, 635 keep their routing, 5 with moved pins lose only a stub or gain only a branch | not reached |
| masks | only M1 to M5 and V1 to V4 change | new wiring on M2 to M5 only (scratch route); 9 nets lost V5/M6 wiring, missed in trial 8 | not reached; the route keeps M5 as its top layer |
| nets | only the nets that the change connects change their routing | 238 nets changed (112 new), nothing else rerouted; no sign-off figure (frozen failed first) | the route takes only the 224 changed nets and 10 branches, and the splice takes every other net unchanged from the patched DEF; no figure, since the stage stopped |
| setup, func at SS | at least +20 ps | +22.4 ps, met | not reached |
| hold at FF | at least +5 ps | +8.9 ps, met | not reached |
| clock-pin slew at TT | at most 55 ps | electrical passed; figure not taken | not reached |
| electrical | no violation | none, met | not reached |
| logic power | at most 21.20 mW | not measured (sign-off total 73.46 mW against run 21's 73.5 mW) | not reached |
| base | ECO starts from run 21's final DEF | yes, eco/base (sha256 2604b814...), met | yes, the same kept DEF, met |
| repeatability | the ECO stage twice in two folders writes the same final DEF | not run | not run |
| sign-off | SIGNOFF PASS on the ECO configuration and on release 1.3's, every own check | not signed off: crossings, frozen, routing, drc, record failed, missed | not signed off: eco1 FAIL, 4 markers on routed nets after round 4, missed |

In run 21 the spares take 0.116 mW of logic power, all of it in the spare flops' clock pins; no clock buffer drives only spares, and most spare flops hang on a gated leaf (runs/power_run21.rst). In run 18 they took 0.381 mW, because the tree builder gave the scattered spare flops short branches of their own, and the flow's branch balancing padded them to the mean arrival with 26 delay buffers (+0.253 mW) beside 12 more tree buffers. The clock tree stage now takes the spare flops off the clock while it builds and balances the tree, so that the tree has release 1.2's 111 delay buffers and 181 tree buffers, and then hangs each spare flop on the nearest leaf of `clk` that clocks registers, gated or not, at most 6.9 um away. At SS the spare flops then arrive at 220.7 to 252.8 ps, within the registers' 218.5 to 252.9 ps. A tied clock pin was not an option, because the timer and sign-off read it as an unclocked register. The protected cones keep 1,740 cells out of the recovery at a cost of at most 0.0054 mW, which is what swapping all their LVT and SLVT cells to RVT saved in a scratch copy of run 18. Logic power rose from 20.91 to 21.05 mW against release 1.2.

runs/power_run11.rst, runs/power_run12.rst, runs/power_run15.rst, runs/power_run18.rst and runs/power_run21.rst break the logic power down by class, by unit and by threshold (`make power-breakdown`, runs 11, 12, 15, 18 and 21); those of runs 18 and 21 also list each SRAM and the spares. From release 1.1 to run 12 the clock network fell from 8.67 to 5.49 mW and the hold buffers from 1.55 to 0.11 mW. Run 13 added 77 hold buffers and 0.02 mW. In runs 14 and 15 the post-route ECO moved about 7,100 cells to RVT and down-sized about 580, which cut cell leakage at SS from 256.6 to 106.5 uW (the ECO's own figure, run 15) and logic power at TT by 0.45 mW, mostly in the flops.

The SRAMs have typical-only timing and power views, so every figure on a path or a supply that touches them is an estimate.

## Status

Release 1.4 (saturating counters, STATUS bits 3 and 4, as a metal-only change on release 1.3's masks) is **open and not signed off**. Its change is in eco/ and `make eco1` builds it from release 1.3's kept routed DEF. `make eco1` fails: after its four rounds the stage's own check still finds 4 markers on routed nets, all at spare group 7 (build of commit 67d793e at 6 threads, runs/eco1.rst, section Two routing sessions), so `make signoff` lists `release 1.4: eco1` as FAIL, runs neither release 1.4's sign-off nor its own checks, and exits with status 1. Every release 1.3 step passed in run 22, which ran them one at a time; `make signoff` as one command has not been run since its verdict list was added. Sign-off of the development build of commit 94ab977 (trial 8 in runs/eco1.rst) passed 25 checks, equivalence, the RTL match, gate simulation, timing (setup +22.4 ps at SS, hold +8.9 ps), IR drop and mutants among them, and failed crossings, frozen, routing, drc and record. Commit 68f0d6c fixes the crossing entry and keeps the wiring of the nets that reach above M5 (the frozen failure); neither has been through sign-off since. The table of release 1.4's targets below gives the figures of both builds.

Release 1.3 is run 21 (commit 21c8930). It gives SIGNOFF PASS with the lock compared, every own check passes, and it meets every target of the specification and of its own job. `signoff run --release` on its build gave SIGNOFF PASS (29 checks passed), so release 1.3 is **signed off**. Release 1.2 (run 15, a40aacc) and release 1.1 (fb94e19) stay buildable from their commits. The closure from run 5 is recorded in runs/run5.rst to runs/run14.rst and in the run table (runs/index.rst). The figures in this README come from run 21 unless a column or a sentence names another run. The commits after release 1.3 change no stage of release 1.3's flow: they add documents, the metal-only check (runs/metal_only.rst), which was run on run 21's database, release 1.4's stage and the verdict list of `make signoff`. On a new machine, run 22 rebuilt release 1.3 from a clean checkout of 1524a40 and ran every release 1.3 step of `make signoff` on it, one make command at a time: SIGNOFF PASS (28 checks passed, the lock among them), every own check passed, check-spare-access routed its 1,080 trial nets with 0 violations and its failing case was rejected. Its final DEF is not run 21's, as in other environments before (runs/run22.rst).

### Closed
- Specification, interface notes, integration notes and the review table (doc/).
- Reference model, its unit tests and generated vectors at LANES = 4 and 2.
- RTL of every unit, frozen at ef4fe11; lint clean at LANES = 4 and 2.
- Top-level testbench, twelve runs; coverage and mutants in CI. All twelve runs also pass at LANES = 2 (`make bench-lanes2`, commits f6e2799 and later).
- Constraints by mode; the flow from synthesis to GDS with its own clock-branch balancing and a post-route ECO stage; `make signoff` with the own checks.
- Timing closure (runs/run6.rst to runs/run10.rst): hold, slew and the four-state outputs, which missed in run 5, are fixed at their causes; the clock tree is balanced by the flow with 120 ps less insertion; the outline is fixed in the flow.
- Repeatable synthesis (runs/run11.rst): the feedthrough buffers are named after their nets, and `make check-synth-repeat`, in `make test`, compares two syntheses with new home folders.
- Clock tree, scan order and hold repair of release 1.2 (runs/run12.rst): clock gates cloned to the tree's leaves, SRAM clocks one level up, balancing to the mean arrival, scan chains ordered by clock leaf after the tree, hold repair with delay cells and a margin for each corner, and a post-route hold margin of 8 ps. Run 13 met every target of release 1.2.
- Clock routing rules and leakage recovery (runs/run14.rst): the clock nets' rules keep the LEF width and spacing on M1 to M3, where the router tapers them to the pins, so the post-route ECO now routes with the rules in place (0 markers in runs 14 and 15). The ECO then moves cells to RVT and one size down where setup at SS keeps 30 ps and slews keep the flow's 15% margin, and reports leakage by threshold before and after: cell leakage at SS 256.6 to 106.5 uW, logic power at TT 21.36 to 20.91 mW, cell area 5,312.5 to 5,302.0 um2 (run 13 to run 15).
- Power breakdown by class and unit from sign-off's TT analysis (`make power-breakdown`, runs/power_run11.rst, runs/power_run12.rst and runs/power_run15.rst). It shows no gain for a finer clock gate in the sign-off workload, which never stalls, so the RTL is unchanged.
- Spare cells for metal-only changes (specification, section Spares; runs/run16.rst): a stage after global placement places 90 two-row groups of 14 RVT cells (a scan flop on `clk`, two inverters, two NAND2, two NOR2, AOI22, OAI22, XOR2, AND2, BUFx4, TIEHI and TIELO) by a greedy cover of the registers, closer in the control, accumulator, reader and bin control units and three to each lane. They are FIRM, the gates and ties dont_touch, and the ECO skips them. The floorplan check holds count, mix, area share, reach, ties and places at the spare stage and on the final database, and five cases each fail it. `make check-spare-access` routes a trial change through every group on a scratch copy of the routed database, and fails on a group under obstructions.
- Cones kept out of the post-route recovery: the stall register's fan-out (499 cells in run 21), the delay broadcast into and out of the shared r1_mu registers (1,014) and the cones behind the AHB outputs (227, registers included). own-stall holds the stall register and the broadcast to 60 ps at SS (+152.9 and +136.4 ps in run 21). `ahb_hreadyout`'s clock-to-output at SS and 1.44 fF is 346.8 ps in run 21, as in run 18 (405.1 ps in run 15); its rise came from the recovery's swaps (runs/run16.rst).
- Spare flops off the clock tree (runs/run19.rst): the clock tree stage builds and balances the tree without them and then hangs each on the nearest leaf of `clk` that clocks registers, so that the spares add no clock buffer and arrive with the registers. Release 1.3's logic power fell from 21.40 mW (run 18) to 21.05 mW (run 21).
- A check for metal-only changes (specification, section Spares; runs/metal_only.rst): `make check-metal-only` compares a changed block's DEF with the DEF that it starts from. It keeps only what sign-off's frozen check does not judge: every clock net whose pins the change does not move keeps its routing, and a clock net with a moved pin loses only that pin's stub or gains only a branch to it (DR-12). Cells, ports, outline, rows and the layers above M5 are left to frozen (placement, base_layers, ports, pins, pin_order, outline, layers). Its 20 cases run in `make test`, and 15 of them fail it. It passed release 1.4's trial 8 against release 1.3's DEF.
- Release 1.3's routed database is kept in eco/base (run 21's final DEF, xz, with its sha256, commit and run), and the metal-only ECO starts from that copy. `make eco-base` unpacks it and refuses any DEF with another checksum, `make eco-base-guard-fails` shows it refusing a DEF with one byte changed, and `make eco-base-compare` reports whether a rebuild of release 1.3 gives the same DEF.
- Release 1.4's change (runs/eco1.rst): the patched RTL and testbench as patches in eco/ (`make eco-rtl`, `eco-lint`, `eco-synth`), the mapping tables eco/mapping.tsv and eco/loads.tsv with their generator (`make eco-mapping-plan`), the script that applies them (flow/eco_apply.tcl, with a small case and six refused tables in `make test`), and the stage `make eco1`: every net that the change does not connect is held, as FIXED wiring in a first routing session of two router iterations and as special wiring in a second one that repairs what the first left, the changed nets are routed up to M5, nets with wiring above M5 and clock nets keep their wiring and lose only stubs or gain only branches, the result is spliced into the patched DEF, checked with the router's own check round the routed nets and routed again with keep-outs at the markers, up to four rounds, and finished by the flow's final stage and stream-out. It does not finish yet (Open). The spare checks hold the used spares to the mapping table on the changed block and judge the unused ones as before, each with a failing case. The saturation bench deposits counts with their part_full flags and fails at the wrap on release 1.3.
- Hand-off views, built by `make views` from the routed database of run 21 (release 1.3), run 15 (release 1.2) and run 11 (release 1.1), in build/mukdahan_fdr/views/: mukdahan_fdr.gds, mukdahan_fdr.lef, mukdahan_fdr_SS.lib, mukdahan_fdr_TT.lib, mukdahan_fdr_FF.lib, mukdahan_fdr.v, mukdahan_fdr_lvs.v, mukdahan_fdr.spef, mukdahan_fdr_func.sdc, mukdahan_fdr_shift.sdc and model_check.rpt. Each was read back by the tool that consumes it (KLayout, OpenROAD, Yosys, OpenSTA).

### Open
- A spare flop hangs on the leaf nearest to it, which is behind a clock gate for most of them, so it is clocked only while that gate is open. A metal-only change that needs a free-running clock must move the clock pin to an ungated leaf (specification, section Spares). Sign-off's worst clock-pin slew at TT, 41.4 ps in run 21, is on a spare flop and on a register of the same leaf.
- make rebuilds release 1.3's routed database exactly only in some environments. The mirroring in the clock tree stage changes with the environment that OpenROAD runs in (the home folder's path, and with a cleared environment the working folder's), and one cell (`_53823_`) then flips. Run 21 and a second build agree. A build with another home folder mirrored 10,446 cells against 10,447 and wrote another final DEF (e3cda315e37d1656...), which passed sign-off in that build; run 22, on a new machine with the home folder /root, wrote the same DEF and passed sign-off too. Pinning the home folder, or clearing the environment, did not give run 21's database in every folder (runs/run19.rst, section Rebuilds in other environments). Release 1.4 therefore starts from the kept DEF.
- Release 1.4 is not signed off, and `make eco1` fails: 4 markers on routed nets after four rounds, all at spare group 7 (build of commit 67d793e at 6 threads; runs/eco1.rst, section Two routing sessions). The router does not report every rule between the new wires and the wiring that holds the other nets: in these builds it reported none of the corner-spacing markers against FIXED or special wiring that the stage's check then found, and the first session did not report the end-of-line keep-out markers that the second found at its start. The stage's check on the spliced block finds what it misses; in the first round that was 7 corner-spacing markers and 1 short on routed nets, against trial 8's 45, and with keep-outs at the markers the next rounds left 5, 10 and 4. The last 4 (two corner-spacing markers and two shorts on M2 and M3) sit at spare group 7, where the branches of two nets that keep their wiring land on adjacent pins of one cell beside their own vias. The router cannot run past its second iteration with FIXED wiring: it rips such wiring up round a marker and stopped on a pin of a FIXED net without access points (DRT-1231), as it did with the held nets as regular wiring without guides. No net that the change does not connect is routed again, so the job's net target holds by construction. The fix of the M6 and V5 failure (nets above M5 keep their wiring) has not been through sign-off. check-spare-access on the changed block, the own checks on it, the power breakdown, the views, the repeat of the stage in a second folder and the --release run were not run.
- frozen holds the masks from V5 and M6 up. The power grid's shapes on M1 to M5 and V1 to V4 and the blockages are held by no check since check-metal-only dropped its grid comparison; the ECO does not write them, since the grid is special wiring that the stage only reads.
- The saturated flags, counters_saturated and its synchronizer are on spare flops, which are on no scan chain, so scan can neither set nor observe them. The gates that feed only those flags can be tested only functionally.
- In sign-off's mutants on the patched RTL, the top-part compare of the saturation step (`part[3] == 8'hff` stuck at 0) survives, as does the carry into the top part: neither is reachable by a port-only run in the time budget. `make eco-bench-saturation` catches both, outside sign-off.
- The post-route ECO no longer undoes recovery moves for hold. On run 17's block every pass was undone because hold on a few scan-in paths fell with no moved cell left near them, and the cause was not found; hold is repaired once more after the recovery instead (runs/run16.rst).
- Release 1.3's smallest margins are hold at FF (+8.9 ps), where the post-route ECO repairs to 8 ps, and setup at SS (+23.9 ps, a crossing bus output), where its leakage recovery stops at 30 ps on the ECO's own extraction. The recovery still spends slack that other paths did not need; the fabric clock's worst setup went from 760 ps in run 13 to 652 ps.
- The worst data slew at SS is 269 ps against 320 ps (run 21). The ECO holds slews to 272 ps while it moves cells, estimated on the parasitics of the route before its own, so the routed figure can end above it (277 ps in run 15).
- The down-sizing reroutes about 1,000 nets, and the ECO takes about 20 minutes against 9 in run 13. It saved about 10 um2 of cell area.
- Hold repair may use the HB delay cells, which the flow bars elsewhere as weak cells; run 15's 594 hold buffers were all HB4xp67 cells, and run 21 has 702 hold buffers.
- Three control mutants survive in run 11's sign-off count. The carry of OVERFLOW_BEATS into bit 24 needs 2^24 drops, 16.8 million cycles, beyond the bench's time budget; `make bench-carries` reaches it outside sign-off and fails on a copy of the RTL with that mutation. The table-busy term of te_bin_ready is redundant, because a table command starts only with the core disabled and the delay FIFO empty, and the FIFO stays empty until the command ends. The core's IDLE command copy is equivalent, because the command registers are loaded before the core sees the request and hold until the next one. No test can tell these two apart from the design, and the bench already has the twelve runs that sign-off allows.
- The stall register without its reset (mutant 10) differs from the design only in the cycle after a reset of one cycle, while every valid bit of the datapath and the delay FIFO are already clear, so te_bin_ready and every push are low in both. Sign-off proved it equivalent in runs 9 and 11, and it did not survive in runs 13, 14, 18, 20 and 21 or in the --release run on run 15's build, while in run 10 and in run 15's `make signoff` it counted as a survivor (29 of 30), with the same RTL.
- The command lane register is caught only by the slow_core run, with the core clock at 4.3 ns, slower than the fabric clock. The specification states no clock ratio; at the stated periods AHB-Lite's wait states and the two-edge copy hide the mutant.
- The control unit testbench (tb/unit/run_control.sh) gives 6 wait states for every TABLE_DATA write right after another table access at the clock phases it runs; the 7 that the interface notes give for other phases appears in none of its runs.
- LANES = 2 is simulated outside sign-off, against the model's LANES = 2 vectors, and the block is not implemented at two lanes.
- The smallest margins of release 1.1 are hold at FF (+5.6 ps, a lane's r4 to r5 registers, just above the ECO's 5 ps margin) and the clock-pin slew at TT (57.8 ps against 60 ps, lane 3's r2 registers). Run 10 had 11.0 ps and 48.3 ps from the same RTL and settings. Run 12's clock-pin slew at TT is 39.0 ps.
- The ring model returns the old word on a same-word read and write; the start condition of 264 samples keeps the two apart, and no run checks ring addresses directly.
- Sustained input must stay at or below 3 x (1 - stall fraction) x (192 - insertions per block) / 192 samples a cycle (interface notes, section Throughput and the ring bound); above it the ring drops beats and counts them.
- The SRAMs have no layout in the platform, so the GDS and its hand-off copy hold them as empty cells and DRC reads them as black boxes.
- The timing models' tables start at 1.44 fF. Below that a reader extrapolates, and at 0 fF the model gives `ahb_hreadyout` 1.1 ps early (run 21's model check).
- Synthesis depended on the home folder that Yosys ran with, through the order in which it names feedthrough buffers. The names no longer depend on that order, but where the home folder comes in was not found, so another step could still depend on it; `make check-synth-repeat` would show it.
- scan_en is timed in shift at SS, TT and FF; a change of scan_en for capture at the functional period is not timed.

## Size

The plan's 48,000 cells assumed more logic per lane. At LANES = 4, the most that the specification allows, the frozen RTL synthesizes to 33,145 cells, and 39,288 are placed with scan, the clock tree and the hold buffers in run 11, 35,193 in runs 13 to 15 and 35,301 in run 21, which carries 1,260 spare cells beside them. No logic was added to reach a size.

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, xz, xvfb-run for `make picture`, and the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

```
make test          # the test command (CI): lint, model tests, sign-off lock, design, bench,
                   # coverage and mutants, two syntheses compared, the flow through global
                   # placement and the spares, the floorplan check and its failing cases, the metal-only
                   # check's cases, release 1.4's lint, saturation bench, mapping cases, keep-out step
                   # cases and base guard,
                   # early sign-off
make signoff       # release 1.3 to GDS, its sign-off (--record) and own checks, then release 1.4's
                   # ECO, its sign-off (--record) and own checks; each step runs unless it needs a
                   # result that failed, and the end lists every verdict (build/signoff/summary.txt)
make views         # hand-off views from the routed database, each read back once
make integration-figures  # clock, scan_en, grid, pin and chain figures of the integration notes
make spares        # the flow through global placement and the spare groups
make dplace        # the flow through detailed placement, in build/mukdahan_fdr
make check-spare-access  # a routed trial change through every spare group, and its failing case (TRIAL_DEF=F writes it)
make check-metal-only BASE_DEF=F CHANGED_DEF=F  # a changed DEF against its base, for a metal-only change
make eco           # the post-route ECO: hold and setup repair, leakage and area recovery
make check-synth-repeat  # two syntheses with new home folders must write the same netlist
make eco-base      # release 1.3's kept routed DEF, refused unless its checksum is the kept one
make eco1          # release 1.4: the metal-only change on the kept DEF, to final.odb and GDS in build/eco1
make eco-bench-saturation [NETLIST=F]  # the saturation bench on the patched RTL or a netlist
make power-breakdown  # sign-off's TT logic power by cell class and by unit
make picture       # a layout picture of a database (PICTURE_STAGE, PICTURE_LAYERS, PICTURE_HIGHLIGHT)
make bench-lanes2  # the testbench's twelve runs at LANES = 2
make bench-carries # the OVERFLOW_BEATS carry run, about 21 million cycles
tb/run_bench.sh    # the top-level testbench alone, with Verilator
```

`build/` holds every result and is rebuilt from committed files; a stage is redone when the content of its inputs or its settings changes, wherever the build folder is.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, macro models, unit benches |
| model/ | reference model, its tests and the vector generator |
| tests/cases/ | generated vectors, floorplan cases, metal-only check cases and ECO mapping cases that the project writes |
| eco/ | release 1.4: RTL and testbench patches, the mapping tables and their generator, the kept release 1.3 DEF and its checksum, make rules |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | Yosys and OpenROAD scripts, one a stage, and flow.mk |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface notes, integration notes, review table |
| runs/ | run table, run records and layout pictures |
