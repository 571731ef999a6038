"""DEF routing of regular nets: reading, shapes, stub removal and splicing.

Used by the metal-only ECO stage. Only the statement forms that OpenROAD
writes are read; anything else stops with an error.
"""

import re


class DefError(Exception):
    pass


# NETS SECTION
def read_nets(path):
    """Lines of a DEF, and each regular net's statement as a line range."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"NETS \d+ ;", line):
            start = index
        elif line == "END NETS":
            end = index
    if start is None or end is None:
        raise DefError(f"{path}: no NETS section")
    nets = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            raise DefError(f"{path}:{index + 1}: expected a net, found '{lines[index][:40]}'")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        nets[match.group(1)] = (first, index + 1)
        index += 1
    return lines, start, end, nets


def net_text(lines, span):
    return "\n".join(lines[span[0]:span[1]])


def write_spliced(path, lines, start, end, nets, replaced, added):
    """Writes the DEF with some nets' statements replaced and new ones added."""
    body = []
    for name, span in sorted(nets.items(), key=lambda item: item[1][0]):
        body.append(replaced.get(name, net_text(lines, span)))
    body.extend(added[name] for name in sorted(added))
    count = len(nets) + len(added)
    with open(path, "w") as handle:
        handle.write("\n".join(lines[:start]) + "\n")
        handle.write(f"NETS {count} ;\n")
        handle.write("\n".join(body) + "\n")
        handle.write("\n".join(lines[end:]))


# ROUTING
def split_statement(text):
    """Head (name, pins, options) and the list of routing fragments."""
    tokens = text.replace(";", " ; ").split()
    if "+" not in tokens or "ROUTED" not in tokens:
        return tokens, [], None
    routed = tokens.index("ROUTED")
    head = tokens[:routed - 1]
    fragments = []
    current = []
    rest = tokens[routed + 1:]
    tail = []
    for position, token in enumerate(rest):
        if token == "NEW":
            fragments.append(current)
            current = []
        elif token in (";", "+"):
            tail = rest[position:]
            break
        else:
            current.append(token)
    fragments.append(current)
    return head, fragments, tail


def parse_fragment(fragment):
    """Layer, points [(x, y, ext)], vias [(index of point, name)], patch, taper."""
    if not fragment:
        raise DefError("empty routing fragment")
    layer = fragment[0]
    points = []
    vias = []
    patch = None
    taper = False
    index = 1
    while index < len(fragment):
        token = fragment[index]
        if token == "(":
            close = fragment.index(")", index)
            values = fragment[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"point '{' '.join(values)}'")
            previous = points[-1] if points else None
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            points.append((x, y, ext))
            index = close + 1
        elif token == "RECT":
            values = fragment[index + 2:index + 6]
            patch = tuple(int(value) for value in values)
            index += 7
        elif token == "TAPER":
            taper = True
            index += 1
        elif re.fullmatch(r"[A-Za-z0-9_]+", token) and points:
            vias.append((len(points) - 1, token))
            index += 1
        else:
            raise DefError(f"token '{token}' in routing fragment {' '.join(fragment)}")
    return layer, points, vias, patch, taper


class Geometry:
    """Layer widths from the technology LEF, via layers from LEF and DEF."""

    def __init__(self, tech_lef, def_path):
        with open(tech_lef) as handle:
            text = handle.read()
        self.width = {}
        for match in re.finditer(r"^LAYER +(\S+)(.*?)^END +\1\b", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH +([0-9.]+) *;", match.group(2), re.M)
            if width:
                self.width[match.group(1)] = round(float(width.group(1)) * 1000)
        self.via_layers = {}
        for match in re.finditer(r"^VIA +(\S+)(.*?)^END +\1\b", text, re.M | re.S):
            self.via_layers[match.group(1)] = re.findall(r"^\s*LAYER +(\S+) *;", match.group(2), re.M)
        with open(def_path) as handle:
            definition = handle.read()
        section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", definition, re.M | re.S)
        if section:
            for match in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
                if layers:
                    self.via_layers[match.group(1)] = list(layers.groups())
                else:
                    self.via_layers[match.group(1)] = re.findall(r"\+ RECT (\S+)", match.group(2))
        self.ndr = {}
        section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", definition, re.M | re.S)
        if section:
            for match in re.finditer(r"- (\S+)(.*?)\n\s*;", section.group(1), re.S):
                self.ndr[match.group(1)] = {layer: int(width) for layer, width in
                                            re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", match.group(2))}

    def other_layer(self, via, layer):
        metals = [name for name in self.via_layers[via] if re.fullmatch(r"M\d+", name)]
        if layer not in metals or len(metals) != 2:
            raise DefError(f"via {via} does not land on {layer}")
        return metals[1] if metals[0] == layer else metals[0]

    def shapes(self, text):
        """Rectangles [(layer, x1, y1, x2, y2)] and vias [(name, x, y)] of a net."""
        head, fragments, tail = split_statement(text)
        rule = None
        for part in (head, tail):
            if "NONDEFAULTRULE" in part:
                rule = self.ndr[part[part.index("NONDEFAULTRULE") + 1]]
        rectangles = []
        vias = []
        for fragment in fragments:
            layer, points, via_list, patch, taper = parse_fragment(fragment)
            width = self.width[layer] if taper or rule is None else rule.get(layer, self.width[layer])
            half = width // 2
            current = layer
            via_at = dict(via_list)
            for index, (x, y, ext) in enumerate(points):
                if index > 0:
                    x0, y0, ext0 = points[index - 1]
                    start = half if ext0 is None else ext0
                    stop = half if ext is None else ext
                    if y0 == y:
                        low, high = (x0 - start, x + stop) if x0 <= x else (x - stop, x0 + start)
                        rectangles.append((current, low, y - half, high, y + half))
                    elif x0 == x:
                        low, high = (y0 - start, y + stop) if y0 <= y else (y - stop, y0 + start)
                        rectangles.append((current, x - half, low, x + half, high))
                    else:
                        raise DefError(f"diagonal wire {fragment}")
                if index in via_at:
                    vias.append((via_at[index], x, y))
                    current = self.other_layer(via_at[index], current)
            if patch:
                x, y, _ = points[0]
                rectangles.append((layer, x + patch[0], y + patch[1], x + patch[2], y + patch[3]))
        return rectangles, vias


# STUB REMOVAL
def remove_stub(text, geometry, pin_box, keep_points):
    """The net's statement without the wiring that serves only one pin.

    The stub starts at the vias and wires on M1 inside pin_box and runs
    through points that join exactly two pieces of wiring. It ends at the
    first point where the wiring branches, or at another pin (keep_points:
    (layer, x, y) of other pins' landings). A wire that runs on past that
    point is cut there.
    """
    head, fragments, tail = split_statement(text)
    pieces = []
    for number, fragment in enumerate(fragments):
        layer, points, via_list, patch, taper = parse_fragment(fragment)
        if patch or len(points) == 1 and not via_list:
            pieces.append(("patch", number, layer, points[0][:2]))
            continue
        if len(points) == 1 and len(via_list) == 1:
            name = via_list[0][1]
            x, y, _ = points[0]
            pieces.append(("via", number, (layer, x, y), (geometry.other_layer(name, layer), x, y)))
            continue
        if len(points) == 2 and not via_list:
            pieces.append(("wire", number, layer, points[0][:2], points[1][:2]))
            continue
        raise DefError(f"routing fragment of an unexpected form: {' '.join(fragment)}")

    # Nodes are the ends of wires and the via landings; a node inside a wire
    # splits it.
    nodes = set()
    for piece in pieces:
        if piece[0] == "via":
            nodes.add(piece[2])
            nodes.add(piece[3])
        elif piece[0] == "wire":
            nodes.add((piece[2],) + piece[3])
            nodes.add((piece[2],) + piece[4])

    def on_wire(piece, node):
        layer, (x0, y0), (x1, y1) = piece[2], piece[3], piece[4]
        return node[0] == layer and min(x0, x1) <= node[1] <= max(x0, x1) and min(y0, y1) <= node[2] <= max(y0, y1)

    edges = []
    for piece in pieces:
        if piece[0] == "via":
            edges.append((piece[2], piece[3], piece))
        elif piece[0] == "wire":
            inside = sorted((node for node in nodes if on_wire(piece, node)), key=lambda node: (node[1], node[2]))
            for first, second in zip(inside, inside[1:]):
                edges.append((first, second, piece))
    degree = {}
    for first, second, piece in edges:
        degree[first] = degree.get(first, 0) + 1
        degree[second] = degree.get(second, 0) + 1

    x1, y1, x2, y2 = pin_box
    starts = [node for node in nodes if node[0] == "M1" and x1 <= node[1] <= x2 and y1 <= node[2] <= y2]
    if not starts:
        raise DefError("no wiring lands on the pin")
    removed = set()
    visited = set(starts)
    front = list(starts)
    while front:
        node = front.pop()
        for index, (first, second, piece) in enumerate(edges):
            if index in removed or node not in (first, second):
                continue
            other = second if node == first else first
            removed.add(index)
            if other in visited:
                continue
            visited.add(other)
            if degree[other] <= 2 and other not in keep_points:
                front.append(other)
    if len(removed) == len(edges):
        raise DefError("the stub is the whole net")

    # Rebuild: untouched pieces keep their text, cut wires keep what is left.
    kept = {}
    for index, (first, second, piece) in enumerate(edges):
        if index not in removed:
            kept.setdefault(piece[1], []).append((first, second))
    # A patch stays only where it still touches kept wiring of its layer: a
    # kept via landing or a kept wire. A patch left beside a cut via would
    # stand alone, below the minimum area.
    kept_edges = [edge for index, edge in enumerate(edges) if index not in removed]

    def touches(node):
        for first, second, piece in kept_edges:
            if node in (first, second):
                return True
            if piece[0] == "wire" and node[0] == first[0] and \
                    min(first[1], second[1]) <= node[1] <= max(first[1], second[1]) and \
                    min(first[2], second[2]) <= node[2] <= max(first[2], second[2]):
                return True
        return False

    output = []
    for number, fragment in enumerate(fragments):
        piece = pieces[number]
        if piece[0] == "patch":
            if touches((piece[2],) + tuple(piece[3])):
                output.append(" ".join(fragment))
        elif piece[0] == "via":
            if number in kept:
                output.append(" ".join(fragment))
        else:
            parts = kept.get(number, [])
            if not parts:
                continue
            whole = [(piece[2],) + piece[3], (piece[2],) + piece[4]]
            ends = sorted({node for part in parts for node in part}, key=lambda node: (node[1], node[2]))
            if len(parts) == len([edge for edge in edges if edge[2][1] == number]):
                output.append(" ".join(fragment))
                continue
            # One run from the lowest to the highest kept node
            low, high = ends[0], ends[-1]
            output.append(f"{piece[2]} ( {low[1]} {low[2]} ) ( {high[1]} {high[2]} )")
    routing = "\n      NEW ".join(output)
    name_line = " ".join(head)
    return f"    {name_line}\n      + ROUTED {routing}" + (" " + " ".join(tail) if tail else " ;")
