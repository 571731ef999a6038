#!/usr/bin/env python3
# LINK STAGE WITHOUT THE RESET OF ITS LAST FLAG
# out_last loads only with a beat, so without its reset te_smp_last and
# eq_last stay unknown from power-up until the first block.
import pathlib
import sys

source = pathlib.Path(sys.argv[1])
damaged = pathlib.Path(sys.argv[2])
lines = source.read_text().splitlines(keepends=True)
matches = [index for index, line in enumerate(lines) if line.strip() == "out_last <= 1'b0;"]
if len(matches) != 1:
    sys.exit(f"{source}: {len(matches)} resets of out_last found, one expected")
del lines[matches[0]]
damaged.parent.mkdir(parents=True, exist_ok=True)
damaged.write_text("".join(lines))
print(f"{damaged}: out_last has no reset")
