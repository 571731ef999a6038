#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
# The AND that holds each scan output low unless scan_en is high
OUTPUT_GATE = re.compile(r"^AND2")
CHAINS = 8


def cell_outputs(model_dir):
    outputs = {}
    for path in sorted(model_dir.glob("*.v")):
        for name, body in re.findall(r"^module\s+(\w+)\b(.*?)^endmodule", path.read_text(), re.S | re.M):
            declared = re.findall(r"^\s*output\s+([^;]+);", body, re.M)
            base = re.sub(r"_ASAP7_75t_R$", "", name)
            outputs[base] = {pin.strip() for line in declared for pin in line.split(",")}
    return outputs


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def read_netlist(path):
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(
        re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S))]
    instances = []
    ports = {"input": set(), "output": set()}
    index = 0

    def net_at(position):
        if tokens[position] == ")":
            return None, position
        name = tokens[position]
        if tokens[position + 1] == "[":
            name += f"[{tokens[position + 2]}]"
            position += 3
        return name, position + 1

    while index < len(tokens):
        token = tokens[index]
        if token in ("input", "output"):
            end = tokens.index(";", index)
            names = [name for name in tokens[index + 1:end] if re.match(r"[A-Za-z_]", name)]
            width = re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", " ".join(tokens[index:end]).replace(" ", ""))
            for name in names:
                if width:
                    high, low = map(int, width[0])
                    ports[token].update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    ports[token].add(name)
            index = end + 1
        elif token in ("module", "wire", "endmodule"):
            index = tokens.index(";", index) + 1 if token != "endmodule" else index + 1
        elif token == "assign":
            raise SystemExit(f"scan_chains: {path} has an assign statement, which this reader does not follow")
        elif index + 2 < len(tokens) and tokens[index + 2] == "(":
            cell, name = token, tokens[index + 1]
            pins = {}
            index += 3
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    raise SystemExit(f"scan_chains: {name} has a connection by position")
                pin = tokens[index + 1]
                if tokens[index + 2] != "(":
                    raise SystemExit(f"scan_chains: cannot read the pins of {name}")
                if tokens[index + 3] == "{":
                    # A bus pin, most significant bit first
                    nets = []
                    index += 4
                    while tokens[index] != "}":
                        if tokens[index] == ",":
                            index += 1
                            continue
                        net, index = net_at(index)
                        nets.append(net)
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                    index += 1
                else:
                    net, index = net_at(index + 3)
                    pins[pin] = net
                if tokens[index] != ")":
                    raise SystemExit(f"scan_chains: cannot read {name}/{pin}")
                index += 1
            instances.append((cell, name, pins))
            index += 2
        else:
            index += 1
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("models", type=pathlib.Path, help="the kit's cell models, for pin directions")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--members", type=pathlib.Path, help="where to list each chain's flops from scan_in on")
    args = parser.parse_args()

    outputs = cell_outputs(args.models)
    instances, ports = read_netlist(args.netlist)
    inputs = ports["input"]

    # NETS
    drivers = {}
    loads = {}
    flops = []
    for cell, name, pins in instances:
        base = base_cell(cell)
        if SCAN_FLOP.match(cell) and not name.startswith("spare_"):
            flops.append(name)
        for pin, net in pins.items():
            if net is None or "'" in net:
                continue
            if pin in outputs.get(base, ()):
                drivers[net] = (cell, name, pin, pins)
            else:
                loads.setdefault(net, []).append((cell, name, pin, pins))

    def input_net(pins):
        return pins.get("A")

    def output_net(pins):
        return pins.get("Y")

    # Backward from a net to the flop output or port behind its repeaters
    def source(net):
        inverters = 0
        while net not in inputs:
            if net not in drivers:
                return None, None, inverters
            cell, name, pin, pins = drivers[net]
            if SCAN_FLOP.match(cell) and pin == "QN":
                return "flop", name, inverters
            if OUTPUT_GATE.match(cell):
                enables = [other for other in ("A", "B") if source_port(pins.get(other)) == "scan_en"]
                if len(enables) != 1:
                    return "logic", name, inverters
                net = pins.get("B" if enables[0] == "A" else "A")
                continue
            if not REPEATER.match(cell):
                return "logic", name, inverters
            inverters += bool(INVERTER.match(cell))
            net = input_net(pins)
        return "port", net, inverters

    # The port behind a net's buffers, if any
    def source_port(net):
        while net is not None and net not in inputs:
            if net not in drivers:
                return None
            cell, name, pin, pins = drivers[net]
            if not REPEATER.match(cell) or INVERTER.match(cell):
                return None
            net = input_net(pins)
        return net

    # Forward from a net to the scan inputs and scan outputs behind its repeaters
    def targets(net):
        found = []
        stack = [(net, 0)]
        while stack:
            net, inverters = stack.pop()
            if net.startswith("scan_out["):
                found.append(("port", net, inverters))
            for cell, name, pin, pins in loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, inverters))
                elif REPEATER.match(cell) and output_net(pins):
                    stack.append((output_net(pins), inverters + bool(INVERTER.match(cell))))
        return found

    pins_of = {name: pins for _, name, pins in instances}

    def clock_port(flop):
        net = pins_of[flop].get("CLK")
        while net not in inputs:
            if net not in drivers:
                return "none"
            cell, name, pin, pins = drivers[net]
            if cell.startswith("ICG"):
                net = pins["CLK"]
            elif REPEATER.match(cell):
                net = input_net(pins)
            else:
                return "logic"
        return net

    # CHAINS FROM THEIR OUTPUTS
    errors = []
    lines = []
    listing = []
    chained = 0
    for chain in range(CHAINS):
        scan_out = f"scan_out[{chain}]"
        kind, name, inverters = source(scan_out)
        length = 0
        members = []
        while kind == "flop":
            if name in members:
                kind = "loop at"
                break
            length += 1
            members.append(name)
            kind, name, more = source(pins_of[name].get("SI"))
            inverters += more
        if (kind, name) != ("port", f"scan_in[{chain}]"):
            stop = f"{kind} {name}" if kind else "an undriven or constant SI"
            errors.append(f"chain {chain} from {scan_out} back through {length} flops stops at {stop}, not at scan_in[{chain}]")

            # The part ahead of the break, from the scan input
            front = []
            net = f"scan_in[{chain}]"
            while True:
                reached = [target for target in targets(net) if target[0] == "flop"]
                if len(reached) != 1 or reached[0][1] in members or reached[0][1] in front:
                    break
                front.append(reached[0][1])
                inverters += reached[0][2]
                net = pins_of[reached[0][1]]["QN"]
            length += len(front)
            errors.append(f"chain {chain} holds {len(front)} flops ahead of the break and {length - len(front)} after it")
            members = front + members[::-1]
        else:
            members.reverse()
        listing += [f"{chain} {position} {member}" for position, member in enumerate(members)]
        clocks = sorted({clock_port(member) for member in members})
        chained += length
        invert = (length + inverters) % 2
        lines.append(f"{chain} {length} {invert} {','.join(clocks) or 'none'}")
        wanted = "hclk" if chain == CHAINS - 1 else "clk"
        if clocks != [wanted]:
            errors.append(f"chain {chain} is clocked by {', '.join(clocks)}, not {wanted} alone")

    if chained != len(flops):
        errors.append(f"the chains hold {chained} of {len(flops)} scan flops")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(line + "\n" for line in lines))
    if args.members:
        args.members.write_text("".join(line + "\n" for line in listing))
    for line in lines:
        chain, length, invert, clocks = line.split()
        print(f"chain {chain}: {length} flops on {clocks}, "
              f"{'inverting' if invert == '1' else 'not inverting'} from scan_in to scan_out")
    for error in errors:
        print(f"ERROR {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
