#!/usr/bin/env python3
# Four-state check after reset, on the RTL or a netlist

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
import kit_models  # noqa: E402

BENCH = "tests/xcheck/xcheck_tb.sv"
SCOPE = "xcheck_tb.dut"
ORDERS = ("together", "separate")
RESET_CELLS = ("$sdff", "$sdffe", "$sdffce")
PLAIN_CELLS = ("$dff", "$dffe")
OR_CELLS = ("$or", "$logic_or", "$reduce_or", "$reduce_bool")
RESET_SYNC_FILE = "scd_reset_sync.sv"
GATE_CELL = "ICGx1_ASAP7_75t_L"
FLOP_NAME = re.compile(r"^(.*)\[(\d+)\]\$_\w+_$|^(.*)\$_\w+_$")


def fail(message):
    print(f"xcheck: FAIL {message}")
    sys.exit(1)


def design(rtl_dir="rtl"):
    # Files under rtl/ are taken from rtl_dir, such as a patched copy of rtl/
    with open(os.path.join(ROOT, "design.json")) as handle:
        data = json.load(handle)
    files = [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name
             for name in data["files"]]
    models = [os.path.join(rtl_dir, "models", f"{name}.v") for name in data.get("macros") or []]
    for name in files + models:
        if not os.path.exists(os.path.join(ROOT, name)):
            fail(f"no design file {name}")
    return data["top"], files, models


def rtl_registers(files, models, out):
    """Every register bit of the RTL, with its reset and the clock gates ahead of it."""
    script = os.path.join(out, "registers.ys")
    netlist = os.path.join(out, "registers.json")
    top, _, _ = design()
    with open(script, "w") as handle:
        handle.write("read_verilog -sv -lib tb/kit_cells.v " + " ".join(models) + "\n")
        handle.write(f"read_slang --top {top} --ignore-timing --ignore-assertions " + " ".join(files) + "\n")
        handle.write("proc\nflatten\nopt_clean\nopt_dff\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    log = os.path.join(out, "registers.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-s", script], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"reading the RTL for its registers failed, see {log}")
    with open(os.path.join(ROOT, netlist)) as handle:
        module = json.load(handle)["modules"][top]

    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, net.get("offset", 0) + index))
    gate_of_clock = {}
    gate_clock = {}
    drivers = {}
    domain_resets = set()
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            gate_of_clock.update((bit, name) for bit in cell["connections"]["GCLK"] if isinstance(bit, int))
            gate_clock[name] = cell["connections"]["CLK"][0]
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = cell
        if cell["type"] in PLAIN_CELLS and RESET_SYNC_FILE in cell.get("attributes", {}).get("src", ""):
            domain_resets.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    if not domain_resets:
        fail(f"no reset synchroniser flops from {RESET_SYNC_FILE} found")

    # A synchronous reset counts when a domain reset drives it, alone or ORed with other
    # conditions. A constant written under some other condition is not a reset.
    def from_domain_reset(bit, depth=0):
        if bit in domain_resets:
            return True
        cell = drivers.get(bit)
        if depth > 4 or cell is None or cell["type"] not in OR_CELLS:
            return False
        inputs = cell["connections"].get("A", []) + cell["connections"].get("B", [])
        return any(from_domain_reset(x, depth + 1) for x in inputs if isinstance(x, int))

    # Follow a clock back through the gates ahead of it
    def gates_ahead(bit):
        found = []
        while bit in gate_of_clock and gate_of_clock[bit] not in found:
            found.append(gate_of_clock[bit])
            bit = gate_clock[found[-1]]
        return found

    registers = []
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind not in RESET_CELLS and kind not in PLAIN_CELLS:
            continue
        clock = cell["connections"].get("CLK", [None])[0]
        reset = kind in RESET_CELLS and from_domain_reset(cell["connections"]["SRST"][0])
        for bit in cell["connections"]["Q"]:
            aliases = sorted(names.get(bit, []), key=lambda alias: (alias[0].count("."), alias[0]))
            if not aliases:
                continue
            registers.append({
                "aliases": aliases,
                "reset": reset,
                "gated": clock in gate_of_clock,
                "gates": gates_ahead(clock),
            })
    return registers


def read_vcd(path):
    """Full-value sections of a VCD file ($dumpvars, $dumpon), each as values by full name."""
    if not os.path.exists(path):
        fail(f"the simulation wrote no {path}")
    variables = {}
    scope = []
    sections = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width = int(words[2])
                low = 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = words[5].strip("[]").split(":")
                    low = min(int(bounds[0]), int(bounds[-1]))
                variables.setdefault(words[3], []).append((".".join(scope + [words[4]]), width, low))
            elif words[0] in ("$dumpvars", "$dumpon"):
                current = {}
            elif words[0] == "$dumpoff":
                current = None
            elif words[0] == "$end":
                if current is not None:
                    sections.append(current)
                current = None
            elif current is not None:
                if words[0][0] in "bB":
                    value, code = words[0][1:], words[1]
                else:
                    value, code = words[0][0], words[0][1:]
                current[code] = value.lower()

    snapshots = []
    for values in sections:
        by_name = {}
        for code, declared in variables.items():
            value = values.get(code)
            if value is None:
                continue
            for name, width, low in declared:
                if len(value) < width:
                    value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
                by_name[name] = (value, width, low)
        snapshots.append(by_name)
    return snapshots


def judge_gates(values, reset_gates, rtl_gates):
    # In a low phase of the clock in reset, every clock gate ahead of a register with a reset
    # must be enabled, so that the synchronous reset reaches the register whatever state the
    # gate woke in. Gates that hold only registers without a reset may stay closed.
    gates = {name[:-len(".GCLK")] for name in values if name.endswith(".GCLK")}
    closed = []
    free = 0
    for gate in sorted(gates):
        if ".dut." not in gate or gate.split(".dut.", 1)[1] not in rtl_gates:
            fail(f"the clock gate {gate} of the dump is not a gate of the RTL")
        enable = values.get(gate + ".ENA", ("?",))[0]
        if enable == "1":
            continue
        if gate.split(".dut.", 1)[1] in reset_gates:
            closed.append(f"{gate} (enable {enable})")
        else:
            free += 1
    return len(gates), closed, free


def bit_value(values, name, index):
    found = values.get(name)
    if found is None:
        return None
    value, width, low = found
    position = index - low
    if position < 0 or position >= width:
        return None
    return value[width - 1 - position]


def judge_rtl(registers, values):
    unknown = []
    missing = []
    counts = {"reset": 0, "gated": 0, "plain_unknown": 0, "plain": 0}
    for register in registers:
        value = None
        for name, index in register["aliases"]:
            value = bit_value(values, f"{SCOPE}.{name}", index)
            if value is not None:
                break
        label = "{}[{}]".format(*register["aliases"][0])
        if not register["reset"]:
            counts["plain"] += 1
            if value in ("x", "z"):
                counts["plain_unknown"] += 1
            continue
        counts["reset"] += 1
        counts["gated"] += register["gated"]
        if value is None:
            missing.append(label)
        elif value in ("x", "z"):
            unknown.append(label)
    return unknown, missing, counts


def judge_netlist(registers, values, netlist_flops, renamed=None):
    # The RTL's reset registers keep their names in the netlist as NAME[BIT]$_TYPE_, and a
    # flop's QN is its register's inverse, which is as unknown as the register.
    reset_bits = {}
    gated_bits = set()
    for register in registers:
        for name, index in register["aliases"]:
            if register["reset"]:
                reset_bits[(name, index)] = "{}[{}]".format(*register["aliases"][0])
                if register["gated"]:
                    gated_bits.add((name, index))
    found = {}
    counts = {"reset": 0, "gated": 0, "plain_unknown": 0, "plain": 0}
    unknown = []
    for flop in netlist_flops:
        match = FLOP_NAME.match(flop)
        key = (match.group(1), int(match.group(2))) if match and match.group(1) else (match.group(3) if match else flop, 0)
        if renamed and flop in renamed:
            key = renamed[flop]
        value = values.get(f"{SCOPE}.{flop}.QN", (None,))[0]
        if key in reset_bits:
            label = reset_bits[key]
            if label in found:
                continue
            found[label] = True
            counts["reset"] += 1
            counts["gated"] += key in gated_bits
            if value is None or value in ("x", "z"):
                unknown.append(flop if value is not None else flop + " (not dumped)")
        else:
            counts["plain"] += 1
            if value is None or value in ("x", "z"):
                counts["plain_unknown"] += 1
    missing = sorted(set(reset_bits.values()) - set(found))
    return unknown, missing, counts


def netlist_flop_names(netlist):
    flop = re.compile(r"^\s*(?:S?DFF|SDF)\w+_ASAP7_75t_S?L\s+\\?(\S+)\s")
    names = []
    with open(netlist) as handle:
        for line in handle:
            match = flop.match(line)
            if match and "$_" in match.group(1):
                names.append(match.group(1))
    return names


def netlist_flop_present(netlist, name):
    flop = re.compile(r"^\s*(?:S?DFF|SDF)\w+_ASAP7_75t_S?L\s+\\?(\S+)\s")
    with open(netlist) as handle:
        return any((match := flop.match(line)) and match.group(1) == name for line in handle)


def edit_copy(files, edit, out):
    # Apply FILE::OLD::NEW to a copy of one RTL file, for a run that must fail.
    target, old, new = edit.split("::")
    if target not in files:
        fail(f"{target} is not a design file")
    with open(os.path.join(ROOT, target)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        fail(f"'{old}' is not found exactly once in {target}")
    copy = os.path.join(out, "edited", os.path.basename(target))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"xcheck: {target} copied to {copy} with '{old}' replaced by '{new}'")
    return [copy if name == target else name for name in files]


def simulate(command, file_list, order, out, timeout):
    vcd = os.path.join(out, f"{order}.vcd")
    if os.path.exists(vcd):
        os.remove(vcd)
    log = os.path.join(out, f"{order}.log")
    full = shlex.split(command) + [file_list, f"+order={order}", f"+vcd={vcd}"]
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {ROOT} && {shlex.join(full)}\n")
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(full, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("xcheck:", "ERROR", "XCHECK")):
                    print("  " + line.rstrip("\n"))
            process.wait(timeout=timeout)
        except FileNotFoundError as error:
            fail(f"the simulator did not start: {error}")
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulation ran past {timeout} s")
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    ok = process.returncode == 0 and verdicts == ["XCHECK PASS"]
    if not ok:
        print(f"xcheck: the bench failed (exit code {process.returncode}, {verdicts or 'no verdict'}), see {log}")
    return ok, vcd, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="four-state simulation from X through both resets")
    parser.add_argument("--netlist", help="a netlist to check instead of the RTL")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--sim", required=True, help="simulator command, to which the file list and plusargs are added")
    parser.add_argument("--edit", help="FILE::OLD::NEW: check a copy of the RTL with one text replaced")
    parser.add_argument("--rtl", default="rtl", help="folder that holds the RTL in place of rtl/, such as a patched copy")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--renamed", action="append", default=[], metavar="FLOP=REGISTER",
                        help="a netlist flop that holds an RTL register under another name, such as a used spare")
    args = parser.parse_args()
    renamed = {}
    for entry in args.renamed:
        flop, _, register = entry.partition("=")
        match = re.match(r"^(.*)\[(\d+)\]$", register)
        if not flop or not register:
            fail(f"--renamed {entry} is not FLOP=REGISTER")
        renamed[flop] = (match.group(1), int(match.group(2))) if match else (register, 0)

    out = args.out
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    top, files, models = design(args.rtl)
    if args.edit:
        files = edit_copy(files, args.edit, out)

    print("xcheck: listing the registers of the RTL")
    registers = rtl_registers(files, models, out)
    reset_count = sum(1 for register in registers if register["reset"])
    gated_count = sum(1 for register in registers if register["reset"] and register["gated"])
    reset_gates = {gate for register in registers if register["reset"] for gate in register["gates"]}
    rtl_gates = {gate for register in registers for gate in register["gates"]}
    print(f"xcheck: {len(registers)} register bits, {reset_count} with a reset, {gated_count} of them behind a clock gate")
    if reset_count == 0:
        fail("no register with a reset was found")

    if args.netlist and not os.path.exists(args.netlist):
        fail(f"no netlist {args.netlist}")
    cells = os.path.join(out, "asap7sc7p5t_L.v")
    kit_models.write_models(cells, kit_models.netlist_suffixes([args.netlist] if args.netlist else []))
    if args.netlist:
        sources = [cells] + models + [args.netlist, BENCH]
        netlist_flops = netlist_flop_names(args.netlist)
        for flop in renamed:
            if not netlist_flop_present(args.netlist, flop):
                fail(f"no flop {flop} in {args.netlist}")
            netlist_flops.append(flop)
            print(f"xcheck: {flop} holds {renamed[flop][0]}[{renamed[flop][1]}]")
        print(f"xcheck: {len(netlist_flops)} flops in {args.netlist}")
        subject = args.netlist
    else:
        sources = [cells] + models + files + [BENCH]
        subject = "the RTL" if args.rtl == "rtl" else f"the RTL in {args.rtl}"
    file_list = os.path.join(out, "xcheck.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.relpath(os.path.join(ROOT, name), ROOT) for name in sources) + "\n")

    failures = 0
    for order in ORDERS:
        print(f"xcheck: {subject}, resets {order}")
        ok, vcd, seconds = simulate(args.sim, file_list, order, out, args.timeout)
        failures += not ok
        snapshots = read_vcd(vcd)
        if len(snapshots) != 2:
            fail(f"{vcd} holds {len(snapshots)} pictures, expected one in reset and one after it")
        gate_count, closed, free = judge_gates(snapshots[0], reset_gates, rtl_gates)
        print(f"xcheck: {gate_count} clock gates in reset, {len(closed)} ahead of a register with a reset not "
              f"enabled, {free} closed that hold no register with a reset")
        if gate_count == 0:
            failures += 1
            print("xcheck: no clock gate found in the dump")
        for name in closed[:20]:
            print(f"  clock gate not enabled in reset: {name}")
        failures += bool(closed)
        values = snapshots[1]
        if args.netlist:
            unknown, missing, counts = judge_netlist(registers, values, netlist_flops, renamed)
        else:
            unknown, missing, counts = judge_rtl(registers, values)
        print(f"xcheck: {counts['reset']} reset register bits checked after reset, {counts['gated']} of them gated, "
              f"{len(unknown)} unknown; {counts['plain_unknown']} of {counts['plain']} bits without a reset still unknown "
              f"({seconds:.0f} s)")
        if missing:
            failures += 1
            print(f"xcheck: {len(missing)} reset register bits not found in the dump (a netlist older than the RTL?), "
                  f"such as {', '.join(missing[:5])}")
        if unknown:
            failures += 1
            for name in unknown[:20]:
                print(f"  unknown after reset: {name}")
    if failures:
        fail(f"{failures} problem(s) on {subject}")
    print(f"xcheck: PASS on {subject}")


if __name__ == "__main__":
    main()
