#!/usr/bin/env python3
# Copy of a flat netlist without some output ports

import argparse
import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"drop_ports: no module {top}")
    header_end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = text[:start.end()] + ",\n    ".join(kept) + text[header_end:]

    # The nets stay as wires, so that the cells that drive them keep their outputs.
    body_start = header.index(");", start.end()) + 2
    body_end = header.index("endmodule", body_start)
    body = header[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports: found {count} declarations of output {port}")
    return header[:body_start] + body + header[body_end:]


def main():
    parser = argparse.ArgumentParser(description="copy a netlist without some output ports")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(drop_ports(text, args.top, args.port))
    print(f"drop_ports: {args.output} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
