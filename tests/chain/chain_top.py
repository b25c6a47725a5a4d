#!/usr/bin/env python3
# Two abutted copies for flat timing

import argparse
import re
import sys

CHAIN = ("res_in_valid", "res_in_tag", "res_in_data")


def read_ports(netlist, module):
    """Return (direction, width text, name) for each port of the module's header."""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|reg|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
                break
    return ports


def partner(name):
    return name.replace("res_in_", "res_out_", 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", default="baalbek_scd")
    parser.add_argument("--east-netlist", help="netlist of copy 1, when it comes from another build")
    parser.add_argument("--east-module", help="module of copy 1, by default that of copy 0")
    parser.add_argument("--top", default="chain_pair")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    modules = {0: args.module, 1: args.east_module or args.module}

    # Copy 1 of another build must have the same ports in the same order
    if args.east_netlist:
        east_ports = read_ports(args.east_netlist, modules[1])
        if east_ports != ports:
            differ = sorted(set(east_ports) ^ set(ports))
            sys.exit(f"chain_top: the ports of {modules[1]} in {args.east_netlist} differ from those of "
                     f"{args.module} in {args.netlist}" + (f", first {differ[0]}" if differ else " in order"))

    names = {name: (direction, width) for direction, width, name in ports}
    missing = [name for name in CHAIN + tuple(partner(name) for name in CHAIN) + ("clk",) if name not in names]
    if missing:
        sys.exit(f"chain_top: {args.netlist} has no port {', '.join(missing)} on module {args.module}")
    for name in [name for name in names if name.startswith("res_in_")]:
        if partner(name) not in names or names[name][1] != names[partner(name)][1] or names[partner(name)][0] != "output":
            sys.exit(f"chain_top: {name} has no output {partner(name)} of its width")

    # Join copy 0's chain outputs to copy 1's chain inputs, and take the rest to top ports
    top_ports = []
    declarations = []
    wires = []
    connections = {0: [], 1: []}
    for direction, width, name in ports:
        bus = width + " " if width else ""
        for copy in (0, 1):
            if name == "clk":
                net = "clk"
            elif name.startswith("res_in_"):
                net = name if copy == 0 else "chain_" + name[len("res_in_"):]
            elif name.startswith("res_out_"):
                net = name if copy == 1 else "chain_" + name[len("res_out_"):]
            else:
                net = f"copy{copy}_{name}"
            connections[copy].append(f".{name}({net})")
            if net.startswith("chain_"):
                if copy == 0:
                    wires.append(f"  wire {bus}{net};")
            elif net not in top_ports:
                top_ports.append(net)
                declarations.append(f"  {direction} {bus}{net};")

    pair = args.module if modules[0] == modules[1] else f"{modules[0]} and {modules[1]}"
    lines = [f"// Two copies of {pair} with the result chain abutted, written by tests/chain/chain_top.py",
             f"module {args.top} ({', '.join(top_ports)});"]
    lines += declarations + wires
    for copy in (0, 1):
        lines.append(f"  {modules[copy]} copy{copy} (")
        lines.append(",\n".join("    " + text for text in connections[copy]))
        lines.append("  );")
    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"chain_top: {len(ports)} ports a copy, {len(top_ports)} top ports, "
          f"{len(wires)} chain buses joined, wrote {args.output}")


if __name__ == "__main__":
    main()
