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
user's own home folder it came out the same every time, which is why
synthesis in the working checkout looked repeatable; with a new or another
folder, as in the release runs and CI, it changed from run to run. Six
syntheses of commit d3ed5ad with other home folders gave five different
netlists. Where in Yosys the home folder comes in was not found.

Fix
---

The synthesis script now names each feedthrough buffer after the net that it
drives (``rename -wire -suffix _feed``), so the counter's order no longer
reaches the netlist. Seven syntheses with four different environments, four
of them at once, then wrote the same netlist.

``make check-synth-repeat``, now in ``make test``, runs two syntheses side by
side, each with a new home folder, and fails unless the two netlists are the
same text. Without the renaming it failed in four of five tries (a diff of
the buffers' names); with it, it passed in five of five.
