#!/usr/bin/env python3
"""Keep-outs for the next route from the check's markers on routed nets.

Every marker of the check that touches a net that the change routed, or a
net that gains a branch, gets a keep-out on its layer, 36 nm round its box,
which the next round's route keeps out of. Nets that the change does not
connect are never routed again. Exit status 0: no marker touches a routed
net. 1: the next route has work. 2: the report could not be read.
usage: eco_keepout.py DRC.rpt ROUTED.txt BRANCHES.tsv KEEPOUT.tsv
"""
import re
import sys

report, routed_list, branch_list, keepout = sys.argv[1:5]
routed = [line.strip() for line in open(routed_list) if line.strip()]
branches = [line.rstrip("\n").split("\t") for line in open(branch_list) if line.strip()]
touched = set(routed) | {row[0] for row in branches} | {row[1] for row in branches if len(row) > 1}

try:
    text = open(report).read()
except OSError as error:
    print(f"eco_keepout: FAIL, no report to read: {error}")
    sys.exit(2)
markers = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)",
                     text)
if len(markers) != text.count("violation type"):
    print(f"eco_keepout: FAIL, cannot read {text.count('violation type') - len(markers)} markers of {report}")
    sys.exit(2)

hits = []
for kind, sources, x1, y1, x2, y2, layer in markers:
    names = re.findall(r"net:(\S+)", sources)
    if not any(name in touched for name in names):
        continue
    box = [round(float(value) * 1000) for value in (x1, y1, x2, y2)]
    hits.append(f"{layer}\t{box[0] - 36}\t{box[1] - 36}\t{box[2] + 36}\t{box[3] + 36}\n")
    print(f"eco_keepout:   {kind} on {layer} at {x1} {y1}: {' '.join(names)}")

with open(keepout, "a") as handle:
    handle.writelines(hits)
print(f"eco_keepout: {len(markers)} markers in the checked area, {len(hits)} on routed nets, "
      f"{len(hits)} keep-outs added")
sys.exit(1 if hits else 0)
