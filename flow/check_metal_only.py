#!/usr/bin/env python3
"""Check that a changed layout differs from a base layout in metal only.

A metal-only change (specification, section Spares) may alter the signal
wires on M1 to M7 and the vias V1 to V6. It may not move, add, remove, resize
or swap a cell (fill, decap and spares included), and may not touch the
outline, the rows, the ports or the power grid. This script compares two DEF
files of the block:

- the header (design, units, outline, rows, tracks), the components, the
  pins, the special nets and the blockages must be the same statements;
- every regular net of the changed DEF may use wires on M1 to M7 only and
  vias whose layers are M1 to M7 and V1 to V6 only;
- a clock net (USE CLOCK in the base) may change only if the change moves a
  pin onto or off it: a clock net with the same pins must keep its routing.

It reads the DEF, not the GDS. Any line that it cannot parse, a via that it
cannot resolve, a missing file or a missing section fails the check.

usage: check_metal_only.py --tech-lef LEF BASE.def CHANGED.def
"""

import argparse
import re
import sys

WIRE_LAYERS = {f"M{n}" for n in range(1, 8)}
VIA_LAYERS = WIRE_LAYERS | {f"V{n}" for n in range(1, 7)}
# Sections that a metal-only change must leave as they are.
FROZEN = ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES")
# Sections whose content holds no mask shape or is compared in its own way.
OTHER = ("VIAS", "NONDEFAULTRULES", "NETS", "PROPERTYDEFINITIONS", "GROUPS",
         "REGIONS", "FILLS", "STYLES")
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Fail(Exception):
    pass


def tokens(text):
    # DEF separates tokens by white space; ';' closes a statement.
    for token in text.split():
        if len(token) > 1 and token.endswith(";"):
            yield token[:-1]
            yield ";"
        else:
            yield token


def statements(tokens_list, where):
    """Split a section's tokens into statements, each starting with '-'."""
    result = []
    current = None
    for token in tokens_list:
        if current is None:
            if token != "-":
                raise Fail(f"{where}: statement starts with '{token}', not '-'")
            current = []
            continue
        if token == ";":
            if not current:
                raise Fail(f"{where}: empty statement")
            result.append(current)
            current = None
        else:
            current.append(token)
    if current is not None:
        raise Fail(f"{where}: statement '{' '.join(current[:3])}' not closed by ';'")
    return result


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Fail(f"cannot read {path}: {error.strerror}")
    header = []
    sections = {}
    index = 0
    ended = False
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"([A-Z]+) +(\d+) *;", line)
        if match and match.group(1) in FROZEN + OTHER:
            name, count = match.group(1), int(match.group(2))
            if name in sections:
                raise Fail(f"{path}: section {name} twice")
            body = []
            while True:
                if index >= len(lines):
                    raise Fail(f"{path}: section {name} has no END")
                text = lines[index].strip()
                index += 1
                if text == f"END {name}":
                    break
                body.append(text)
            found = statements(list(tokens("\n".join(body))), f"{path} {name}")
            if len(found) != count:
                raise Fail(f"{path}: section {name} announces {count} statements and holds {len(found)}")
            sections[name] = found
            continue
        if line == "END DESIGN":
            ended = True
            break
        if re.fullmatch(r"[A-Z]+ +\d+ *;", line):
            raise Fail(f"{path}: unknown section '{line}'")
        header.append(" ".join(tokens(line)))
    if not ended:
        raise Fail(f"{path}: no END DESIGN")
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            raise Fail(f"{path}: no {name} section")
    return header, sections


def tech_vias(path):
    """Layers of each VIA of the technology LEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fail(f"cannot read {path}: {error.strerror}")
    vias = {}
    for match in re.finditer(r"^VIA +(\S+)(.*?)^END +\1\b", text, re.M | re.S):
        layers = set(re.findall(r"^\s*LAYER +(\S+) *;", match.group(2), re.M))
        if not layers:
            raise Fail(f"{path}: VIA {match.group(1)} has no layer")
        vias[match.group(1)] = layers
    if not vias:
        raise Fail(f"{path}: no VIA definition")
    return vias


def def_vias(statement_list, where):
    """Layers of each via of a DEF VIAS section."""
    vias = {}
    for statement in statement_list:
        name, rest = statement[0], statement[1:]
        layers = set()
        position = 0
        while position < len(rest):
            token = rest[position]
            if token == "+" and position + 1 < len(rest):
                key = rest[position + 1]
                if key == "LAYERS":
                    layers.update(rest[position + 2:position + 5])
                    position += 5
                    continue
                if key in ("RECT", "POLYGON"):
                    layers.add(rest[position + 2])
                    position += 3
                    continue
            position += 1
        if not layers:
            raise Fail(f"{where}: via {name} has no layer")
        vias[name] = layers
    return vias


def is_clock(statement):
    return any(statement[i:i + 3] == ["+", "USE", "CLOCK"] for i in range(len(statement) - 2))


def connections(statement):
    """The net's pins: the '( instance pin )' groups before its first '+'."""
    end = statement.index("+") if "+" in statement else len(statement)
    groups = []
    position = 1
    while position < end:
        if statement[position] != "(":
            raise Fail(f"net {statement[0]}: connection list has '{statement[position]}'")
        closing = statement.index(")", position)
        groups.append(tuple(statement[position + 1:closing]))
        position = closing + 1
    return sorted(groups)


NUMBER = re.compile(r"-?\d+(\.\d+)?$")
# A via may carry an orientation after its name.
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def route_layers(statement, vias, where):
    """Wire layers and via names of one net's routing."""
    wires, used = set(), set()
    position = 1
    routing = False
    expect_layer = False
    while position < len(statement):
        token = statement[position]
        position += 1
        if token == "+":
            key = statement[position] if position < len(statement) else ""
            position += 1
            routing = key in ROUTE_KEYS
            expect_layer = routing
            continue
        if not routing:
            continue
        if expect_layer:
            wires.add(token)
            expect_layer = False
            continue
        if token == "NEW":
            expect_layer = True
        elif token == "(":
            closing = statement.index(")", position) if ")" in statement[position:] else -1
            if closing < 0:
                raise Fail(f"{where}: net {statement[0]} has an open point")
            position = closing + 1
        elif token in ("TAPER", "VIRTUAL"):
            continue
        elif token in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
            position += 1
        elif token == "RECT":
            continue
        elif NUMBER.match(token) or token == "*" or token in ORIENTATIONS:
            continue
        elif token == ")":
            raise Fail(f"{where}: net {statement[0]} has an unmatched ')'")
        else:
            if token not in vias:
                raise Fail(f"{where}: net {statement[0]} uses via {token}, which neither the DEF nor the LEF defines")
            used.add(token)
    return wires, used


def compare(base_path, changed_path, lef_path):
    lef = tech_vias(lef_path)
    base_header, base = read_def(base_path)
    new_header, new = read_def(changed_path)
    problems = []
    if base_header != new_header:
        length = max(len(base_header), len(new_header))
        old_lines = base_header + [""] * (length - len(base_header))
        new_lines = new_header + [""] * (length - len(new_header))
        first = next(i for i in range(length) if old_lines[i] != new_lines[i])
        problems.append(f"header differs: '{old_lines[first][:80]}' against '{new_lines[first][:80]}'")
    counts = {}
    for name in FROZEN:
        old = {s[0]: s for s in base.get(name, [])}
        now = {s[0]: s for s in new.get(name, [])}
        if len(old) != len(base.get(name, [])) or len(now) != len(new.get(name, [])):
            raise Fail(f"section {name} names a statement twice")
        gone = sorted(set(old) - set(now))
        added = sorted(set(now) - set(old))
        changed = sorted(key for key in set(old) & set(now) if old[key] != now[key])
        for label, names in (("removed", gone), ("added", added), ("changed", changed)):
            if names:
                problems.append(f"{name}: {len(names)} {label}, first {names[0]}"
                                + (f": '{' '.join(old[names[0]][:12])}' -> '{' '.join(now[names[0]][:12])}'"
                                   if label == "changed" else ""))
        counts[name] = len(now)
    vias = dict(lef)
    vias.update(def_vias(new.get("VIAS", []), changed_path))
    old_nets = {s[0]: s for s in base["NETS"]}
    new_nets = {s[0]: s for s in new["NETS"]}
    bad_layers = {}
    layers_of_changed = set()
    for name, statement in new_nets.items():
        wires, used = route_layers(statement, vias, changed_path)
        layers = set(wires)
        for via in used:
            layers |= vias[via]
        outside = sorted((wires - WIRE_LAYERS) | (layers - VIA_LAYERS))
        if outside:
            bad_layers[name] = outside
        if old_nets.get(name) != statement:
            layers_of_changed |= layers
    if bad_layers:
        first = sorted(bad_layers)[0]
        problems.append(f"NETS: {len(bad_layers)} nets route outside M1-M7 and V1-V6, first {first} on {','.join(bad_layers[first])}")
    changed_nets = sum(1 for n in set(old_nets) & set(new_nets) if old_nets[n] != new_nets[n])
    # A clock net may change only where the change moves a pin onto or off it.
    moved, rerouted = 0, []
    for name, statement in old_nets.items():
        if not is_clock(statement) or name not in new_nets or new_nets[name] == statement:
            continue
        if connections(statement) != connections(new_nets[name]):
            moved += 1
        else:
            rerouted.append(name)
    if rerouted:
        problems.append(f"NETS: {len(rerouted)} clock nets rerouted with the same pins, first {sorted(rerouted)[0]}")
    summary = (f"{counts['COMPONENTS']} components, {counts['PINS']} pins, {counts['SPECIALNETS']} special nets"
               f" compared; nets: {changed_nets} changed, {len(set(new_nets) - set(old_nets))} added,"
               f" {len(set(old_nets) - set(new_nets))} removed ({moved} clock nets with moved pins,"
               f" {len(rerouted)} clock nets rerouted with the same pins), changed and added nets on"
               f" {','.join(sorted(layers_of_changed)) or 'no layer'}")
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("base")
    parser.add_argument("changed")
    args = parser.parse_args()
    try:
        problems, summary = compare(args.base, args.changed, args.tech_lef)
    except Fail as error:
        print(f"check-metal-only: FAIL, {error}")
        return 1
    if problems:
        print(f"check-metal-only: FAIL, {args.changed} is not a metal-only change of {args.base}")
        for problem in problems:
            print(f"  {problem}")
        print(f"  {summary}")
        return 1
    print(f"check-metal-only: PASS, {args.changed} against {args.base}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
