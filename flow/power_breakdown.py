#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

# UNITS
# Top-level instance or generate label of the RTL, and the unit it belongs to
UNIT_OF_INSTANCE = {
    "u_framer": "framer",
    "g_ring": "ring",
    "u_reader": "reader and rotator",
    "u_timing_acc": "timing accumulator",
    "u_bin_ctrl": "bin control",
    "g_lane": "phase-ramp lanes",
    "u_stall": "stall",
    "u_smp_link": "link stages",
    "u_eq_link": "link stages",
    "u_xbus": "crossing bus",
    "u_ahb_regs": "control",
    "u_cdc": "control",
    "u_core_ctrl": "control",
    "u_reset_sync": "control",
}
UNIT_ORDER = ["framer", "ring", "reader and rotator", "timing accumulator", "bin control",
              "phase-ramp lanes", "stall", "link stages", "crossing bus", "control"]
SHARED_TREE = "shared clock tree"
NO_UNIT = "no unit"

# CLASSES
CLASSES = [
    ("tree", "clock tree buffers (clkbuf, clkload)"),
    ("delay", "clock delay buffers (clock_delay)"),
    ("gate", "clock gates (ICG)"),
    ("flop_clock", "flop clock pins"),
    ("flop_data", "flop data"),
    ("logic", "combinational logic"),
    ("hold", "hold buffers (hold)"),
    ("repeater", "other repeaters"),
    ("scan", "scan enable tree and scan ports"),
    ("physical", "fill, decap and tap cells"),
]
THRESHOLDS = [("L", "LVT (_L)"), ("R", "RVT (_R)"), ("SL", "SLVT (_SL)")]
REPEATER_NAMES = re.compile(r"^(place|rebuffer|split|input|output|wire|load_slew|fanout|max_cap|max_length)\d")
SCAN_NAMES = re.compile(r"^scan_")
SYNTHESIZED = re.compile(r"^_\d+_$")


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a finite number")
    return value


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing or empty input: {path}")
    return path


# INPUTS
def read_figures(path):
    with open(require(path)) as channel:
        figures = json.load(channel).get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            raise Failure(f"{path} has no figure {name}")
        values[name] = number(str(figures[name]), f"{path} {name}")
    return values


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    power = {}
    with open(require(path)) as channel:
        lines = channel.read().split("\n")
    if lines[0].split("\t") != header:
        raise Failure(f"{path}: header is not {' '.join(header)}")
    if lines[-1] != "":
        raise Failure(f"{path}: last line is cut off")
    for index, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        where = f"{path} line {index}"
        if len(fields) != 6:
            raise Failure(f"{where}: {len(fields)} fields, not 6")
        internal, switching, leakage, total = (number(field, where) * 1e3 for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise Failure(f"{where}: total is not the sum of its parts")
        if fields[0] in power:
            raise Failure(f"{where}: {fields[0]} listed twice")
        power[fields[0]] = (fields[1], internal, switching, leakage)
    if not power:
        raise Failure(f"{path}: no instance")
    return power


def read_netlist(path):
    cells = {}
    pins = collections.defaultdict(list)
    ports = []
    with open(require(path)) as channel:
        for index, line in enumerate(channel, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell" and len(fields) == 4:
                cells[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "pin" and len(fields) == 6:
                pins[fields[1]].append(tuple(fields[2:]))
            elif fields[0] == "port" and len(fields) == 4:
                ports.append(tuple(fields[1:]))
            else:
                raise Failure(f"{path} line {index}: not understood")
    if not cells or not ports:
        raise Failure(f"{path}: no cells or no ports")
    return cells, pins, ports


def read_flops(path):
    flops = {}
    with open(require(path)) as channel:
        lines = channel.read().split("\n")
    if lines[-1] != "":
        raise Failure(f"{path}: last line is cut off")
    for index, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            raise Failure(f"{path} line {index}: {len(fields)} fields, not 7")
        flops[fields[0]] = [number(field, f"{path} line {index}") * 1e3 for field in fields[1:]]
    return flops


# RTL
def read_rtl(files, top):
    """Modules' input ports and pass-through assigns, and the top level's instances and net drivers."""
    modules = {}
    for path in files:
        with open(require(path)) as channel:
            text = re.sub(r"//[^\n]*", "", channel.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            header = match.group(2).split(");", 1)[0]
            ports = {direction: set(re.findall(
                r"\b" + direction + r"\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)", header))
                for direction in ("input", "output")}
            # Nets assigned from input ports alone, such as two copies of one
            passes = {}
            for net, expression in re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]*);", match.group(2)):
                names = set(re.findall(r"\b[a-zA-Z_]\w*\b", expression))
                if names and names <= ports["input"]:
                    passes[net] = sorted(names)[0]
            modules[match.group(1)] = {"body": match.group(2), "ports": ports, "passes": passes}
    if top not in modules:
        raise Failure(f"top module {top} not found in the RTL")
    body = modules[top]["body"]
    instances = {}
    drivers = {}
    for module in modules:
        for match in re.finditer(r"\b" + module + r"\b\s*(#\s*\()?", body):
            position = match.end()
            if match.group(1):
                position = closing(body, position)
            instance = re.match(r"\s*(\w+)\s*\(", body[position:])
            if not instance:
                continue
            end = closing(body, position + instance.end())
            connections = dict(re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)",
                                          body[position + instance.end():end - 1]))
            label = enclosing_label(body, match.start()) or instance.group(1)
            instances[label] = (module, instance.group(1), connections)
            for port, expression in connections.items():
                net = re.match(r"\s*(\w+)", expression)
                if port in modules[module]["ports"]["output"] and net:
                    drivers[net.group(1)] = label
    return modules, instances, drivers


def closing(text, position):
    depth = 1
    while depth:
        if position >= len(text):
            raise Failure("unbalanced parentheses in the top module")
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return position


def enclosing_label(body, position):
    before = body[:position]
    labels = list(re.finditer(r"\bbegin\s*:\s*(\w+)", before))
    if labels and not re.search(r"\bend\b", before[labels[-1].end():]):
        return labels[-1].group(1)
    return None


def unit_of_name(name, rtl, moved, top_registers):
    modules, instances, drivers = rtl
    parts = re.sub(r"\$.*$", "", name).split(".")
    if len(parts) == 1:
        label = drivers.get(re.sub(r"\[\d+\]$", "", parts[0]))
        if label is None:
            top_registers.append(name)
            return "control"
        return UNIT_OF_INSTANCE.get(label, label)
    head = re.sub(r"\[\d+\]$", "", parts[0])
    # Synthesis names a register after the net it drives, so one that drives
    # an instance's input port (the framer's write data stands in the ring as
    # word_data) belongs to the instance that drives that port.
    if head in instances:
        module, instance, connections = instances[head]
        own = parts[1:] if head == instance else parts[2:] if parts[1] == instance else None
        if own and len(own) == 1:
            net = re.sub(r"\[\d+\]$", "", own[0])
            net = modules[module]["passes"].get(net, net)
            if net in modules[module]["ports"]["input"] and net in connections:
                source = re.match(r"\s*(\w+)", connections[net])
                label = drivers.get(source.group(1)) if source else None
                if label and label != head:
                    moved[(head, label)] += 1
                    return UNIT_OF_INSTANCE.get(label, label)
    return UNIT_OF_INSTANCE.get(head, head)


# BREAKDOWN
def breakdown(arguments):
    figures = read_figures(os.path.join(arguments.signoff, "report.json"))
    power = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
    cells, pins, ports = read_netlist(os.path.join(arguments.work, "netlist.tsv"))
    flops = read_flops(os.path.join(arguments.work, "flops.tsv"))
    with open(require(arguments.design)) as channel:
        design = json.load(channel)
    rtl = read_rtl(design["files"], design["top"])
    notes = []

    # Sign-off's logic power
    signoff_logic = figures["power_mw"] - figures["macro_power_mw"]
    logic_total = sum(sum(value[1:]) for name, value in power.items() if cells.get(name, ("", ""))[1] != "macro")
    error = abs(logic_total - signoff_logic) / signoff_logic
    if error > 1e-3:
        raise Failure(f"logic power {logic_total:.3f} mW from instances.tsv differs from sign-off's "
                      f"{signoff_logic:.3f} mW (power_mw - macro_power_mw) by {100 * error:.3f}%, more than 0.1%")
    missing = sorted(set(cells) - set(power))
    extra = sorted(set(power) - set(cells))
    if missing or extra:
        raise Failure(f"instances.tsv and the database differ: {len(missing)} cells missing from the table "
                      f"(first {missing[:3]}), {len(extra)} not in the database (first {extra[:3]})")
    for name, (cell, kind) in cells.items():
        if power[name][0] != cell:
            raise Failure(f"{name} is {cell} in the database and {power[name][0]} in instances.tsv")

    # Nets
    driver_of = {}
    loads_of = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, direction, role, net in connections:
            if direction == "output":
                driver_of[net] = (name, pin)
            else:
                loads_of[net].append((name, pin, role))
    for port, direction, net in ports:
        if direction == "input":
            driver_of[net] = ("port:" + port, port)
        else:
            loads_of[net].append(("port:" + port, port, "data"))
    kind_of = {name: kind for name, (cell, kind) in cells.items()}

    def outputs(name):
        return [net for pin, direction, role, net in pins[name] if direction == "output"]

    def inputs(name, role=None):
        return [net for pin, direction, pin_role, net in pins[name]
                if direction == "input" and (role is None or pin_role == role)]

    # Clock network, from the design's clock ports
    clock_ports = [clock["port"] for clock in design.get("clocks", [])]
    port_nets = {port: net for port, direction, net in ports}
    if not clock_ports or any(port not in port_nets for port in clock_ports):
        raise Failure(f"clock ports {clock_ports} not all found in the database")
    clock_nets = {}
    clock_cells = set()
    stack = [(port_nets[port], port) for port in clock_ports]
    stray = set()
    while stack:
        net, root = stack.pop()
        if net in clock_nets:
            continue
        clock_nets[net] = root
        for name, pin, role in loads_of[net]:
            kind = kind_of.get(name)
            if kind in ("buffer", "inverter") or (kind == "clock_gate" and role == "clock"):
                clock_cells.add(name)
                stack.extend((out, root) for out in outputs(name))
            elif role != "clock" and kind not in ("clock_gate",) and not name.startswith("port:"):
                stray.add(name)
    if stray:
        notes.append(f"{len(stray)} cells take a clock net at a data pin (first: {sorted(stray)[0]}); "
                     "they keep their own class.")

    # Classes
    class_of = {}
    unnamed = []
    for name, (cell, kind) in cells.items():
        if kind == "macro":
            class_of[name] = "sram"
        elif kind == "physical":
            class_of[name] = "physical"
        elif kind == "flop":
            class_of[name] = "flop"
        elif kind == "clock_gate":
            class_of[name] = "gate"
        elif name.startswith("clock_delay"):
            class_of[name] = "delay"
        elif name in clock_cells or name.startswith(("clkbuf", "clkload")):
            class_of[name] = "tree"
        elif name.startswith("hold") and kind in ("buffer", "inverter"):
            class_of[name] = "hold"
        elif SCAN_NAMES.match(name):
            class_of[name] = "scan"
        elif kind in ("buffer", "inverter") and not SYNTHESIZED.match(name):
            class_of[name] = "repeater"
            if not REPEATER_NAMES.match(name):
                unnamed.append(name)
        else:
            class_of[name] = "logic"
    if unnamed:
        notes.append(f"{len(unnamed)} buffers or inverters with no repair name are counted with the other "
                     f"repeaters (first: {sorted(unnamed)[0]}).")
    unclocked = [name for name in clock_cells if class_of[name] not in ("tree", "delay", "gate")]
    if unclocked:
        raise Failure(f"{len(unclocked)} cells on clock nets fall outside the clock classes: {unclocked[:3]}")
    off_tree = [name for name, value in class_of.items() if value in ("tree", "delay") and name not in clock_cells]
    if off_tree:
        notes.append(f"{len(off_tree)} clock-tree-named cells lie off the clock nets (first: {off_tree[0]}).")

    # Flop clock pins
    absent = sorted(name for name, value in class_of.items() if value == "flop" and name not in flops)
    if absent or len(flops) != sum(1 for value in class_of.values() if value == "flop"):
        raise Failure(f"flops.tsv does not list every flop of the database (first missing: {absent[:3]})")
    session = sum(sum(values[:3]) for values in flops.values())
    table = sum(sum(power[name][1:]) for name in flops)
    if abs(session - table) > 1e-3 * table:
        raise Failure(f"the session's flop power {session:.4f} mW differs from instances.tsv's {table:.4f} mW "
                      "by more than 0.1%, so the clock-pin pass is not on sign-off's basis")
    worst = max(abs(sum(values[:3]) - sum(power[name][1:])) for name, values in flops.items())

    # Registers, clock gates and SRAMs carry their RTL names
    top_registers = []
    moved = collections.Counter()
    unit_of = {name: "spares" for name in class_of if name.startswith("spare_")}
    for name, value in class_of.items():
        if value in ("flop", "gate", "sram") and name not in unit_of:
            unit_of[name] = unit_of_name(name, rtl, moved, top_registers)

    # Clock tree cells take the units of the registers they clock
    net_units = {}

    def units_below(net):
        if net not in net_units:
            net_units[net] = set()
            found = set()
            for name, pin, role in loads_of[net]:
                if class_of.get(name) in ("flop", "sram") and role == "clock":
                    found.add(unit_of[name])
                elif name in clock_cells:
                    for out in outputs(name):
                        found |= units_below(out)
            net_units[net] = found
        return net_units[net]

    for name in clock_cells:
        if class_of[name] == "gate":
            continue
        found = set()
        for out in outputs(name):
            found |= units_below(out)
        if not found:
            for net in inputs(name):
                found |= units_below(net)
        unit_of[name] = found.pop() if len(found) == 1 else SHARED_TREE
    for name, value in class_of.items():
        if value in ("tree", "delay") and name not in unit_of:
            unit_of[name] = SHARED_TREE

    # Other cells take the unit of the nearest register forward
    order = {unit: index for index, unit in enumerate(UNIT_ORDER)}
    endpoints = [name for name, value in class_of.items() if value in ("flop", "gate", "sram")]
    distance = {name: 0 for name in endpoints}
    frontier = endpoints
    level = 0
    while frontier:
        level += 1
        following = []
        for name in frontier:
            for net in inputs(name, "data" if distance[name] == 0 else None):
                source = driver_of.get(net, ("port:", ""))[0]
                if source.startswith("port:") or source in distance or class_of[source] in ("tree", "delay", "physical"):
                    continue
                distance[source] = level
                following.append(source)
        frontier = following

    def majority(candidates):
        counts = collections.Counter(candidates)
        return min(counts, key=lambda unit: (-counts[unit], order.get(unit, len(order)), unit))

    tied = 0
    for name in sorted((name for name in distance if distance[name] > 0), key=lambda name: distance[name]):
        nearest = [unit_of[load] for net in outputs(name) for load, pin, role in loads_of[net]
                   if distance.get(load) == distance[name] - 1 and load in unit_of]
        if len(set(nearest)) > 1:
            tied += 1
        unit_of[name] = majority(nearest)

    # Cells that reach no register, such as output buffers, take the nearest one behind them
    backward = 0
    for name in sorted(name for name in class_of if name not in unit_of):
        if class_of[name] == "physical":
            unit_of[name] = NO_UNIT
            continue
        seen = {name}
        frontier = [name]
        found = []
        while frontier and not found:
            following = []
            for cell in frontier:
                for net in inputs(cell):
                    source = driver_of.get(net, ("port:", ""))[0]
                    if source.startswith("port:") or source in seen:
                        continue
                    seen.add(source)
                    if class_of[source] in ("flop", "gate", "sram") or source in distance:
                        found.append(unit_of[source])
                    else:
                        following.append(source)
            frontier = following
        unit_of[name] = majority(found) if found else NO_UNIT
        backward += 1

    # Clock domain and clock gate of each flop
    domain_of = {}
    gated = {}
    for name, value in class_of.items():
        if value != "flop":
            continue
        net = inputs(name, "clock")[0]
        domain_of[name] = clock_nets.get(net, "unclocked")
        gated[name] = False
        while net in driver_of:
            source = driver_of[net][0]
            if class_of.get(source) == "gate":
                gated[name] = True
                break
            if source.startswith("port:") or class_of.get(source) not in ("tree", "delay"):
                break
            net = inputs(source)[0]

    # TABLES
    rows = {key: [0, 0.0, 0.0, 0.0] for key, label in CLASSES}
    leakage = {key: [0, 0.0] for key, label in THRESHOLDS + [("other", "")]}
    sram = [0, 0.0, 0.0, 0.0]
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_flops = collections.Counter()
    unit_gated = collections.Counter()
    domains = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leak) in power.items():
        kind = class_of[name]
        if kind == "sram":
            sram = [sram[0] + 1, sram[1] + internal, sram[2] + switching, sram[3] + leak]
            continue
        threshold = cell.rsplit("_", 1)[-1]
        threshold = threshold if threshold in leakage else "other"
        leakage[threshold][0] += 1
        leakage[threshold][1] += leak
        unit = unit_of[name]
        if kind == "flop":
            clock_internal = flops[name][3]
            parts = {"flop_clock": (clock_internal, 0.0, 0.0),
                     "flop_data": (internal - clock_internal, switching, leak)}
            rows["flop_clock"][0] += 1
            unit_flops[unit] += 1
            unit_gated[unit] += gated[name]
            domain = domains[domain_of[name]]
            domain[0] += 1
            domain[1] += internal
            domain[2] += clock_internal
            domain[3] += internal + switching + leak
        else:
            parts = {kind: (internal, switching, leak)}
            rows[kind][0] += 1
        for key, values in parts.items():
            for column, value in enumerate(values, 1):
                rows[key][column] += value
            units[unit][key] += sum(values)

    sram_total = sum(sram[1:])
    class_total = sum(sum(row[1:]) for row in rows.values())
    unit_total = sum(sum(values.values()) for values in units.values())
    leakage_total = sum(value[1] for value in leakage.values())
    class_leakage = sum(row[3] for row in rows.values())
    for label, value in (("class table", class_total), ("unit table", unit_total)):
        if abs(value - logic_total) > 1e-9 * max(1.0, logic_total):
            raise Failure(f"{label} total {value:.6f} mW is not the logic total {logic_total:.6f} mW")
    if abs(leakage_total - class_leakage) > 1e-9:
        raise Failure("leakage by threshold does not add up to the class table's leakage")

    for (head, label), count in sorted(moved.items()):
        notes.append(f"{count} register{'s' if count > 1 else ''} named under {head} drive{'' if count > 1 else 's'} "
                     f"its input ports and {'are' if count > 1 else 'is'} counted with "
                     f"{UNIT_OF_INSTANCE.get(label, label)} ({label}), which drives those ports.")
    if top_registers:
        notes.append(f"{len(top_registers)} top-level registers drive no instance output in the RTL and are "
                     f"counted with control (first: {top_registers[0]}).")
    notes.append(f"Unit of a cell without an RTL name: nearest register forward through combinational "
                 f"cells ({len([n for n in distance if distance[n] > 0])} cells, {tied} of them with registers "
                 f"of several units at the same depth, given to the unit with most of those loads); "
                 f"nearest register backward for {backward} cells that reach none forward.")
    notes.append(f"The session reproduced sign-off's flop power within {100 * abs(session - table) / table:.4f}% "
                 f"({session:.4f} against {table:.4f} mW, largest difference on one flop {worst * 1e3:.3f} uW).")

    # REPORT
    lines = []
    text = lines.append
    text(f"Logic power breakdown of {design['top']}")
    text(f"Sign-off folder: {os.path.abspath(arguments.signoff)}")
    text(f"Sign-off: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
         f"logic {signoff_logic:.3f} mW; this table {logic_total:.3f} mW ({100 * error:.4f}% apart)")
    text(f"SRAM instances in instances.tsv: {sram_total:.3f} mW, {figures['macro_power_mw'] - sram_total:.3f} mW "
         "below sign-off's macro_power_mw")
    text("")
    header = f"{'class':<40}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}"
    text("1. Logic power by class (mW)")
    text(header)
    text("-" * len(header))
    for key, label in CLASSES:
        count, internal, switching, leak = rows[key]
        shown = "" if key == "flop_data" else f"{count:,}"
        text(f"{label:<40}{shown:>8}{internal:>11.3f}{switching:>11.3f}{leak:>11.4f}{internal + switching + leak:>11.3f}")
    text("-" * len(header))
    totals = [sum(rows[key][column] for key, label in CLASSES) for column in range(4)]
    cell_count = totals[0]
    text(f"{'total':<40}{cell_count:>8,}{totals[1]:>11.3f}{totals[2]:>11.3f}{totals[3]:>11.4f}{sum(totals[1:]):>11.3f}")
    text("")
    text("Leakage by threshold (mW)")
    for key, label in THRESHOLDS + [("other", "other")]:
        if key == "other" and not leakage[key][0]:
            continue
        text(f"  {label:<38}{leakage[key][0]:>8,}{leakage[key][1]:>11.4f}")
    text(f"  {'total':<38}{sum(v[0] for v in leakage.values()):>8,}{leakage_total:>11.4f}")
    text(f"  {'SRAMs (not in the total)':<38}{sram[0]:>8,}{sram[3]:>11.4f}")
    text("")
    text("Switching power is charged to the driver of each net, so the clock wires and the clock-pin")
    text("capacitance of the flops and SRAMs are in the clock tree and clock gate rows. The flop clock-pin")
    text("row is internal power only, and the flops' output switching and leakage are in the flop data row.")
    text("")
    text("2. Flop clock-pin share (mW)")
    header2 = f"{'clock':<10}{'flops':>8}{'internal':>11}{'clock pin':>11}{'data':>11}{'of internal':>13}{'of total':>11}"
    text(header2)
    text("-" * len(header2))
    every = [0, 0.0, 0.0, 0.0]
    for domain in sorted(domains):
        count, internal, clock_internal, total = domains[domain]
        every = [every[0] + count, every[1] + internal, every[2] + clock_internal, every[3] + total]
        text(f"{domain:<10}{count:>8,}{internal:>11.3f}{clock_internal:>11.3f}{internal - clock_internal:>11.3f}"
             f"{100 * clock_internal / internal:>12.1f}%{100 * clock_internal / total:>10.1f}%")
    text("-" * len(header2))
    count, internal, clock_internal, total = every
    text(f"{'total':<10}{count:>8,}{internal:>11.3f}{clock_internal:>11.3f}{internal - clock_internal:>11.3f}"
         f"{100 * clock_internal / internal:>12.1f}%{100 * clock_internal / total:>10.1f}%")
    text("The clock-pin part is the flops' internal power computed again in the same session with the")
    text("density of every flop pin but CLK set to zero and the duties kept.")
    text("")
    text("3. Logic power by unit (mW)")
    columns = [("flop_clock", "clk pins"), ("flop_data", "flop data"), ("clock", "clk tree"),
               ("logic", "logic"), ("hold", "hold"), ("buffers", "repeaters"), ("physical", None)]
    header3 = f"{'unit':<22}{'flops':>7}" + "".join(f"{label:>11}" for key, label in columns if label) \
        + f"{'total':>11}{'share':>8}"
    text(header3)
    text("-" * len(header3))
    present = sorted(units, key=lambda unit: (order.get(unit, len(order)), unit != SHARED_TREE, unit))
    sums = collections.defaultdict(float)
    for unit in present:
        values = units[unit]
        merged = {"flop_clock": values["flop_clock"], "flop_data": values["flop_data"],
                  "clock": values["tree"] + values["delay"] + values["gate"], "logic": values["logic"],
                  "hold": values["hold"], "buffers": values["repeater"] + values["scan"]}
        total = sum(values.values())
        for key, value in merged.items():
            sums[key] += value
        text(f"{unit:<22}{unit_flops[unit]:>7,}" + "".join(f"{merged[key]:>11.3f}" for key, label in columns if label)
             + f"{total:>11.3f}{100 * total / logic_total:>7.1f}%")
    text("-" * len(header3))
    text(f"{'total':<22}{sum(unit_flops.values()):>7,}" + "".join(f"{sums[key]:>11.3f}" for key, label in columns if label)
         + f"{unit_total:>11.3f}{100.0:>7.1f}%")
    text("Registers, clock gates and SRAMs take the unit of their RTL instance. Clock tree cells take the")
    text("unit of the registers and SRAMs that they clock, or the shared row where these span several units.")
    text("")
    text("4. Flops behind a clock gate")
    header4 = f"{'unit':<22}{'flops':>8}{'gated':>8}{'share':>9}"
    text(header4)
    text("-" * len(header4))
    for unit in present:
        if unit_flops[unit]:
            text(f"{unit:<22}{unit_flops[unit]:>8,}{unit_gated[unit]:>8,}{100 * unit_gated[unit] / unit_flops[unit]:>8.1f}%")
    text("-" * len(header4))
    all_flops = sum(unit_flops.values())
    all_gated = sum(unit_gated.values())
    text(f"{'total':<22}{all_flops:>8,}{all_gated:>8,}{100 * all_gated / all_flops:>8.1f}%")
    text("")
    text("5. SRAMs by instance, Liberty power only (mW)")
    header5 = f"{'instance':<44}{'macro':<22}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}"
    text(header5)
    text("-" * len(header5))
    for name in sorted(name for name, (cell, kind) in cells.items() if kind == "macro"):
        cell, internal, switching, leak = power[name]
        text(f"{name:<44}{cell:<22}{internal:>11.3f}{switching:>11.3f}{leak:>11.4f}{internal + switching + leak:>11.3f}")
    text("-" * len(header5))
    text(f"{'total':<66}{sram[1]:>11.3f}{sram[2]:>11.3f}{sram[3]:>11.4f}{sram_total:>11.3f}")
    text("Sign-off's macro_power_mw adds the specification's estimates to these figures.")
    text("")
    text("6. Spare cells (mW, in the logic total)")
    spares = [name for name in cells if name.startswith("spare_")]
    spare_power = [sum(power[name][column] for name in spares) for column in (1, 2, 3)]
    spare_flops = [name for name in spares if kind_of[name] == "flop"]
    spare_clock = sum(flops[name][3] for name in spare_flops if name in flops) if spare_flops else 0.0
    text(f"{len(spares):,} spare cells, {len(spare_flops)} of them flops: internal {spare_power[0]:.3f}, "
         f"switching {spare_power[1]:.3f}, leakage {spare_power[2]:.4f}, total {sum(spare_power):.3f} "
         f"({100 * sum(spare_power) / logic_total:.2f}% of the logic total)")
    text(f"The spare flops' clock pins take {spare_clock:.3f} mW of internal power; the clock tree's share of driving them "
         "is in the clock tree rows.")
    text("")
    text("Notes")
    for note in notes:
        text(f"- {note}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report + ".tmp", "w") as channel:
        channel.write("\n".join(lines) + "\n")
    os.replace(arguments.report + ".tmp", arguments.report)
    print("\n".join(lines))
    print(f"power_breakdown: PASS, logic {logic_total:.3f} mW against sign-off's {signoff_logic:.3f} mW, "
          f"report in {arguments.report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        breakdown(arguments)
    except (Failure, OSError, json.JSONDecodeError, KeyError) as problem:
        print(f"power_breakdown: FAIL, {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
