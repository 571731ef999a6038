"""Scratch routing session of the metal-only ECO (openroad -python).

Every net that the change does not connect is held: its wiring becomes
special wiring, which the router neither moves nor rips up. The changed nets
are then routed with M5 as their top layer, and the session's DEF is only a
source of their wiring for the splice.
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
design = Design(tech)
design.readDef(source)
block = design.getBlock()
db_tech = block.getTech()
design.evalTclString(f"set_thread_count {threads}")

with open(routed_list) as handle:
    routed = {line.strip() for line in handle if line.strip()}
missing = [name for name in routed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_route: nets to route not in the design: {missing[:5]}")

# CLOCK BRANCHES
# A clock net that gains a flop keeps its wiring. The new clock pins and the
# nearest register's clock pin go on a net of their own for the route, and
# its wiring is added to the clock net's in the splice (DR-12).
branches = {}
with open(os.environ["ECO_MOVED"]) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] and fields[0] != "keep":
            branches.setdefault(fields[1], []).append(fields[2])
with open(os.environ["ECO_BRANCHES"], "w") as handle:
    for clock_name, instances in sorted(branches.items()):
        clock = block.findNet(clock_name)
        pins = [block.findInst(instance).findITerm("CLK") for instance in instances]
        points = [pin.getAvgXY()[1:] for pin in pins]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        sinks = [pin for pin in clock.getITerms()
                 if pin.isInputSignal() and pin.getInst().getName() not in instances]
        sink = min(sinks, key=lambda pin: abs(pin.getAvgXY()[1] - x) + abs(pin.getAvgXY()[2] - y))
        branch = odb.dbNet_create(block, "eco_branch_" + clock_name.replace("\\", "").replace("[", "_").replace("]", "_"))
        branch.setSigType("CLOCK")
        for pin in pins + [sink]:
            pin.disconnect()
            pin.connect(branch)
        routed.discard(clock_name)
        routed.add(branch.getName())
        handle.write(f"{clock_name}\t{branch.getName()}\t{sink.getInst().getName()}\n")
        print(f"eco_route: {clock_name} gains {' '.join(instances)}, branch from {sink.getInst().getName()}")

# HELD NETS
geometry = eco_def.Geometry(os.environ["TECH_LEF"], source)
lines, start, end, spans = eco_def.read_nets(source)
held = 0
boxes = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in routed:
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

# ROUTE
design.evalTclString(f"set_routing_layers -signal M2-{top_layer} -clock M2-{top_layer}")
design.evalTclString("global_route -verbose")
design.evalTclString(
    f"detailed_route "
    f"-output_drc {reports}/eco_route_drc.rpt -droute_end_iter 30 -verbose 1")
design.evalTclString(f"check_antennas -report_file {reports}/eco_route_antennas.rpt")
odb.write_def(block, scratch)
unrouted = [name for name in sorted(routed) if block.findNet(name).getWire() is None
            and block.findNet(name).getITermCount() > 1]
print(f"eco_route: {len(routed) - len(unrouted)} of {len(routed)} nets routed; unrouted: {unrouted[:10]}")
if unrouted:
    sys.exit(1)
