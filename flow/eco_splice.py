#!/usr/bin/env python3
"""Splices the scratch route's wiring into the patched DEF.

Changed nets take their statement from the scratch DEF. A clock net that
gained pins keeps its own statement, with its branch's wiring added.
usage: eco_splice.py PATCHED.def SCRATCH.def ROUTED.txt BRANCHES.tsv OUT.def
"""
import sys

import eco_def

patched, scratch, routed_list, branch_list, output = sys.argv[1:6]
lines, start, end, nets = eco_def.read_nets(patched)
scratch_lines, scratch_start, scratch_end, scratch_nets = eco_def.read_nets(scratch)

routed = [line.strip() for line in open(routed_list) if line.strip()]
branches = [line.rstrip("\n").split("\t") for line in open(branch_list) if line.strip()]
branch_of = {clock: branch for clock, branch, sink in branches}

replaced = {}
added = {}
for name in routed:
    if name in branch_of:
        continue
    text = eco_def.net_text(scratch_lines, scratch_nets[name])
    if name in nets:
        replaced[name] = text
    else:
        added[name] = text

for clock, branch, sink in branches:
    head, fragments, tail = eco_def.split_statement(eco_def.net_text(lines, nets[clock]))
    branch_head, branch_fragments, branch_tail = eco_def.split_statement(
        eco_def.net_text(scratch_lines, scratch_nets[branch]))
    if not branch_fragments or not fragments:
        sys.exit(f"eco_splice: {clock} or its branch {branch} has no wiring")
    routing = "\n      NEW ".join(" ".join(fragment) for fragment in fragments + branch_fragments)
    replaced[clock] = f"    {' '.join(head)}\n      + ROUTED {routing}" + (" " + " ".join(tail) if tail else " ;")
    print(f"eco_splice: {clock} keeps {len(fragments)} pieces of wiring and gains {len(branch_fragments)} "
          f"from {sink}")

eco_def.write_spliced(output, lines, start, end, nets, replaced, added)
print(f"eco_splice: {len(replaced)} nets rewired, {len(added)} added")
