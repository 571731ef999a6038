#!/usr/bin/env python3
"""Acts on the check's markers that touch a routed net, for the next route.

The router does not apply corner spacing to the held nets' special wiring,
so a new wire can end too near a held one. A held signal net in such a
marker, with no wiring above the change's top layer, is routed again with
the changed nets; a marker against a clock net or a net that keeps its
wiring gets a keep-out. Exit status 0: no marker touches a routed net.
1: the next route has work.
usage: eco_keepout.py DRC.rpt ROUTED.txt BRANCHES.tsv KEEPOUT.tsv PATCHED.def TECH_LEF TOP_LAYER
"""
import re
import sys

import eco_def

report, routed_list, branch_list, keepout, patched, tech_lef, top_layer = sys.argv[1:8]
routed = [line.strip() for line in open(routed_list) if line.strip()]
branches = [line.rstrip("\n").split("\t") for line in open(branch_list) if line.strip()]
kept = {row[0] for row in branches}
touched = set(routed) | kept

text = open(report).read()
markers = re.findall(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)",
                     text)
if "violation type" in text and not markers:
    sys.exit("eco_keepout: cannot read " + report)

geometry = eco_def.Geometry(tech_lef, patched)
lines, start, end, nets = eco_def.read_nets(patched)
top = int(top_layer.lstrip("M"))


def movable(name):
    if name not in nets:
        return False
    statement = eco_def.net_text(lines, nets[name])
    if "+ USE CLOCK" in statement:
        return False
    head, fragments, tail = eco_def.split_statement(statement)
    for fragment in fragments:
        layer, points, vias, patch, taper = eco_def.parse_fragment(fragment)
        layers = [layer] + [part for _, via in vias for part in geometry.via_layers[via]]
        if any(re.fullmatch(r"[MV](\d+)", part) and int(part[1:]) > top - (part[0] == "V") for part in layers):
            return False
    return True


hits = 0
added = []
boxes = []
for kind, sources, x1, y1, x2, y2, layer in markers:
    names = re.findall(r"net:(\S+)", sources)
    if not any(name in touched for name in names):
        continue
    hits += 1
    held = [name for name in names if name not in touched]
    if held and all(movable(name) for name in held):
        added += [name for name in held if name not in added]
    else:
        box = [round(float(value) * 1000) for value in (x1, y1, x2, y2)]
        boxes.append(f"{layer}\t{box[0] - 36}\t{box[1] - 36}\t{box[2] + 36}\t{box[3] + 36}\n")

with open(routed_list, "a") as handle:
    for name in added:
        handle.write(name + "\n")
with open(keepout, "a") as handle:
    handle.writelines(boxes)
print(f"eco_keepout: {len(markers)} markers in the checked area, {hits} on routed nets: "
      f"{len(added)} held nets to route again, {len(boxes)} keep-outs")
for name in added[:20]:
    print(f"eco_keepout:   routed again: {name}")
sys.exit(1 if hits else 0)
