#!/usr/bin/env python3
"""Turns the check's markers on routed nets into keep-outs for the next route.

Exit status 0: no marker touches a routed net. 1: keep-outs were added.
usage: eco_keepout.py DRC.rpt ROUTED.txt BRANCHES.tsv KEEPOUT.tsv
"""
import re
import sys

report, routed_list, branch_list, keepout = sys.argv[1:5]
routed = {line.strip() for line in open(routed_list) if line.strip()}
routed |= {line.split("\t")[1] for line in open(branch_list) if line.strip()}
branch_of = {line.split("\t")[1]: line.split("\t")[0] for line in open(branch_list) if line.strip()}
routed |= set(branch_of.values())

text = open(report).read()
markers = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)",
                     text)
if "violation type" in text and not markers:
    sys.exit("eco_keepout: cannot read " + report)
hits = []
for kind, sources, x1, y1, x2, y2, layer in markers:
    nets = re.findall(r"net:(\S+)", sources)
    if any(net in routed for net in nets):
        hits.append((kind, nets, layer, [round(float(value) * 1000) for value in (x1, y1, x2, y2)]))

# A keep-out covers the marker and 36 nm round it, one track of M2 and M3.
with open(keepout, "a") as handle:
    for kind, nets, layer, (x1, y1, x2, y2) in hits:
        handle.write(f"{layer}\t{x1 - 36}\t{y1 - 36}\t{x2 + 36}\t{y2 + 36}\n")
print(f"eco_keepout: {len(markers)} markers in the checked area, {len(hits)} on routed nets")
for kind, nets, layer, box in hits[:10]:
    print(f"eco_keepout:   {kind} on {layer}: {' '.join(nets)}")
sys.exit(1 if hits else 0)
