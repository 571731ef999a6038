Repeatable synthesis (run 11)
=============================

Runs 7 to 10 synthesized the frozen RTL to netlists that differed in a few
lines between clean clones, and placement, which follows the netlist's cell
names and order, then differed too: setup on the multiplier paths moved by up
to 25 ps between builds. Run 11 removes that cause and repeats the release
run on the new netlist.

Cause
-----

The differing lines were all feedthrough buffers. Yosys's ``insbuf`` adds one
buffer for each wire that is driven straight from another wire (18 in this
design: the eight ``scan_out`` ties and ten kept prefix-adder nets of the
timing accumulator), and gives each a name from a counter. The order in which
it walks these wires differed from run to run; everything before it in the
synthesis log was identical. The buffers' connections were the same in every
netlist, only their names changed places.

The order depended on the home folder that the synthesis ran with. With the
user's own home folder it came out the same in every one of more than ten
syntheses, which is why synthesis in the working checkout looked repeatable.
With a home folder under /tmp or /var/cache, as in the release runs and CI,
it changed from run to run: 13 syntheses of commit d3ed5ad gave eight
different netlists, one of them the usual one. Home folders inside the build
folder gave the usual netlist each time. Where the home folder comes in was
not found.

Fix
---

The synthesis script now names each feedthrough buffer after the net that it
drives (``rename -wire -suffix _feed``), so the counter's order no longer
reaches the netlist. Seven syntheses with four different environments, four
of them at once, then wrote the same netlist.

``make check-synth-repeat``, now in ``make test``, runs two syntheses side by
side, each with a new home folder, and fails unless the two netlists are the
same text. Without the renaming it failed in five of seven tries (a diff of
the buffers' names); with it, it passed in five of five.

Release run
-----------

Run 11 is one ``make signoff`` from a clean clone of commit fb94e19 with an
empty build folder and an empty home folder, 8 threads, followed in the same
folder by ``make views``, ``make picture``, ``make integration-figures`` and
``signoff run signoff/mukdahan_fdr.toml --release``. It is release 1.1. The
RTL, constraints and flow settings are those of run 10, and only the names of
the 18 feedthrough buffers differ in the synthesized netlist, so placement
started from another order.

.. code-block:: text

   place:  WNS 55.1 ps    (run 10: 37.7 ps)
   cts:    WNS 3.8 ps     (run 10: 10.0 ps)
   groute: WNS -1.7 ps, fast hold -3.1 ps    (run 10: -1.5 ps)
   eco:    WNS 20.0 ps, worst hold 5.6 ps, 4,305 hold buffers (run 10: 21.7 ps, 11.0 ps, 3,902)
   SIGNOFF PASS mukdahan_fdr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Run 10 and run 11 at sign-off
   :header-rows: 1

   * - figure
     - run 10
     - run 11
   * - setup, func, SS / TT / FF (ps)
     - 22.0 / 167.1 / 220.5
     - 20.0 / 156.2 / 211.6
   * - hold, SS / TT / FF (ps)
     - 32.1 / 19.7 / 11.0
     - 15.7 / 12.7 / 5.6
   * - setup, shift, SS (ps)
     - 503.1
     - 493.4
   * - clock-pin slew at TT (ps)
     - 48.3
     - 57.8
   * - mean clk insertion, SS (ps)
     - 312.3
     - 323.6
   * - port-register skew, clk, SS (ps)
     - 17.3
     - 18.3
   * - IR drop VDD / VSS
     - 1.32% / 1.17%
     - 1.34% / 1.09%
   * - power at TT (mW)
     - 78.4
     - 78.3
   * - cells placed (sign-off) / hold buffers
     - 38,884 / 3,902
     - 39,288 / 4,305
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 30 of 30 / 17 of 20

The TT and FF setup figures include the output checks, which bind there.

Hold now ends closer to the repair margins. The slow corner's worst is the
scan_in[6] input into the first SI of chain 6 (+15.7 ps), and the fast
corner's is a lane's r4 to r5 register pair (+5.6 ps), just above the ECO's
5 ps margin. The clock-pin slew at TT reached 57.8 ps on lane 3's r2 registers
against the limit of 60 ps. No figure was tuned for run 11, and both are
recorded here as the smallest margins of the release.

Mutant 10 (the stall register without its reset) was proved equivalent in
this run, as in run 9, so 30 of 30 are caught.

Views and the model check
-------------------------

The first ``make views`` on run 11's build stopped at the model check's
failing case. That case ran the check on the timing model as
``write_timing_model`` writes it, with the output pins' own capacitance
counted twice (runs/run10.rst), and required a rejection. In run 11 that
model read ``ahb_hreadyout`` at most 1.6 ps late, within the check's 2 ps, so
the check passed it and the case failed. The fault is real but too small in
this layout to make a test, so the case now gives every output pin of the
written SS model 5 fF of its own (tests/cases/views_output_capacitance.py).
At commit c3d9a50 the check rejected that model with 12 misses, passed the
written model on all 20 judged figures within 0.1 ps, and every view was read
back.

Notes
-----

- ``make integration-figures`` ran on run 11's build and found all 57
  figures. The layout, pin and chain figures are those of run 10.
- ``signoff run signoff/mukdahan_fdr.toml --release`` on the same build gave
  SIGNOFF PASS, 28 passed, the figure record against runs/signoff.csv among
  them.
- The testbench's twelve runs were made to pass at LANES = 2 after the
  release commit (f6e2799). At LANES = 4 its logs were compared with those of
  the earlier testbench for all twelve runs, and only the line number in
  Verilator's ``$finish`` message differed.
- The model now writes its full-rate case at LANES = 2 too
  (``lanes2_fullrate_*``), and the overflow run compares the block start
  edges against it at both lane counts. It passes at both, and fails at
  LANES = 2 when one start edge in a copy of the file is moved by one.
- Shift timing with ``scan_en`` free was added at TT after the release
  commit, both in the own check (``own-scan-timing-tt``) and in
  ``make integration-figures``, and run on run 11's build: hold +11.0 ps at
  the SI pins, +70.4 ps at the SE pins. The own check failed as it should when
  given the SS libraries for TT.
