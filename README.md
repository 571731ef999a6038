# Mukdahan-FDR

Mukdahan-FDR is the fractional resampler and timing interpolator of one receive chain of an E-band modem. It stores the front end's samples in a ring of four SRAMs, sends them to the shared transform engine as overlap-save blocks of 256 samples with a hop of 192 (191 or 193 when the timing accumulator slips), and rotates the returning bins by the block's fractional delay before they go to the equalizer. The other polarization's sample bus crosses the block in exactly two register stages. It is one flat ASAP7 block, `mukdahan_fdr`, at 1.125 GHz, with LANES = 4, four 1R1W 128x64 ring SRAMs and four 256x32 quarter-wave tables.

![Detailed placement, trial run](runs/6_dplace.png)

*Detailed placement of the trial run: the ring SRAMs (left pair of columns) and the table SRAMs (right pair), flush with the north edge.*

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow through detailed placement are in place; the clock tree, routing, GDS and the full sign-off run are the next work. Figures below come from commit c91d529 unless a row says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with OCV | 888 ps | WNS -2.9 ps, TNS -4.4 ps at detailed placement, ideal clocks | trial-1, c91d529 |
| fabric clock | 2.5 ns | WNS +878 ps at detailed placement | trial-1, c91d529 |
| cells | about 48,000 (ceiling 96,000) | 32,384 synthesized, 41,350 placed with scan flops | trial-1, c91d529 |
| LANES | planned 4, 2 to 4 | 4 | trial-1, c91d529 |
| reader throughput | at most 64 cycles a block | 64.00 | bench workload, 30ae3a1 |
| rotator throughput | at most 64 cycles a block | 64.00 | bench workload, 30ae3a1 |
| bin latency | at most 11 cycles | 9 edges, asserted in every run | bench, 30ae3a1 |
| crossing bus | exactly 2 cycles | 2, asserted every cycle | bench, 30ae3a1 |
| utilization at the start | 52% | 51.8% (core 138.7 x 99.1 um, 1.4:1) | trial-1, c91d529 |
| SLVT share | at most 35% of cells | 1.9% at detailed placement | trial-1, c91d529 |
| hold at SS and FF, setup uncertainty 27 ps, hold 8 ps | met | not measured: no clock tree yet | |
| static IR drop | 3% per rail | not measured: no routed database yet | |
| stall setup at SS without exceptions | met | 175 ps or more from stall_q, no exception covers it (read from the placed paths) | trial-1, c91d529 |
| random stalls and drift, bit-exact | no lost or repeated bin | passes on RTL (`+test=stalls`, two seeds) | bench, 30ae3a1 |

### Closed
- Specification (doc/spec.rst), interface notes (doc/interface.rst) and the review table (doc/design_review.rst).
- Reference model with 44 unit tests and generated vectors (model/, tests/cases/).
- RTL of every unit at LANES = 4 with both macro kinds; lint clean at LANES = 4 and 2.
- Top-level testbench, ten runs, passing on RTL in about 2.3 s of simulation; mutants within the bars (30 of 30 over all modules, 16 of 20 in control logic).
- Constraints by mode and the flow through detailed placement at 888 ps.

### Open
- Scan chain stitching, clock trees, routing, GDS and the full sign-off run.
- More pipeline margin in the rotator's final add and in the accumulator before the clock tree.
- Four mutants in control logic survive: the command lane registers load only while their source is held stable by AHB wait states, the table-busy term of te_bin_ready is redundant while the delay FIFO is empty, and a post-reset hold of 15 instead of 16 hclk cycles is hidden by the wait for ack. No test has been found that shows them at the ports.
- LANES = 2 is linted and not simulated (the bench cannot override the parameter).
- The ring model returns the old word on a same-word read and write; the start condition keeps the two apart, and no run checks ring addresses directly.

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make, and the installed `signoff` command, which is the project's sign-off: only its SIGNOFF PASS signs the design off. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

```
make test          # the test command: lint, model tests, sign-off lock/design/bench/mutants,
                   # flow through global placement, floorplan check, early sign-off
make dplace        # the flow through detailed placement, in build/mukdahan_fdr
make picture       # runs/6_dplace.png from the placed database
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
