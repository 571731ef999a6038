#!/usr/bin/env python3
"""Compare the clock routing of a changed block's DEF with its base DEF."""

import argparse
import collections
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES", "NETS",
            "PROPERTYDEFINITIONS", "GROUPS", "REGIONS", "FILLS", "STYLES")
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NUMBER = re.compile(r"-?\d+$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Fail(Exception):
    pass


# READING
def tokens(text):
    for token in text.split():
        if len(token) > 1 and token.endswith(";"):
            yield token[:-1]
            yield ";"
        else:
            yield token


def statements(token_list, where):
    result = []
    current = None
    for token in token_list:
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
    sections = {}
    index = 0
    ended = False
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        match = re.fullmatch(r"([A-Z]+) +(\d+) *;", line)
        if match and match.group(1) in SECTIONS:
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
        elif match:
            raise Fail(f"{path}: unknown section '{line}'")
        elif line == "END DESIGN":
            ended = True
            break
    if not ended:
        raise Fail(f"{path}: no END DESIGN")
    if "NETS" not in sections:
        raise Fail(f"{path}: no NETS section")
    return sections


def tech_layers(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Fail(f"cannot read {path}: {error.strerror}")
    kinds = dict(re.findall(r"^LAYER +(\S+)\s*\n\s*TYPE +(\S+) *;", text, re.M))
    vias = {}
    for match in re.finditer(r"^VIA +(\S+)(.*?)^END +\1\b", text, re.M | re.S):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER +(\S+) *;", match.group(2), re.M))
    if not vias or "ROUTING" not in kinds.values():
        raise Fail(f"{path}: no routing layer or VIA definition")
    return kinds, vias


def def_vias(statement_list):
    vias = {}
    for statement in statement_list:
        layers = set()
        for position, token in enumerate(statement):
            if token == "LAYERS":
                layers.update(statement[position + 1:position + 4])
            elif token in ("RECT", "POLYGON") and statement[position - 1] == "+":
                layers.add(statement[position + 1])
        vias[statement[0]] = layers
    return vias


# NETS
def connections(statement):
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


def attributes(statement):
    """The net's '+' groups other than its routing, such as USE and NONDEFAULTRULE."""
    groups, current = [], None
    for token in statement[1:]:
        if token == "+":
            current = []
            groups.append(current)
        elif current is not None:
            current.append(token)
    return sorted(tuple(group) for group in groups if not group or group[0] not in ROUTE_KEYS)


def is_clock(statement):
    return ("USE", "CLOCK") in [group[:2] for group in attributes(statement)]


class Geometry:
    """A net's routing as centre lines merged along each track, vias and patches."""

    def __init__(self):
        self.lines = collections.defaultdict(list)  # (layer, style, axis, position) -> [(low, high)]
        self.points = set()  # (layer, style, x, y)
        self.vias = set()  # (name, orientation, x, y)
        self.patches = set()  # (layer, x1, y1, x2, y2)
        self.extensions = collections.Counter()  # (layer, x, y, extension)

    def wire(self, layer, style, start, end, where):
        (x1, y1), (x2, y2) = start, end
        if (x1, y1) == (x2, y2):
            self.points.add((layer, style, x1, y1))
        elif y1 == y2:
            self.lines[(layer, style, "h", y1)].append((min(x1, x2), max(x1, x2)))
        elif x1 == x2:
            self.lines[(layer, style, "v", x1)].append((min(y1, y2), max(y1, y2)))
        else:
            raise Fail(f"{where}: diagonal wire on {layer}")

    def merge(self):
        for key, spans in self.lines.items():
            merged = []
            for low, high in sorted(spans):
                if merged and low <= merged[-1][1]:
                    merged[-1] = (merged[-1][0], max(merged[-1][1], high))
                else:
                    merged.append((low, high))
            self.lines[key] = merged
        self.points = {point for point in self.points if not self.covers(*point)}
        return self

    def covers(self, layer, style, x, y):
        return (any(low <= x <= high for low, high in self.lines.get((layer, style, "h", y), ()))
                or any(low <= y <= high for low, high in self.lines.get((layer, style, "v", x), ())))

    def shapes(self):
        return ({key: spans for key, spans in self.lines.items() if spans}, self.points, self.vias, self.patches)


def route_geometry(statement, layer_kinds, vias, where):
    geometry = Geometry()
    name = statement[0]
    position = 1
    routing = False
    layer = style = None
    point = None
    while position < len(statement):
        token = statement[position]
        position += 1
        if token == "+":
            routing = statement[position] in ROUTE_KEYS if position < len(statement) else False
            position += 1
            if routing:
                layer, point = None, None
            continue
        if not routing:
            continue
        if layer is None or token == "NEW":
            layer = statement[position] if token == "NEW" else token
            position += 1 if token == "NEW" else 0
            if layer_kinds.get(layer) != "ROUTING":
                raise Fail(f"{where}: net {name} routes on '{layer}', which is no routing layer")
            style, point = "", None
            continue
        if token in ("TAPER", "TAPERRULE", "STYLE"):
            style = token if token == "TAPER" else f"{token} {statement[position]}"
            position += 0 if token == "TAPER" else 1
        elif token == "MASK":
            position += 1
        elif token in ("(", "VIRTUAL"):
            if token == "VIRTUAL":
                position += 1
            try:
                closing = statement.index(")", position)
            except ValueError:
                raise Fail(f"{where}: net {name} has an open point")
            values = statement[position:closing]
            position = closing + 1
            if (len(values) not in (2, 3) or any(not (NUMBER.match(value) or value == "*") for value in values[:2])
                    or not all(NUMBER.match(value) for value in values[2:])):
                raise Fail(f"{where}: net {name} has the point '( {' '.join(values)} )'")
            if point is None and "*" in values[:2]:
                raise Fail(f"{where}: net {name} repeats a coordinate of no point")
            new = tuple(int(value) if value != "*" else point[axis] for axis, value in enumerate(values[:2]))
            if len(values) == 3:
                geometry.extensions[(layer, *new, values[2])] += 1
            if point is not None and token == "(":
                geometry.wire(layer, style, point, new, where)
            point = new
        elif token == "RECT":
            values = statement[position + 1:position + 5]
            if statement[position:position + 6:5] != ["(", ")"] or not all(NUMBER.match(v) for v in values) or point is None:
                raise Fail(f"{where}: net {name} has an unreadable RECT")
            x1, y1, x2, y2 = map(int, values)
            geometry.patches.add((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            position += 6
        elif token in vias:
            orientation = ""
            if position < len(statement) and statement[position] in ORIENTATIONS:
                orientation = statement[position]
                position += 1
            if point is None:
                raise Fail(f"{where}: net {name} places via {token} at no point")
            geometry.vias.add((token, orientation, *point))
            metals = [other for other in vias[token] if layer_kinds.get(other) == "ROUTING"]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
                style = ""
        elif token == ")":
            raise Fail(f"{where}: net {name} has an unmatched ')'")
        else:
            raise Fail(f"{where}: net {name} uses via {token}, which neither the DEF nor the LEF defines")
    return geometry.merge()


# DIFFERENCE
def subtract(spans, others):
    result = []
    for low, high in spans:
        pieces = [(low, high)]
        for other_low, other_high in others:
            pieces = [piece for start, end in pieces for piece in
                      ((start, min(end, other_low)), (max(start, other_high), end)) if piece[1] > piece[0]]
        result.extend(pieces)
    return result


def intersect(spans, others):
    return [(max(low, other_low), min(high, other_high)) for low, high in spans for other_low, other_high in others
            if min(high, other_high) > max(low, other_low)]


def elements(lines, points, vias, patches, via_layers):
    """Each shape as boxes on its metal layers, for contact tests."""
    result = []
    for (layer, _, axis, position), spans in lines.items():
        for low, high in spans:
            box = (low, position, high, position) if axis == "h" else (position, low, position, high)
            result.append([(layer, box)])
    for layer, _, x, y in points:
        result.append([(layer, (x, y, x, y))])
    for name, _, x, y in vias:
        result.append([(layer, (x, y, x, y)) for layer in via_layers[name]])
    for layer, x1, y1, x2, y2 in patches:
        result.append([(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))])
    return result


def contacts(first, second):
    found = []
    for layer, (ax1, ay1, ax2, ay2) in first:
        for other, (bx1, by1, bx2, by2) in second:
            if layer == other and ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2:
                found.append((max(ax1, bx1), max(ay1, by1), min(ax2, bx2), min(ay2, by2)))
    return found


def clusters(items, touching):
    groups = []
    for item in items:
        joined = [group for group in groups if any(touching(item, member) for member in group)]
        for group in joined:
            groups.remove(group)
        groups.append([item] + [member for group in joined for member in group])
    return groups


def pieces(removed, kept):
    """Connected pieces of the removed or added shapes, each with its count of joints to the kept ones."""
    result = []
    for piece in clusters(removed, lambda first, second: bool(contacts(first, second))):
        boxes = [box for element in piece for other in kept for box in contacts(element, other)]
        joints = clusters(boxes, lambda a, b: a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3])
        result.append(len(joints))
    return result


def difference(base, changed, via_layers):
    base_lines, base_points, base_vias, base_patches = base.shapes()
    new_lines, new_points, new_vias, new_patches = changed.shapes()
    keys = set(base_lines) | set(new_lines)
    removed = {key: subtract(base_lines.get(key, []), new_lines.get(key, [])) for key in keys}
    added = {key: subtract(new_lines.get(key, []), base_lines.get(key, [])) for key in keys}
    kept = {key: intersect(base_lines.get(key, []), new_lines.get(key, [])) for key in keys}
    return (elements(removed, base_points - new_points, base_vias - new_vias, base_patches - new_patches, via_layers),
            elements(added, new_points - base_points, new_vias - base_vias, new_patches - base_patches, via_layers),
            elements(kept, base_points & new_points, base_vias & new_vias, base_patches & new_patches, via_layers))


# CLOCK NETS
# A clock net whose pins the change does not move keeps its routing whole.
# One that loses a pin may lose only that pin's stub, and one that gains a pin
# only the branch to it: every removed or added piece meets the kept wiring
# at one point at most, and there are no more of them than moved pins.
def compare(base_path, changed_path, lef_path):
    layer_kinds, lef_vias = tech_layers(lef_path)
    base = read_def(base_path)
    new = read_def(changed_path)
    base_vias = dict(lef_vias, **def_vias(base.get("VIAS", [])))
    new_vias = dict(lef_vias, **def_vias(new.get("VIAS", [])))
    via_layers = {name: [layer for layer in layers if layer_kinds.get(layer) == "ROUTING"]
                  for name, layers in {**base_vias, **new_vias}.items()}
    old_nets = {s[0]: s for s in base["NETS"]}
    new_nets = {s[0]: s for s in new["NETS"]}
    if len(old_nets) != len(base["NETS"]) or len(new_nets) != len(new["NETS"]):
        raise Fail("a DEF names a net twice")
    clocks = {name for name, statement in old_nets.items() if is_clock(statement)}

    # Every net is read, so that an unreadable one fails the check, but only
    # the clock nets' geometry is kept.
    old_geometry, new_geometry = {}, {}
    for nets, geometry, vias, path in ((old_nets, old_geometry, base_vias, base_path),
                                       (new_nets, new_geometry, new_vias, changed_path)):
        for name, statement in nets.items():
            shapes = route_geometry(statement, layer_kinds, vias, path)
            if name in clocks:
                geometry[name] = shapes

    problems = []
    missing = sorted(name for name in clocks if name not in new_nets)
    if missing:
        problems.append(f"NETS: {len(missing)} clock nets of the base are missing, first {missing[0]}")
    rerouted, moved, stubs, branches = [], 0, 0, 0
    for name in sorted(set(clocks) - set(missing)):
        old, now = old_nets[name], new_nets[name]
        if attributes(old) != attributes(now):
            problems.append(f"NETS: clock net {name} changed its attributes "
                            f"({' '.join(map(' '.join, attributes(now)))[:80]})")
        lost = set(connections(old)) - set(connections(now))
        gained = set(connections(now)) - set(connections(old))
        before, after = old_geometry[name], new_geometry[name]
        if not lost and not gained:
            if before.shapes() != after.shapes() or before.extensions != after.extensions:
                rerouted.append(name)
            continue
        moved += 1
        removed, added, kept = difference(before, after, via_layers)
        if not kept and (removed or added):
            problems.append(f"NETS: clock net {name} with moved pins keeps none of its wiring")
            continue
        for label, shapes, pins in (("lost", removed, lost), ("gained", added, gained)):
            joints = pieces(shapes, kept)
            if any(count > 1 for count in joints):
                problems.append(f"NETS: clock net {name} with moved pins {label} wiring that meets the kept"
                                f" wiring at {max(joints)} points, more than a {'stub' if label == 'lost' else 'branch'}")
            elif len(joints) > len(pins):
                problems.append(f"NETS: clock net {name} {label} {len(joints)} pieces of wiring for"
                                f" {len(pins)} {label} {'pin' if len(pins) == 1 else 'pins'}")
        stubs += len(pieces(removed, kept))
        branches += len(pieces(added, kept))
    if rerouted:
        problems.append(f"NETS: {len(rerouted)} clock nets rerouted with the same pins, first {rerouted[0]}")

    changed_nets = sum(1 for name in set(old_nets) & set(new_nets) if old_nets[name] != new_nets[name])
    summary = (f"{len(clocks)} clock nets compared: {len(clocks) - len(missing) - moved - len(rerouted)} keep their"
               f" routing, {moved} with moved pins ({stubs} {'piece' if stubs == 1 else 'pieces'} of wiring removed,"
               f" {branches} added),"
               f" {len(rerouted)} rerouted with the same pins; nets in all: {changed_nets} changed,"
               f" {len(set(new_nets) - set(old_nets))} added, {len(set(old_nets) - set(new_nets))} removed")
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
        print(f"check-metal-only: FAIL, the clock routing of {args.changed} departs from {args.base}")
        for problem in problems[:10]:
            print(f"  {problem}")
        print(f"  {summary}")
        return 1
    print(f"check-metal-only: PASS, {args.changed} against {args.base}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
