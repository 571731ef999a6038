# Mukdahan-FDR

Mukdahan-FDR is the fractional resampler and timing interpolator of one receive chain of an E-band modem. It stores the front end's samples in a ring of four SRAMs, sends them to the shared transform engine as overlap-save blocks of 256 samples with a hop of 192 (191 or 193 when the timing accumulator slips), and rotates the returning bins by the block's fractional delay before they go to the equalizer. The other polarization's sample bus crosses the block in exactly two register stages. It is one flat ASAP7 block, `mukdahan_fdr`, at 1.125 GHz, with LANES = 4, four 1R1W 128x64 ring SRAMs and four 256x32 quarter-wave tables.

![Routed layout, run 9 (release 1.0)](runs/final.png)

*The routed block of run 9 (release 1.0), without fill: ring SRAMs (left pair of columns) and table SRAMs (right pair) flush with the north edge, the placed cells, and the M7 routing.*

## Results

Release 1.0 is commit db4278e. Run 9 is one `make signoff` from a clean clone of that commit with an empty build folder: the flow from RTL to GDS, every sign-off check in the func and shift modes at SS, TT and FF, and every own check. It gave **SIGNOFF PASS** (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and record not applicable) and every own check passed. `signoff run signoff/mukdahan_fdr.toml --release` was then run on the same build and gave SIGNOFF PASS (28 checks passed, the figure record among them). `make views` on that build did not complete (see Open). The figures below are run 9's; runs/signoff.csv holds the figures that sign-off recorded.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 888 ps | +15.5 ps func (TT +158.4, FF +215.5) | run 9 |
| fabric clock | 2.5 ns | met in the same check (hclk +788.9 ps in the flow's final report) | run 9 |
| scan shift | 10 ns | setup +513.3 ps at SS | run 9 |
| hold, func and shift | met at SS and FF | SS +32.0 ps, TT +18.1 ps, FF +10.0 ps, in both modes | run 9 |
| slew, capacitance and fanout | Liberty and SDC limits at every corner | no violation | run 9 |
| clock | built tree, clock-pin slew at most 60 ps | mean insertion 305 ps at SS, skew 41.6 ps, slew 49.8 ps | run 9 |
| port registers from the mean arrival | within 44.4 ps | 17.8 ps | run 9 |
| cells | about 48,000 (ceiling 96,000) | 33,145 synthesized; 38,897 placed with scan, the clock tree and 3,950 hold buffers | run 9 |
| LANES | 2 to 4 | 4, the maximum | RTL freeze ef4fe11 |
| reader and rotator throughput | at most 64 cycles a block | 64.00 and 64.00 | bench workload, run 9 |
| bin latency | at most 11 cycles | 9 edges, asserted in every run | bench, run 9 |
| crossing bus | exactly 2 cycles | 2, asserted every cycle | bench, run 9 |
| die area | at most 14,342 um2 | 14,341 um2 (141.264 x 101.520 um) | run 9 |
| outline | 1.4:1, long edges north and south | 1.400; core fixed at 139.104 x 99.360 um | run 9, own-outline |
| utilization | 52% at the start | 52.4% at the floorplan, 59.3% routed | run 9 |
| SLVT share | at most 35% of cells | 2.4% | run 9, own-slvt |
| static IR drop | 3% per rail | VDD 1.32%, VSS 1.06%, at 78.2 mW (52.4 mW of it SRAM estimates) | run 9 |
| routing layers | signals M1 to M7, power M8 and M9 | held; 0 router violations | run 9 |
| DRC and LVS | no class beyond a stock block | DRC 0 (23,565 stock markers not judged), LVS pass | run 9 |
| stall setup at SS without exceptions | met | te_smp_ready +260.1 ps, eq_ready +237.2 ps, the stall register to 186 endpoints +74.4 ps | run 9, own-stall |
| random stalls and drift, bit-exact | no lost or repeated bin | the stalls runs pass on the RTL and on the synthesized and final netlists | run 9, bench and gatesim |
| scan | every chain shifts | 8 chains (675, 674, 675, 675, 675, 674, 675 flops on clk, 157 on hclk) | run 9, own-scan-shift |
| scan shift timing with scan_en free | met | hold +32.0 ps at SS, +10.0 ps at FF | run 9, own-scan-timing |
| control outputs after reset | none unknown | none, RTL and final netlist | run 9, own-fourstate |
| coverage and mutants | | lines 99.3%, branches 99.5%; mutants 30 of 30, control 17 of 20 | run 9 |

The SRAMs have typical-only timing and power views, so every figure on a path or a supply that touches them is an estimate.

## Status

The design is **signed off**: run 9 gave SIGNOFF PASS with every own check passing, and signoff/pending is empty. The closure from run 5 is recorded in runs/run5.rst to runs/run8.rst and in the run table (runs/index.rst).

### Closed
- Specification, interface notes, integration notes and the review table (doc/).
- Reference model, its unit tests and generated vectors at LANES = 4 and 2.
- RTL of every unit, frozen at ef4fe11; lint clean at LANES = 4 and 2.
- Top-level testbench, twelve runs; coverage and mutants in CI.
- Constraints by mode; the flow from synthesis to GDS with its own clock-branch balancing and a post-route hold ECO stage; `make signoff` with the own checks; `make views`.
- Timing closure (runs/run6.rst to runs/run8.rst and run 9): hold, slew and the four-state outputs, which missed in run 5, are fixed at their causes; the clock tree is balanced by the flow with 120 ps less insertion; the outline is fixed in the flow.

### Open
- signoff/pending is empty: no sign-off item and no own check is open.
- Hand-off views of release 1.0 are not built. On run 9's build, `make views` wrote the func SDC and the SS Liberty model and then failed its own model check: the model's clock-to-output of `ahb_hreadyout` at 10 fF is 2.2 ps above the routed design's (387.4 against 385.2 ps, rise), against the check's 2 ps; the other 15 figures agree within 1.7 ps. A second `make -k views` on the same folder redid the flow's stages from the floorplan and was stopped; the stage stamps had changed after the sign-off runs, and we have not found what changed them. `make views` passed on run 5's database (all views read back, 16 figures within 2 ps).
- Three mutants survive in the sign-off count. The carry of OVERFLOW_BEATS into bit 24 needs 2^24 drops, 16.8 million cycles, beyond the bench's time budget; `make bench-carries` reaches it outside sign-off and fails on a copy of the RTL with that mutation. The table-busy term of te_bin_ready is redundant, because a table command starts only with the core disabled and the delay FIFO empty, and the FIFO stays empty until the command ends. The core's IDLE command copy is equivalent, because the command registers are loaded before the core sees the request and hold until the next one.
- The command lane register is caught only by the slow_core run, with the core clock at 4.3 ns, slower than the fabric clock. The specification states no clock ratio; at the stated periods AHB-Lite's wait states and the two-edge copy hide the mutant.
- LANES = 2 is simulated outside sign-off (`make bench-lanes2`): workload, two stall runs and the model's LANES = 2 vectors pass at 128 cycles a block. The reset, table-load, overflow, AHB and stall-drop runs are not run at two lanes.
- The ring model returns the old word on a same-word read and write; the start condition of 264 samples keeps the two apart, and no run checks ring addresses directly.
- Sustained input must stay at or below 3 x (1 - stall fraction) x (192 - insertions per block) / 192 samples a cycle (interface notes, section Throughput and the ring bound); above it the ring drops beats and counts them.
- The SRAMs have no layout in the platform, so the GDS holds them as empty cells and DRC reads them as black boxes.
- The post-route ECO routes with the clock nets' double-spacing rule taken off and put back afterwards; sign-off holds those nets to the LEF's spacing.
- Stamps hold the paths of their inputs, so a second build folder redoes every stage.
- Synthesis is not repeatable between clean clones: a few feedthrough nets take other names, placement then varies, and setup on the multiplier paths moved by about 25 ps between builds (runs 7 and 8). The ECO stage mends a small setup miss after routing.

## Size

The plan's 48,000 cells assumed more logic per lane. At LANES = 4, the most that the specification allows, the frozen RTL synthesizes to 33,145 cells, and 38,897 are placed with scan, the clock tree and the hold buffers (run 9). No logic was added to reach a size.

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

```
make test          # the test command (CI): lint, model tests, sign-off lock, design, bench,
                   # coverage and mutants, the flow through global placement, the floorplan
                   # check and its failing cases, early sign-off
make signoff       # the flow to GDS, the whole sign-off (--record), and the own checks
make views         # hand-off views from the routed database, each read back once
make dplace        # the flow through detailed placement, in build/mukdahan_fdr
make eco           # the post-route hold ECO on the routed database
make picture       # a layout picture of a database (PICTURE_STAGE, PICTURE_LAYERS)
make bench-lanes2  # the testbench at LANES = 2 against the model
make bench-carries # the OVERFLOW_BEATS carry run, about 21 million cycles
tb/run_bench.sh    # the top-level testbench alone, with Verilator
```

`build/` holds every result and is rebuilt from committed files; a stage is redone when the content of its inputs changes.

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
