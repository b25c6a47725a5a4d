#!/usr/bin/env python3
# Parasitics of two abutted copies

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"join_spef: {message}")


def read_header(handle):
    """Header lines up to the name map, and the map from *N to its name."""
    header = []
    names = {}
    for line in handle:
        if line.startswith("*NAME_MAP"):
            break
        header.append(line)
    else:
        fail("no *NAME_MAP")
    for line in handle:
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            return header, names, line
        fields = line.split()
        if len(fields) == 2:
            names[fields[0]] = fields[1]
    fail("no *PORTS or *D_NET after the name map")


def split_nets(handle, first):
    """Yield (lines, net key) for each D_NET section and (lines, None) for the text between them."""
    block = [first]
    key = first.split()[1] if first.startswith("*D_NET") else None
    for line in handle:
        if line.startswith("*D_NET"):
            if key is None:
                yield block, None
                block = []
            key = line.split()[1]
        block.append(line)
        if line.startswith("*END") and key is not None:
            yield block, key
            block = []
            key = None
    if block:
        yield block, key


def port_of(block):
    ports = [line.split()[1] for line in block if line.startswith("*P ")]
    return ports[0] if len(ports) == 1 else None


def half(block, key, names, copy, junction, top, numbers):
    """Connections, ground caps and resistors of one copy's half, with nodes renamed into the top net."""
    port = port_of(block)
    pins = {line.split()[1] for line in block if line.startswith("*I ")}

    def ours(name):
        return name == port or name in pins or name.partition(":")[0] == key

    def node(name):
        if name == port:
            return junction
        head, _, tail = name.partition(":")
        if head == key:
            numbers.setdefault((copy, tail), len(numbers) + 1)
            return f"{top}:{numbers[(copy, tail)]}"
        if name in pins and head in names:
            return f"{copy}/{names[head]}:{tail}"
        fail(f"node {name} is not on the net of {port}")

    connections = []
    caps = {}
    resistors = []
    section = None
    for line in block[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
        elif fields[0] == "*P":
            continue
        elif fields[0] == "*I":
            connections.append(" ".join(["*I", node(fields[1])] + fields[2:]))
        elif section == "*CAP" and len(fields) == 3 and ours(fields[1]):
            caps[node(fields[1])] = caps.get(node(fields[1]), 0.0) + float(fields[2])
        elif section == "*CAP" and len(fields) == 4:
            # Count a coupling capacitance to ground at this net's own node, as the timer does
            own = [name for name in fields[1:3] if ours(name)]
            if not own:
                fail(f"capacitance {line.strip()} reaches no node of the net of {port}")
            caps[node(own[0])] = caps.get(node(own[0]), 0.0) + float(fields[3])
        elif section == "*RES" and len(fields) == 4:
            resistors.append((node(fields[1]), node(fields[2]), fields[3]))
        else:
            fail(f"unparsed line in the net of {port}: {line.strip()}")
    return connections, caps, resistors


def split(path, out, copies, prefixes, designs):
    """Write each copy's nets, less the chain nets of the edge that the top joins, and return the
    header, the name map and the chain nets of both edges."""
    edges = {prefix: {} for prefix in prefixes}
    with open(path) as handle:
        header, names, first = read_header(handle)
        targets = {copy: open(os.path.join(out, f"{copy}.spef"), "w") for copy in copies}
        for copy, target in targets.items():
            design = designs.get(copy)
            target.writelines(re.sub(r'^\*DESIGN ".*"', f'*DESIGN "{design}"', line) if design else line
                              for line in header)
            target.write("*NAME_MAP\n")
            target.writelines(f"{key} {name}\n" for key, name in names.items())
            target.write("\n")
        for block, key in split_nets(handle, first):
            port = port_of(block) if key else None
            edge = next((prefix for prefix in prefixes if port and port.startswith(prefix)), None)
            if edge:
                edges[edge][port[len(edge):]] = (block, key)
            for copy, target in targets.items():
                if copies[copy] != edge:
                    target.writelines(block)
        for target in targets.values():
            target.close()
    return header, names, edges


def units(header):
    keys = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")
    return [line.split() for line in header if line.split()[:1] and line.split()[0] in keys]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--east-spef", help="parasitics of copy 1, when it comes from another build")
    parser.add_argument("--east-design", help="design name of copy 1's parasitics")
    parser.add_argument("--west", default="res_in_", help="prefix of the chain inputs")
    parser.add_argument("--east", default="res_out_", help="prefix of the chain outputs")
    parser.add_argument("--net", default="chain_", help="prefix of the top nets that join them")
    args = parser.parse_args()

    # Keep every net in each copy but the chain nets of its abutted edge, which the top joins
    os.makedirs(args.out, exist_ok=True)
    prefixes = (args.east, args.west)
    designs = {"copy1": args.east_design} if args.east_design else {}
    if args.east_spef:
        header, names, edges = split(args.spef, args.out, {"copy0": args.east}, prefixes, {})
        east_header, east_names, east_edges = split(args.east_spef, args.out, {"copy1": args.west}, prefixes, designs)
        if units(header) != units(east_header):
            fail(f"the units and delimiters of {args.east_spef} differ from those of {args.spef}")
        west = east_edges[args.west]
    else:
        header, names, edges = split(args.spef, args.out, {"copy0": args.east, "copy1": args.west}, prefixes, designs)
        east_names = names
        west = edges[args.west]
    east = edges[args.east]

    if not east or sorted(east) != sorted(west):
        fail(f"{len(east)} east and {len(west)} west chain nets do not pair up")

    # Join each pair at the abutted pin, which becomes one inner node of the top net
    with open(os.path.join(args.out, "chain.spef"), "w") as target:
        for line in header:
            target.write(re.sub(r'^\*DESIGN ".*"', '*DESIGN "chain_pair"', line))
        target.write("\n")
        for suffix in sorted(east):
            top = args.net + suffix
            numbers = {}
            junction = f"{top}:0"
            out_pins, out_caps, out_resistors = half(*east[suffix], names, "copy0", junction, top, numbers)
            in_pins, in_caps, in_resistors = half(*west[suffix], east_names, "copy1", junction, top, numbers)
            caps = dict(out_caps)
            for name, value in in_caps.items():
                caps[name] = caps.get(name, 0.0) + value
            target.write(f"*D_NET {top} {sum(caps.values()):.6g}\n*CONN\n")
            target.writelines(line + "\n" for line in out_pins + in_pins)
            target.write("*CAP\n")
            target.writelines(f"{index} {name} {value:.6g}\n" for index, (name, value) in enumerate(caps.items(), 1))
            target.write("*RES\n")
            target.writelines(f"{index} {first} {second} {value}\n"
                              for index, (first, second, value) in enumerate(out_resistors + in_resistors, 1))
            target.write("*END\n\n")
    print(f"join_spef: {len(east)} chain nets joined at the abutted pins, each copy's own nets in "
          f"{args.out}/copy0.spef and copy1.spef, the joined nets in {args.out}/chain.spef")


if __name__ == "__main__":
    main()
