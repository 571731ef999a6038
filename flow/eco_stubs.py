#!/usr/bin/env python3
"""Cuts the stub of each clock pin that the change moves off its net.

The net keeps the rest of its wiring exactly as it was (DR-12).
usage: eco_stubs.py TECH_LEF PATCHED.def MOVED.tsv OUT.def
"""
import sys

import eco_def

tech_lef, source, moved_list, output = sys.argv[1:5]
geometry = eco_def.Geometry(tech_lef, source)
lines, start, end, nets = eco_def.read_nets(source)

moves = []
keep = {}
with open(moved_list) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "keep":
            keep.setdefault(fields[1], []).append(tuple(int(value) for value in fields[3:7]))
        elif fields[0]:
            moves.append((fields[0], fields[2], tuple(int(value) for value in fields[3:7])))

replaced = {}
for net, instance, box in moves:
    text = replaced.get(net, eco_def.net_text(lines, nets[net]))
    rectangles, vias = geometry.shapes(text)
    landings = set()
    for x1, y1, x2, y2 in keep.get(net, []):
        for name, x, y in vias:
            if x1 <= x <= x2 and y1 <= y <= y2 and "M1" in geometry.via_layers[name]:
                landings.add(("M1", x, y))
                landings.add((geometry.other_layer(name, "M1"), x, y))
    replaced[net] = eco_def.remove_stub(text, geometry, box, landings)
    before = sum(1 for _ in geometry.shapes(text)[0]) + len(vias)
    after_rectangles, after_vias = geometry.shapes(replaced[net])
    print(f"eco_stubs: {net}: stub to {instance} cut, {before} shapes before, "
          f"{len(after_rectangles) + len(after_vias)} after")
eco_def.write_spliced(output, lines, start, end, nets, replaced, {})
