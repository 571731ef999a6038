"""Second routing session of the metal-only ECO (openroad -python).

The first session (eco_route.py) routes the changed nets among held nets
read as FIXED regular wiring, for the router's first two iterations only:
later iterations rip up nets round each marker without regard to FIXED
wiring, and need access points that the router never made for the pins of
FIXED nets. This session starts from the first one's DEF, in which the
changed nets keep their wiring, holds every other net as special wiring,
which the router never rips up, and lets the router repair what the first
session left. The router keeps the changed nets' wiring in its first three
iterations and reroutes them only round a marker afterwards.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402

import eco_def  # noqa: E402

source = os.environ["ECO_FIRST_DEF"]
first_guides = os.environ["ECO_FIRST_GUIDES"]
output = os.environ["ECO_SCRATCH_DEF"]
threads = int(os.environ["THREADS"])
top_layer = os.environ.get("ECO_TOP_LAYER", "M5")
reports = os.environ["ECO_REPORTS"]

with open(os.environ["ECO_ROUTED_NETS"]) as handle:
    routed = {line.strip() for line in handle if line.strip()}
with open(os.environ["ECO_BRANCHES"]) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 3:
            routed.add(fields[1])

# The first session's DEF; the held nets' shapes come from the patched DEF,
# which the first session read with FIXED wiring.
lines, start, end, spans = eco_def.read_nets(os.environ["ECO_PATCHED_DEF"])
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
for lef in (os.environ["CELL_LEFS"] + " " + os.environ["MACRO_LEFS"]).split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(source)
block = design.getBlock()
db_tech = block.getTech()
design.evalTclString(f"set_thread_count {threads}")

missing = [name for name in routed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco_repair: routed nets not in the first session's DEF: {missing[:5]}")
bare = [name for name in sorted(routed) if block.findNet(name).getWire() is None
        and block.findNet(name).getITermCount() > 1]
if bare:
    sys.exit(f"eco_repair: the first session left nets without wiring: {bare[:10]}")

geometry = eco_def.Geometry(os.environ["TECH_LEF"], os.environ["ECO_PATCHED_DEF"])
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
            sys.exit(f"eco_repair: via {name_of_via} of {name} not found")
        odb.dbSBox_create(special, via, x, y, "NONE")
    net.setSpecial()
    held += 1
    boxes += len(rectangles) + len(vias)
print(f"eco_repair: {held} nets held as special wiring ({boxes} shapes), "
      f"{len(routed)} routed nets keep the first session's wiring")

# The first session's guides of the routed nets.
guides = os.path.join(os.path.dirname(output), "repair.guide")
kept = 0
with open(first_guides) as handle, open(guides, "w") as out:
    name = None
    for line in handle:
        if name is None:
            name = line.strip()
            keep = name in routed
            kept += keep
        if keep:
            out.write(line)
        if line.strip() == ")":
            name = None
missing_guides = len(routed) - kept
if missing_guides:
    sys.exit(f"eco_repair: {missing_guides} routed nets have no guides in {first_guides}")
design.evalTclString(f"read_guides {guides}")
design.evalTclString(f"set_routing_layers -signal M2-{top_layer} -clock M2-{top_layer}")
design.evalTclString(
    f"detailed_route -output_drc {reports}/eco_repair_drc.rpt -droute_end_iter 30 -verbose 1")
odb.write_def(block, output)
unrouted = [name for name in sorted(routed) if block.findNet(name).getWire() is None
            and block.findNet(name).getITermCount() > 1]
print(f"eco_repair: {len(routed) - len(unrouted)} of {len(routed)} nets routed; unrouted: {unrouted[:10]}")
if unrouted:
    sys.exit(1)
