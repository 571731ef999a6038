#!/usr/bin/env python3
# MODEL WITH CAPACITANCE ON ITS OUTPUT PINS
# A reader adds an output pin's own capacitance to the load that the tables
# are indexed by, so every clock-to-output figure comes out late.
import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
damaged = pathlib.Path(sys.argv[2])
capacitance = float(sys.argv[3])
pattern = re.compile(r"(direction : output;\s*capacitance : )[-0-9.]+;")
text, outputs = pattern.subn(lambda match: f"{match.group(1)}{capacitance:.4f};", source.read_text())
if outputs == 0:
    sys.exit(f"{source}: no output pin with a capacitance found")
damaged.parent.mkdir(parents=True, exist_ok=True)
damaged.write_text(text)
print(f"{damaged}: {outputs} output pins at {capacitance} fF")
