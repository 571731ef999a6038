"""First routing session of the metal-only ECO (openroad -python).

Every net that the change does not connect is held. A net that keeps its
wiring and gains a branch is held as special wiring; every other held net is
read with its wiring marked FIXED, which the router keeps, while every
spacing rule applies between its shapes and the new wires. The changed nets
are routed with M5 as their top layer for the router's first two
iterations; eco_repair.py repairs what they leave. The session writes its
DEF and the global route's guides for that second session.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402

import eco_def  # noqa: E402

source = os.environ["ECO_PATCHED_DEF"]
scratch = os.environ["ECO_SCRATCH_DEF"]
routed_list = os.environ["ECO_ROUTED_NETS"]
threads = int(os.environ["THREADS"])
top_layer = os.environ.get("ECO_TOP_LAYER", "M5")
reports = os.environ["ECO_REPORTS"]

tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in (os.environ["CELL_LEFS"] + " " + os.environ["MACRO_LEFS"]).split():
    tech.readLef(lef)
with open(routed_list) as handle:
    routed = {line.strip() for line in handle if line.strip()}
parents = set()
with open(os.environ["ECO_GROW"]) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0]:
            parents.add(fields[0])

# HELD NETS AS FIXED WIRING
# Every regular net that the change does not connect, and that gains no
# branch, is read with its wiring marked FIXED: the router keeps a net whose
# wiring is FIXED and never rips it up, while its shapes stay those of a
# regular net, so that every spacing rule of the router, corner spacing
# included, applies between them and the new wires.
lines, start, end, spans = eco_def.read_nets(source)
fixed = 0
for name, (first, last) in spans.items():
    if name in routed or name in parents:
        continue
    for index in range(first, last):
        if "+ ROUTED " in lines[index]:
            lines[index] = lines[index].replace("+ ROUTED ", "+ FIXED ", 1)
            fixed += 1
            break
held_source = os.path.join(os.path.dirname(scratch), "held_fixed.def")
with open(held_source, "w") as handle:
    handle.write("\n".join(lines))
print(f"eco_route: {fixed} nets read with FIXED wiring")

design = Design(tech)
design.readDef(held_source)
block = design.getBlock()
db_tech = block.getTech()
design.evalTclString(f"set_thread_count {threads}")

missing = [name for name in routed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_route: nets to route not in the design: {missing[:5]}")

# BRANCHES
# A net that keeps its wiring and gains pins gets them on a net of its own
# for the route, together with its nearest pin, and the splice adds that
# wiring to the net's own (DR-11, DR-12).
branches = {}
with open(os.environ["ECO_GROW"]) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0]:
            branches.setdefault(fields[0], []).append((fields[1], fields[2]))
with open(os.environ["ECO_BRANCHES"], "w") as handle:
    for number, (name, joined) in enumerate(sorted(branches.items())):
        net = block.findNet(name)
        pins = [block.findInst(instance).findITerm(pin) for instance, pin in joined]
        points = [pin.getAvgXY()[1:] for pin in pins]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        others = [pin for pin in net.getITerms() if pin not in pins]
        anchor = min(others, key=lambda pin: abs(pin.getAvgXY()[1] - x) + abs(pin.getAvgXY()[2] - y))
        branch = odb.dbNet_create(block, "eco_branch_%d" % number)
        branch.setSigType(net.getSigType())
        for pin in pins + [anchor]:
            pin.disconnect()
            pin.connect(branch)
        routed.add(branch.getName())
        anchor_name = anchor.getInst().getName() + "/" + anchor.getMTerm().getName()
        handle.write(f"{name}\t{branch.getName()}\t{anchor_name}\n")
        print(f"eco_route: {name} keeps its wiring and gains {' '.join(i + '/' + p for i, p in joined)}, "
              f"branch from {anchor_name}")

# HELD NETS
# A net that gains a branch is held as special wiring instead, since its
# branch is routed on a net of its own that takes one of its pins.
geometry = eco_def.Geometry(os.environ["TECH_LEF"], source)
lines, start, end, spans = eco_def.read_nets(source)
held = 0
boxes = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in routed or name not in parents:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    rectangles, vias = geometry.shapes(eco_def.net_text(lines, spans[name]))
    odb.dbWire_destroy(wire)
    special = odb.dbSWire_create(net, "ROUTED")
    for layer, x1, y1, x2, y2 in rectangles:
        odb.dbSBox_create(special, db_tech.findLayer(layer), x1, y1, x2, y2, "NONE")
    for name_of_via, x, y in vias:
        via = db_tech.findVia(name_of_via) or block.findVia(name_of_via)
        if via is None:
            sys.exit(f"eco_route: via {name_of_via} of {name} not found")
        odb.dbSBox_create(special, via, x, y, "NONE")
    net.setSpecial()
    held += 1
    boxes += len(rectangles) + len(vias)
print(f"eco_route: {held} nets held as special wiring ({boxes} shapes), {len(routed)} nets to route")

# Changed nets lose their old wiring.
for name in sorted(routed):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# KEEP-OUTS
# Where the full check found a marker on a routed net, the next route keeps
# out of it (make eco1 repeats the route until no marker is left).
keepouts = 0
if os.path.exists(os.environ.get("ECO_KEEPOUT", "")):
    with open(os.environ["ECO_KEEPOUT"]) as handle:
        for line in handle:
            layer, x1, y1, x2, y2 = line.split()
            odb.dbObstruction_create(block, db_tech.findLayer(layer), int(x1), int(y1), int(x2), int(y2))
            keepouts += 1
print(f"eco_route: {keepouts} keep-outs from earlier checks")

# ROUTE
design.evalTclString(f"set_routing_layers -signal M2-{top_layer} -clock M2-{top_layer}")
design.evalTclString("global_route -verbose")
# The second session routes with these guides.
design.evalTclString(f"write_guides {os.path.splitext(scratch)[0]}.guide")
# Two iterations only (0 and 1): the router's later ones rip up nets round
# a marker, FIXED or not, and stop on the pins of FIXED nets, for which it
# made no access points. eco_repair.py repairs what is left.
design.evalTclString(
    f"detailed_route -output_drc {reports}/eco_route_drc.rpt -droute_end_iter 1 -verbose 1")
design.evalTclString(f"check_antennas -report_file {reports}/eco_route_antennas.rpt")
odb.write_def(block, scratch)
unrouted = [name for name in sorted(routed) if block.findNet(name).getWire() is None
            and block.findNet(name).getITermCount() > 1]
print(f"eco_route: {len(routed) - len(unrouted)} of {len(routed)} nets routed; unrouted: {unrouted[:10]}")
if unrouted:
    sys.exit(1)
