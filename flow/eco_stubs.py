#!/usr/bin/env python3
"""Decides which changed nets keep their wiring, and cuts their stubs.

A clock net, and a net whose wiring reaches above the change's top layer,
keeps its wiring: it loses only the stub to each pin that leaves it, and
gains only a branch to each pin that joins it (DR-11, DR-12). Every other
changed net is routed again.
usage: eco_stubs.py TECH_LEF TOP_LAYER PATCHED.def MOVED.tsv CHANGED.txt OUT.def ROUTED.txt GROW.tsv
"""
import re
import sys

import eco_def

tech_lef, top_layer, source, moved_list, changed_list, output, routed_list, grow_list = sys.argv[1:9]
geometry = eco_def.Geometry(tech_lef, source)
lines, start, end, nets = eco_def.read_nets(source)
top = int(top_layer.lstrip("M"))

moves = []
pins = {}
with open(moved_list) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        box = tuple(int(value) for value in fields[-4:])
        if fields[0] == "move":
            moves.append((fields[1], fields[2], fields[3], fields[4], box))
        elif fields[0] == "keep":
            pins.setdefault(fields[1], []).append(box)
changed = [line.strip() for line in open(changed_list) if line.strip()]


def above_top(text):
    head, fragments, tail = eco_def.split_statement(text)
    for fragment in fragments:
        layer, points, vias, patch, taper = eco_def.parse_fragment(fragment)
        layers = [layer] + [name for _, via in vias for name in geometry.via_layers[via]]
        if any(re.fullmatch(r"[MV](\d+)", name) and int(name[1:]) > top - (name[0] == "V") for name in layers):
            return True
    return False


kept = set()
for name in changed:
    if name not in nets:
        continue
    text = eco_def.net_text(lines, nets[name])
    if "+ USE CLOCK" in text or above_top(text):
        kept.add(name)

replaced = {}
grow = []
for old, new, instance, pin, box in moves:
    if old in kept:
        text = replaced.get(old, eco_def.net_text(lines, nets[old]))
        rectangles, vias = geometry.shapes(text)
        landings = set()
        for x1, y1, x2, y2 in pins.get(old, []):
            for via, x, y in vias:
                if x1 <= x <= x2 and y1 <= y <= y2 and "M1" in geometry.via_layers[via]:
                    landings.add(("M1", x, y))
                    landings.add((geometry.other_layer(via, "M1"), x, y))
        replaced[old] = eco_def.remove_stub(text, geometry, box, landings)
        print(f"eco_stubs: {old} keeps its wiring, less the stub to {instance}/{pin}")
    if new in kept:
        grow.append((new, instance, pin))
        print(f"eco_stubs: {new} keeps its wiring, and gains a branch to {instance}/{pin}")

eco_def.write_spliced(output, lines, start, end, nets, replaced, {})
with open(routed_list, "w") as handle:
    for name in sorted(set(changed) - kept):
        handle.write(name + "\n")
with open(grow_list, "w") as handle:
    for row in grow:
        handle.write("\t".join(row) + "\n")
print(f"eco_stubs: {len(kept)} changed nets keep their wiring, {len(set(changed) - kept)} are routed again")
