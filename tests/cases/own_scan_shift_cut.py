#!/usr/bin/env python3
# ONE SCAN INPUT OF CHAIN 3 TIED LOW
# The flop halfway along the chain loses its SI connection, so the chain is
# cut in two. The chain's flops come from the tracer's listing.
import pathlib
import re
import sys

source = pathlib.Path(sys.argv[1])
members = pathlib.Path(sys.argv[2])
damaged = pathlib.Path(sys.argv[3])
chain = [line.split(maxsplit=2)[2] for line in members.read_text().splitlines() if line.split()[0] == "3"]
if len(chain) < 2:
    sys.exit(f"{members}: chain 3 has {len(chain)} flops")
flop = chain[len(chain) // 2]

text = source.read_text()
instance = list(re.finditer(r"SDF\w+\s+\\?" + re.escape(flop) + r"\s+\(", text))
if len(instance) != 1:
    sys.exit(f"{source}: {len(instance)} instances named {flop}")
start = instance[0].end()
end = text.index(");", start)
body, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{source}: {flop} has {count} SI connections")
damaged.parent.mkdir(parents=True, exist_ok=True)
damaged.write_text(text[:start] + body + text[end:])
print(f"{damaged}: SI of {flop}, flop {len(chain) // 2} of {len(chain)} in chain 3, tied low")
