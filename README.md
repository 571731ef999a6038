# Mukdahan-FDR

Mukdahan-FDR is the fractional resampler and timing interpolator of one receive chain of an E-band modem. It stores the front end's samples in a ring of four SRAMs, sends them to the shared transform engine as overlap-save blocks of 256 samples with a hop of 192 (191 or 193 when the timing accumulator slips), and rotates the returning bins by the block's fractional delay before they go to the equalizer. The other polarization's sample bus crosses the block in exactly two register stages. It is one flat ASAP7 block, `mukdahan_fdr`, at 1.125 GHz, with LANES = 4, four 1R1W 128x64 ring SRAMs and four 256x32 quarter-wave tables.

![Routed layout, run 11 (release 1.1)](runs/final.png)

*The routed block of run 11 (release 1.1), without fill: ring SRAMs (left pair of columns) and table SRAMs (right pair) flush with the north edge, the placed cells, and the M7 routing.*

## Results

Release 1.1 is run 11, built from commit fb94e19. Run 11 is one `make signoff` from a clean clone of that commit with an empty build folder and an empty home folder: the flow from RTL to GDS, every sign-off check in the func and shift modes at SS, TT and FF, and every own check. It gave **SIGNOFF PASS** (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable) and every own check passed. On the same build, `make views` at commit c3d9a50 (whose flow is that of fb94e19; it changed only the model check's failing case) built and read back every hand-off view, and `signoff run signoff/mukdahan_fdr.toml --release` gave SIGNOFF PASS (28 checks passed, the figure record among them). The figures below are run 11's; runs/signoff.csv holds the figures that sign-off recorded, and runs/run11.rst compares them with run 10.

Release 1.0 (commit b3fc0db, run 10) has the same RTL, constraints and flow settings. Release 1.1 differs in the names of 18 feedthrough buffers, which synthesis now gives the same way in every environment (runs/run11.rst), and therefore in its layout.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 888 ps | +20.0 ps func (TT +156.2, FF +211.6, output checks binding there) | run 11 |
| fabric clock | 2.5 ns | met in the same check (hclk +767.4 ps in the flow's final report) | run 11 |
| scan shift | 10 ns | setup +493.4 ps at SS | run 11 |
| hold, func and shift | met at SS and FF | SS +15.7 ps, TT +12.7 ps, FF +5.6 ps, in both modes | run 11 |
| slew, capacitance and fanout | Liberty and SDC limits at every corner | no violation; worst slew 276 ps against 320 ps | run 11 |
| clock | built tree, clock-pin slew at most 60 ps | mean insertion 323.6 ps at SS (registers 301.9 to 349.0 ps), slew 57.8 ps | run 11, make integration-figures |
| port registers from the mean arrival | within 44.4 ps | 18.3 ps | run 11 |
| cells | about 48,000 (ceiling 96,000) | 33,145 synthesized; 39,288 placed with scan, the clock tree and 4,305 hold buffers | run 11 |
| LANES | 2 to 4 | 4, the maximum | RTL freeze ef4fe11 |
| reader and rotator throughput | at most 64 cycles a block | 64.00 and 64.00 | bench workload, run 11 |
| bin latency | at most 11 cycles | 9 edges, asserted in every run | bench, run 11 |
| crossing bus | exactly 2 cycles | 2, asserted every cycle | bench, run 11 |
| die area | at most 14,342 um2 | 14,341 um2 (141.264 x 101.520 um) | run 11 |
| outline | 1.4:1, long edges north and south | 1.400; core fixed at 139.104 x 99.360 um | run 11, own-outline |
| utilization | 52% at the start | 52.4% at the floorplan, 59.5% routed | run 11 |
| SLVT share | at most 35% of cells | 2.3% | run 11, own-slvt |
| static IR drop | 3% per rail | VDD 1.34%, VSS 1.09%, at 78.3 mW (52.4 mW of it SRAM estimates) | run 11 |
| routing layers | signals M1 to M7, power M8 and M9 | held; 0 router violations | run 11 |
| DRC and LVS | no class beyond a stock block | DRC 0 (23,333 stock markers not judged), LVS pass | run 11 |
| stall setup at SS without exceptions | met | te_smp_ready +263.6 ps, eq_ready +225.8 ps, the stall register to 186 endpoints +119.6 ps | run 11, own-stall |
| random stalls and drift, bit-exact | no lost or repeated bin | the stalls runs pass on the RTL and on the synthesized and final netlists | run 11, bench and gatesim |
| scan | every chain shifts | 8 chains (675, 674, 675, 675, 675, 674, 675 flops on clk, 157 on hclk) | run 11, own-scan-shift |
| scan shift timing with scan_en free | met | hold +11.5 ps at SS, +11.0 ps at TT, +8.3 ps at FF | run 11, own-scan-timing (TT added after the release and run on its build) |
| control outputs after reset | none unknown | none, RTL and final netlist | run 11, own-fourstate |
| coverage and mutants | | lines 99.3%, branches 99.5%; mutants 30 of 30 (one more proved equivalent), control 17 of 20 | run 11 |
| hand-off views | GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC | all built and read back; SS model within 0.1 ps of the block on 20 judged figures | run 11, make views |

The SRAMs have typical-only timing and power views, so every figure on a path or a supply that touches them is an estimate.

## Status

The design is **signed off**: run 11 gave SIGNOFF PASS with every own check passing, and signoff/pending is empty. The closure from run 5 is recorded in runs/run5.rst to runs/run11.rst and in the run table (runs/index.rst).

### Closed
- Specification, interface notes, integration notes and the review table (doc/).
- Reference model, its unit tests and generated vectors at LANES = 4 and 2.
- RTL of every unit, frozen at ef4fe11; lint clean at LANES = 4 and 2.
- Top-level testbench, twelve runs; coverage and mutants in CI. All twelve runs also pass at LANES = 2 (`make bench-lanes2`, commits f6e2799 and later).
- Constraints by mode; the flow from synthesis to GDS with its own clock-branch balancing and a post-route ECO stage; `make signoff` with the own checks.
- Timing closure (runs/run6.rst to runs/run10.rst): hold, slew and the four-state outputs, which missed in run 5, are fixed at their causes; the clock tree is balanced by the flow with 120 ps less insertion; the outline is fixed in the flow.
- Repeatable synthesis (runs/run11.rst): the feedthrough buffers are named after their nets, and `make check-synth-repeat`, in `make test`, compares two syntheses with new home folders.
- Hand-off views of release 1.1, built by `make views` from run 11's routed database in build/mukdahan_fdr/views/: mukdahan_fdr.gds, mukdahan_fdr.lef, mukdahan_fdr_SS.lib, mukdahan_fdr_TT.lib, mukdahan_fdr_FF.lib, mukdahan_fdr.v, mukdahan_fdr_lvs.v, mukdahan_fdr.spef, mukdahan_fdr_func.sdc, mukdahan_fdr_shift.sdc and model_check.rpt. Each was read back by the tool that consumes it (KLayout, OpenROAD, Yosys, OpenSTA).

### Open
- signoff/pending is empty: no sign-off item and no own check is open.
- Three control mutants survive in run 11's sign-off count. The carry of OVERFLOW_BEATS into bit 24 needs 2^24 drops, 16.8 million cycles, beyond the bench's time budget; `make bench-carries` reaches it outside sign-off and fails on a copy of the RTL with that mutation. The table-busy term of te_bin_ready is redundant, because a table command starts only with the core disabled and the delay FIFO empty, and the FIFO stays empty until the command ends. The core's IDLE command copy is equivalent, because the command registers are loaded before the core sees the request and hold until the next one. No test can tell these two apart from the design, and the bench already has the twelve runs that sign-off allows.
- The stall register without its reset (mutant 10) differs from the design only in the cycle after a reset of one cycle, while every valid bit of the datapath and the delay FIFO are already clear, so te_bin_ready and every push are low in both. Sign-off proved it equivalent in runs 9 and 11, while in run 10 its proof stopped at its frame limit and it counted as a survivor.
- The command lane register is caught only by the slow_core run, with the core clock at 4.3 ns, slower than the fabric clock. The specification states no clock ratio; at the stated periods AHB-Lite's wait states and the two-edge copy hide the mutant.
- LANES = 2 is simulated outside sign-off, against the model's LANES = 2 vectors, and the block is not implemented at two lanes.
- The smallest margins of release 1.1 are hold at FF (+5.6 ps, a lane's r4 to r5 registers, just above the ECO's 5 ps margin) and the clock-pin slew at TT (57.8 ps against 60 ps, lane 3's r2 registers). Run 10 had 11.0 ps and 48.3 ps from the same RTL and settings.
- The ring model returns the old word on a same-word read and write; the start condition of 264 samples keeps the two apart, and no run checks ring addresses directly.
- Sustained input must stay at or below 3 x (1 - stall fraction) x (192 - insertions per block) / 192 samples a cycle (interface notes, section Throughput and the ring bound); above it the ring drops beats and counts them.
- The SRAMs have no layout in the platform, so the GDS and its hand-off copy hold them as empty cells and DRC reads them as black boxes.
- The timing models' tables start at 1.44 fF. Below that a reader extrapolates, and at 0 fF the model gives `ahb_hreadyout` 1.5 ps early (run 11's model check).
- The post-route ECO routes with the clock nets' double-spacing rule taken off and put back afterwards; sign-off holds those nets to the LEF's spacing.
- Synthesis depended on the home folder that Yosys ran with, through the order in which it names feedthrough buffers. The names no longer depend on that order, but where the home folder comes in was not found, so another step could still depend on it; `make check-synth-repeat` would show it.
- scan_en is timed in shift at SS, TT and FF; a change of scan_en for capture at the functional period is not timed.

## Size

The plan's 48,000 cells assumed more logic per lane. At LANES = 4, the most that the specification allows, the frozen RTL synthesizes to 33,145 cells, and 39,288 are placed with scan, the clock tree and the hold buffers (run 11). No logic was added to reach a size.

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

```
make test          # the test command (CI): lint, model tests, sign-off lock, design, bench,
                   # coverage and mutants, two syntheses compared, the flow through global
                   # placement, the floorplan check and its failing cases, early sign-off
make signoff       # the flow to GDS, the whole sign-off (--record), and the own checks
make views         # hand-off views from the routed database, each read back once
make integration-figures  # clock, scan_en, grid, pin and chain figures of the integration notes
make dplace        # the flow through detailed placement, in build/mukdahan_fdr
make eco           # the post-route hold and setup ECO on the routed database
make check-synth-repeat  # two syntheses with new home folders must write the same netlist
make picture       # a layout picture of a database (PICTURE_STAGE, PICTURE_LAYERS)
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
| tests/cases/ | generated vectors and floorplan cases that the project writes |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | Yosys and OpenROAD scripts, one a stage, and flow.mk |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface notes, integration notes, review table |
| runs/ | run table, run records and layout pictures |
