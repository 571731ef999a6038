# Mukdahan-FDR

Mukdahan-FDR is the fractional resampler and timing interpolator of one receive chain of an E-band modem. It stores the front end's samples in a ring of four SRAMs, sends them to the shared transform engine as overlap-save blocks of 256 samples with a hop of 192 (191 or 193 when the timing accumulator slips), and rotates the returning bins by the block's fractional delay before they go to the equalizer. The other polarization's sample bus crosses the block in exactly two register stages. It is one flat ASAP7 block, `mukdahan_fdr`, at 1.125 GHz, with LANES = 4, four 1R1W 128x64 ring SRAMs and four 256x32 quarter-wave tables.

![Routed and filled layout, run 3](runs/run3_final.png)

*Routed and filled layout of run 3: the ring SRAMs (left pair of columns) and the table SRAMs (right pair), flush with the north edge.*

## Status

The design is **not signed off**. Every stage from RTL to GDS exists, and `make signoff` runs the whole sign-off and the project's own checks. Run 5, on the frozen RTL (commit ef4fe11) with the flow of commit f12fd13 less its 15% slew margin at global route (added after the run, not yet run), gave SIGNOFF FAIL with 26 checks passed and two misses, both now in signoff/pending with their figures: hold -13.5 ps at SS (-8.1 ps at FF) on one endpoint, scan_in[6] into chain 6, and the slew of 21 pins of one 65-load net (0.347 ns against 0.32 ns). With those rows a whole run should end SIGNOFF OPEN; that has not been run. Two own checks also miss (signoff/pending): own-scan-timing (hold -4.8 ps at SS) and own-fourstate (scan_out unknown after reset). The first routed run (run 3, before the freeze) is in runs/route_run3.rst.

RTL freeze: commit ef4fe11. The frozen RTL synthesizes to 33,153 cells and 7,087 um2 (4,559 um2 of cells, 2,528 um2 of macros); the core is 139.104 x 99.360 um (1.4:1, 13,821 um2), the die 141.264 x 101.520 um (14,341 um2), 51.6% utilization at the floorplan. The table column, not the 52%, sets the height (specification, section Floorplan).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at SS with OCV | 888 ps | +10.9 ps extracted (func, SS) | run 3, 4550887 RTL |
| hold at SS and FF | met | func: +2.2 ps at FF, +19.9 ps at SS; shift: -60.7 ps at SS on rst_n into its synchronizer (SDC since fixed) | run 3 |
| core clock after the freeze | 888 ps | setup +21.3 ps at SS extracted; hold -13.5 ps at SS, -8.1 ps at FF on scan_in[6] only | run 5 sign-off, ef4fe11 |
| fabric clock | 2.5 ns | +781 ps | run 3 |
| cells | about 48,000 (ceiling 96,000) | 33,153 synthesized; 41,848 placed with scan, tree and hold buffers (run 3) | freeze, ef4fe11 |
| LANES | planned 4, 2 to 4 | 4 | trial-1 |
| reader throughput | at most 64 cycles a block | 64.00 | bench workload, ef4fe11 |
| rotator throughput | at most 64 cycles a block | 64.00 | bench workload, ef4fe11 |
| bin latency | at most 11 cycles | 9 edges, asserted in every run | bench, ef4fe11 |
| crossing bus | exactly 2 cycles | 2, asserted every cycle | bench, ef4fe11 |
| outline | 1.4:1, long edges north and south | 1.400 | run 3, own-outline |
| utilization at the start | 52% | 51.6% at freeze (table column sets the height) | freeze, ef4fe11 |
| SLVT share | at most 35% of cells | 2.2% | run 3 netlist, own-slvt |
| static IR drop | 3% per rail | 1.32% with 76.4 mW | run 5 sign-off |
| signal layers | M1 to M7, power M8 and M9 | held by the flow and by sign-off's routing check | run 3 |
| DRC and LVS | none beyond a stock block | drc pass (23,183 stock markers), lvs pass, 0 router markers | run 5 sign-off |
| stall setup at SS without exceptions | met | +207.6 ps from eq_ready, +269.6 ps from te_smp_ready, +110.3 ps from stall_q; no exception covers them | run 3, own-stall |
| scan shift hold with scan_en free | met | SS +20.7 ps, FF +3.1 ps, no unclocked scan flop | run 3, own-scan-timing |
| random stalls and drift, bit-exact | no lost or repeated bin | passes on RTL (`+test=stalls`, two seeds); on the run 3 netlists through sign-off's gatesim except core_reset (fixed in ef4fe11) | bench, ef4fe11 |

### Closed
- Specification, interface notes and review table (doc/), with the findings of both plan reviews and four later ones.
- Reference model, 44 unit tests and generated vectors.
- RTL of every unit at LANES = 4 with both macro kinds; lint clean at LANES = 4 and 2; frozen at ef4fe11.
- Top-level testbench, ten runs, about 3 s of simulation; coverage above 90% of lines and branches; mutants 28 of 30 and 16 of 20 in control logic.
- Constraints by mode; the flow from synthesis to GDS; `make signoff` with the own checks; CI with coverage.

### Open
- Run 5's two sign-off misses and two own-check misses (signoff/pending); the slew margin added after run 5 has not been run.
- own-fourstate: on the run 3 and run 5 netlists, scan_out is unknown after reset in functional mode, because seven of the eight chains end on a datapath flop without reset.
- Surviving mutants with no test at the ports: the command lane registers (loaded only while AHB wait states hold their source), the table-busy term of te_bin_ready (redundant while the delay FIFO is empty), the core's IDLE command-copy condition, and the counter carries into bits 16 and 24 (no run reaches 65,536 slips or 2^24 drops).
- LANES = 2 is linted and not simulated (the bench cannot override the parameter).
- The ring model returns the old word on a same-word read and write; the start condition of 264 samples keeps the two apart, and no run checks ring addresses directly.
- Sustained input must stay at or below 3 x (1 - stall fraction) x (192 - insertions per block) / 192 samples a cycle (interface notes, section Throughput and the ring bound); above it the ring drops beats and counts them.

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

```
make test          # the test command (CI): lint, model tests, sign-off lock, design, bench,
                   # coverage and mutants, the flow through global placement, the floorplan
                   # check and its failing cases, early sign-off
make signoff       # the flow to GDS, the whole sign-off (--record), and the own checks
make dplace        # the flow through detailed placement, in build/mukdahan_fdr
make picture       # a layout picture of a database (PICTURE_STAGE)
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
| doc/ | specification, interface notes, review table |
| runs/ | run table, run records and layout pictures |
