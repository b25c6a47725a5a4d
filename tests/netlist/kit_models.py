#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import glob
import os
import re
import sys

# The platform's models carry the RVT names, the netlists use the LVT cells, and the SLVT
# cells where a speed grade repairs with them, of the same function. The copy under build/
# renames them at run time and is never committed.
SOURCE_SUFFIX = "_ASAP7_75t_R"
TARGET_SUFFIX = "_ASAP7_75t_L"
FLAVOUR_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def model_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("kit_models: FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def write_models(output, suffixes=(TARGET_SUFFIX,)):
    sources = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(model_dir(), f"asap7sc7p5t_{group}_RVT_*.v")))
        if len(found) != 1:
            sys.exit(f"kit_models: expected one {group} model file in {model_dir()}, found {len(found)}")
        sources += found
    pattern = re.compile(re.escape(SOURCE_SUFFIX) + r"\b")
    modules = set()
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output + ".new", "w") as out:
        for suffix in suffixes:
            for source in sources:
                with open(source) as handle:
                    text = pattern.sub(suffix, handle.read())
                modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
                out.write(text)
                out.write("\n")
    os.replace(output + ".new", output)
    print(f"kit_models: {len(modules)} cell models from {len(sources)} files in {output}")
    return modules


def netlist_suffixes(netlists):
    """The flavour suffixes of the cells of these netlists, LVT always among them."""
    used = {TARGET_SUFFIX}
    for netlist in netlists:
        used |= {cell[cell.rindex("_ASAP7_75t_"):] for cell in netlist_cells(netlist)}
    return tuple(suffix for suffix in FLAVOUR_SUFFIXES if suffix in used)


def netlist_cells(netlist):
    cells = set()
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s")
    with open(netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description="write the kit's cell models under the netlist's cell names")
    parser.add_argument("output")
    parser.add_argument("--netlist", action="append", default=[], help="fail if a cell of this netlist has no model")
    args = parser.parse_args()
    modules = write_models(args.output, netlist_suffixes(args.netlist))
    missing = set()
    for netlist in args.netlist:
        missing |= netlist_cells(netlist) - modules
    if missing:
        sys.exit("kit_models: no model for " + ", ".join(sorted(missing)))


if __name__ == "__main__":
    main()
