#!/usr/bin/env python3
"""Writes eco/mapping.tsv and eco/loads.tsv for the release 1.4 change.

Reads the instance dump of release 1.3's database (eco/dump_base.tcl) and
places each new gate on the nearest free spare that can build it.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("dump")
parser.add_argument("mapping")
parser.add_argument("loads")
args = parser.parse_args()

# BASE DATABASE
cells = {}
for line in open(args.dump):
    fields = line.rstrip("\n").split("\t")
    name = fields[0].replace("\\[", "[").replace("\\]", "]")
    pins = dict(pin.split("=", 1) for pin in fields[3].split()) if len(fields) > 3 and fields[3] else {}
    x, y = map(float, fields[2].split())
    cells[name] = (fields[1], x, y, pins)

outputs = {"Y", "QN", "H", "L"}
driver = {}
for name, (master, x, y, pins) in cells.items():
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = name


def qn(name):
    return cells[name][3]["QN"]


def where(net):
    master, x, y, pins = cells[driver[net]]
    return x, y


# THE CHANGE
# Each gate: name, function, inputs, output net. Inputs are existing nets or
# outputs of other gates. Flip-flops store their D value and drive QN only.
# The order is the order of placement: flops first, then the gates on the
# increment's path, whose delay adds to the counters' own.
flops = []
gates = []
loads = []
increments = ["slip_inserted$_SDFF_PN0_", "slip_deleted$_SDFF_PN0_",
              "overflow_pulse$_SDFF_PN0_", "framing_error$_SDFF_PN0_"]
# The core reset, active high, from the buffers of its own tree; the
# register's output itself times the clock gates' enables and takes no load.
core_reset = "RESET"
reset_nets = ["net2513", "net2514", "net2515", "net2511", "net2516"]
increment_nets = {qn(name) for name in increments} | {"net2486", "net2487"}
counter_leaves = set()
counter_flops = []
for name, (master, x, y, pins) in cells.items():
    if name.startswith("u_core_ctrl.counter_value[") or ".part_full[" in name:
        counter_leaves.add(pins["CLK"])
        counter_flops.append((x, y, pins["CLK"]))

detect = []
hint = {}
buffered = {0: "net2486", 1: "net2487"}
for counter in range(4):
    low = [qn("u_core_ctrl.counter_value[%d]$_SDFFCE_PN0P_" % ((3 - counter) * 32 + bit)) for bit in range(8)]
    top = [qn("u_core_ctrl.counter_value[%d]$_SDFFCE_PN0P_" % ((3 - counter) * 32 + 24 + bit)) for bit in range(8)]
    full = [qn("u_core_ctrl.g_counter[%d].part_full[%d]$_SDFFE_PN0P_" % (counter, slot)) for slot in range(3)]
    prefix = "eco_counter%d_" % counter
    # The slip increments reach their counters through a buffer by the
    # register, which keeps driving the long wire.
    increment_n = buffered.get(counter, qn(increments[counter]))

    # The counter's saturated flag sets as the count steps from 0xFFFF_FFFE,
    # so that the increment is gated straight from a flop.
    flops.insert(counter, (prefix + "saturated_reg", "FLOP clk", [prefix + "saturated_next"], prefix + "saturated_n"))

    # gated increment, both polarities
    gates.append((prefix + "saturated", "INV", [prefix + "saturated_n"], prefix + "saturated"))
    gates.append((prefix + "step", "NOR2", [increment_n, prefix + "saturated"], prefix + "step"))
    gates.append((prefix + "step_n", "INV", [prefix + "step"], prefix + "step_n"))

    # low part at 0xFE, top part at 0xFF
    detect.append((prefix + "low_76", "NOR2", [low[7], low[6]], prefix + "low_76"))
    detect.append((prefix + "low_54", "NOR2", [low[5], low[4]], prefix + "low_54"))
    detect.append((prefix + "low_32", "NOR2", [low[3], low[2]], prefix + "low_32"))
    detect.append((prefix + "low_bit0", "INV", [low[0]], prefix + "low_bit0"))
    detect.append((prefix + "low_10", "NOR2", [low[1], prefix + "low_bit0"], prefix + "low_10"))
    detect.append((prefix + "low_high_n", "NAND2", [prefix + "low_76", prefix + "low_54"], prefix + "low_high_n"))
    detect.append((prefix + "low_low_n", "NAND2", [prefix + "low_32", prefix + "low_10"], prefix + "low_low_n"))
    detect.append((prefix + "low_fe", "NOR2", [prefix + "low_high_n", prefix + "low_low_n"], prefix + "low_fe"))
    detect.append((prefix + "top_76", "NOR2", [top[7], top[6]], prefix + "top_76"))
    detect.append((prefix + "top_54", "NOR2", [top[5], top[4]], prefix + "top_54"))
    detect.append((prefix + "top_32", "NOR2", [top[3], top[2]], prefix + "top_32"))
    detect.append((prefix + "top_10", "NOR2", [top[1], top[0]], prefix + "top_10"))
    detect.append((prefix + "top_high_n", "NAND2", [prefix + "top_76", prefix + "top_54"], prefix + "top_high_n"))
    detect.append((prefix + "top_low_n", "NAND2", [prefix + "top_32", prefix + "top_10"], prefix + "top_low_n"))
    detect.append((prefix + "top_ff", "NOR2", [prefix + "top_high_n", prefix + "top_low_n"], prefix + "top_ff"))

    # next saturated: held, or set by a step from 0xFFFF_FFFE, cleared by reset
    detect.append((prefix + "ends_n", "NAND2", [prefix + "low_fe", prefix + "top_ff"], prefix + "ends_n"))
    detect.append((prefix + "middle", "NOR2", [full[1], full[2]], prefix + "middle"))
    detect.append((prefix + "middle_step_n", "NAND2", [prefix + "middle", prefix + "step"], prefix + "middle_step_n"))
    detect.append((prefix + "last_step", "NOR2", [prefix + "ends_n", prefix + "middle_step_n"], prefix + "last_step"))
    detect.append((prefix + "saturated_hold_n", "NOR2", [prefix + "saturated", prefix + "last_step"],
                   prefix + "saturated_hold_n"))
    detect.append((prefix + "saturated_next", "NOR2", [core_reset, prefix + "saturated_hold_n"], prefix + "saturated_next"))
gates += detect

# Loads of the increments that serve only their own counter. A buffer or an
# inverter whose whole fan-out is the counter moves as one load, unless it
# stands far from the counter: place2486 and place2487 sit by the increment
# registers, 18 um from their loads, so their loads move instead. place2486
# is then left with no load.
loads += [("_39006_", "A1", "_10931_", "eco_counter0_step"),
          ("_41342_", "A1", "_10931_", "eco_counter0_step")]
for instance, pin in [("_38955_", "A"), ("_38987_", "A"), ("_39002_", "A1"), ("_39005_", "A1"), ("_39039_", "A"),
                      ("_39056_", "A"), ("_41341_", "A1")]:
    loads.append((instance, pin, "net2486", "eco_counter0_step_n"))
for instance, pin in [("_38802_", "A"), ("_38817_", "A1"), ("_38819_", "A"), ("_38821_", "A1"), ("_38897_", "A"),
                      ("_38916_", "A"), ("_39009_", "A"), ("_41311_", "A")]:
    loads.append((instance, pin, "net2487", "eco_counter1_step_n"))
for instance, pin in [("_38777_", "A"), ("_38799_", "A"), ("_38823_", "A"), ("_39186_", "A"), ("_39202_", "A1"),
                      ("_39204_", "A"), ("_39206_", "A1"), ("_41296_", "A")]:
    loads.append((instance, pin, "_05700_", "eco_counter2_step_n"))
for instance, pin in [("_38855_", "A"), ("_38876_", "A"), ("_38891_", "A1"), ("_38893_", "A"), ("_38895_", "A1"),
                      ("_38922_", "A"), ("_41281_", "A1")]:
    loads.append((instance, pin, "_05673_", "eco_counter3_step_n"))

# any counter saturated, its register and the crossing
hint["counters_saturated_reg"] = [cells["u_core_ctrl.g_counter[%d].part_full[%d]$_SDFFE_PN0P_" % (counter, slot)][1:3]
                                  for counter in range(4) for slot in range(3)]
flops.append(("counters_saturated_reg", "FLOP clk", ["eco_saturated_any"], "eco_counters_saturated_n"))
flops.append(("saturated_sync_meta_reg", "FLOP hclk", ["counters_saturated"], "eco_saturated_meta_n"))
flops.append(("saturated_sync_reg", "FLOP hclk", ["eco_saturated_meta"], "eco_status_saturated_n"))
gates.append(("eco_saturated_low_n", "NOR2", ["eco_counter0_saturated", "eco_counter1_saturated"], "eco_saturated_low_n"))
gates.append(("eco_saturated_high_n", "NOR2", ["eco_counter2_saturated", "eco_counter3_saturated"],
              "eco_saturated_high_n"))
gates.append(("eco_saturated_any", "NAND2", ["eco_saturated_low_n", "eco_saturated_high_n"], "eco_saturated_any"))
gates.append(("counters_saturated_buffer", "INV", ["eco_counters_saturated_n"], "counters_saturated"))
gates.append(("saturated_sync_meta_buffer", "INV", ["eco_saturated_meta_n"], "eco_saturated_meta"))

# STATUS bits 3 and 4, ORed in after the read mux
read_status_n = qn("u_ahb_regs.read_status$_SDFF_PN0_")
gates.append(("hrdata3_old_n", "INV", ["net3026"], "eco_hrdata3_old_n"))
gates.append(("hrdata3", "OAI21", ["eco_hrdata3_old_n", read_status_n, "eco_status_saturated_n"], "eco_hrdata3"))
gates.append(("hrdata4_old_n", "INV", ["net3027"], "eco_hrdata4_old_n"))
gates.append(("hrdata4", "NAND2", ["eco_hrdata4_old_n", read_status_n], "eco_hrdata4"))
loads += [("output3026", "A", "net3026", "eco_hrdata3"),
          ("output3027", "A", "net3027", "eco_hrdata4")]

# SPARES
# How each function is built, by master: input pins in order. Pins left out
# keep their tie (NAND2 and AOI22 tied high, NOR2 and OAI22 tied low).
# An OAI22 with each input on two pins is a NOR2.
builds = {
    "NOR2": [("NOR2x1_ASAP7_75t_R", ["A", "B"]), ("AOI22x1_ASAP7_75t_R", ["A1", "B1"]),
             ("OAI22x1_ASAP7_75t_R", ["A1+B1", "A2+B2"])],
    "NAND2": [("NAND2x1_ASAP7_75t_R", ["A", "B"]), ("OAI22x1_ASAP7_75t_R", ["A1", "B1"])],
    "INV": [("INVx2_ASAP7_75t_R", ["A"]), ("NAND2x1_ASAP7_75t_R", ["A"]), ("NOR2x1_ASAP7_75t_R", ["A"])],
    "OAI21": [("OAI22x1_ASAP7_75t_R", ["A1", "B1", "B2"])],
    "AOI21": [("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1"])],
    "AOI22": [("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"])],
    "FLOP clk": [("SDFHx1_ASAP7_75t_R", ["D"])],
    "FLOP hclk": [("SDFHx1_ASAP7_75t_R", ["D"])],
}
outputs_of = {"SDFHx1_ASAP7_75t_R": "QN"}

# The router found no clean access to these spares' pins under the wires
# that the change must not move (M2 shorts in the scratch route), or left
# shorts on the long detours to them (M4, around y = 58 um).
blocked = {"spare_g8_oai22x1_10", "spare_g0_nand2x1_4", "spare_g0_nand2x1_3", "spare_g78_nand2x1_4",
           "spare_g12_nor2x1_7", "spare_g12_nor2x1_8"}

free = {}
for name, (master, x, y, pins) in cells.items():
    if re.match(r"spare_g\d+_", name) and not master.startswith("TIE") and name not in blocked:
        free[name] = (master, x, y)

# Gates are placed in order, each at the spare nearest to the pins it joins
# that are placed already. A native cell is preferred within 3 um.
location = {}


def net_location(net):
    if net in location:
        return location[net]
    if net in driver:
        return where(net)
    return None


load_location = collections.defaultdict(list)
for instance, pin, old, new in loads:
    load_location[new].append(cells[instance][1:3])

# A saturated flag gates its counter's increment, so it goes by the loads.
for counter in range(4):
    prefix = "eco_counter%d_" % counter
    hint[prefix + "saturated_reg"] = load_location[prefix + "step_n"] + load_location[prefix + "step"]

mapping = []
for name, function, inputs, output in flops + gates:
    # The increment registers stand far from the counters, and their wire is
    # long either way, so they do not pull the gated increment.
    points = [net_location(net) for net in inputs if net not in increment_nets and net != core_reset] + \
        load_location.get(output, [])
    if function == "FLOP hclk":
        points = [cells["status_core_idle$_DFF_P_"][1:3]]
    points = [point for point in points if point] or hint.get(name)
    if not points:
        sys.exit("no place known for %s" % name)
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    best = None
    for rank, (master, pins) in enumerate(builds[function]):
        for spare, (spare_master, spare_x, spare_y) in free.items():
            if spare_master != master:
                continue
            cost = abs(spare_x - x) + abs(spare_y - y) + 3.0 * rank
            # The flops on clk hang on the counters' own leaves, which run
            # whenever the counters count. A flop on another leaf moves.
            if function == "FLOP clk" and cells[spare][3]["CLK"] not in counter_leaves:
                cost += 8.0
            if best is None or cost < best[0]:
                best = (cost, spare, master, pins)
    if best is None:
        sys.exit("no spare left for %s" % name)
    cost, spare, master, pins = best
    del free[spare]
    location[output] = cells[spare][1:3]
    spare_x, spare_y = cells[spare][1:3]
    reset = min(reset_nets, key=lambda net: abs(where(net)[0] - spare_x) + abs(where(net)[1] - spare_y))
    inputs = [reset if net == core_reset else net for net in inputs]
    connections = ["%s=%s" % (pin, net) for group, net in zip(pins, inputs) for pin in group.split("+")]
    connections.append("%s=%s" % (outputs_of.get(master, "Y"), output))
    clock = "-"
    if function == "FLOP hclk":
        clock = "clknet_4_5_0_hclk"
    elif function == "FLOP clk" and cells[spare][3]["CLK"] not in counter_leaves:
        spare_x, spare_y = cells[spare][1:3]
        nearest = min(counter_flops, key=lambda flop: abs(flop[0] - spare_x) + abs(flop[1] - spare_y))
        clock = nearest[2]
    mapping.append((name, spare, master, " ".join(connections), clock))

# OUTPUT
with open(args.mapping, "w") as table:
    table.write("# Generated by eco/plan_mapping.py from release 1.3's database; do not edit by hand\n")
    table.write("gate\tinstance\tcell\tpins\tclock\n")
    for row in mapping:
        table.write("\t".join(row) + "\n")
with open(args.loads, "w") as table:
    table.write("# Generated by eco/plan_mapping.py from release 1.3's database; do not edit by hand\n")
    table.write("instance\tpin\tfrom\tto\n")
    for row in loads:
        table.write("\t".join(row) + "\n")
print("%d gates on spares, %d loads moved" % (len(mapping), len(loads)))
