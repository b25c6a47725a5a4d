#!/usr/bin/env python3
# Chain timing between two abutted copies

import argparse
import os
import re
import resource
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGN = "baalbek_scd"
SESSION = os.path.join(ROOT, "tests", "chain", "chain_timing.tcl")
TOP = os.path.join(ROOT, "tests", "chain", "chain_top.py")
JOIN = os.path.join(ROOT, "tests", "chain", "join_spef.py")


def fail(message):
    print(f"chain-timing: FAIL {message}", flush=True)
    sys.exit(1)


def need(path, hint):
    if not os.path.isfile(path):
        fail(f"{path} is missing ({hint})")
    return path


def netlist_flavours(path):
    """Threshold-voltage flavours of the netlist's cells, LVT first, by the end of the cell name."""
    instance = re.compile(r"^\s*\w+_ASAP7_75t_(L|SL)\s")
    tags = set()
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                tags.add(match.group(1))
    return [flavour for tag, flavour in (("L", "LVT"), ("SL", "SLVT")) if tag in tags]


def read_clock(sdc):
    """Period and uncertainties of clk from the block's functional constraints."""
    with open(sdc) as handle:
        text = handle.read()
    found = {}
    patterns = {
        "period": r"create_clock -name clk -period (\S+)",
        "setup": r"set_clock_uncertainty -setup (\S+) (?:clk|\[get_clocks \{?clk\}?\])\s*$",
        "hold": r"set_clock_uncertainty -hold (\S+) (?:clk|\[get_clocks \{?clk\}?\])\s*$",
    }
    for key, pattern in patterns.items():
        values = set(re.findall(pattern, text, re.MULTILINE))
        if len(values) != 1:
            fail(f"{sdc}: expected one {key} of clk, found {sorted(values) or 'none'}")
        found[key] = float(values.pop())
    return found


def session(args, method, corner, top, clock, out):
    # Pass only this run's settings, whatever the caller's environment holds
    environment = {key: value for key, value in os.environ.items() if not key.startswith("CHAIN_")}
    environment.update({
        "CHAIN_METHOD": method,
        "CHAIN_CORNER": corner,
        "CHAIN_TOP": top,
        "CHAIN_REPORTS": out,
        "CHAIN_THREADS": str(args.threads),
        "CHAIN_PERIOD": f"{clock['period']:g}",
        "CHAIN_SETUP_UNCERTAINTY": f"{clock['setup']:g}",
        "CHAIN_HOLD_UNCERTAINTY": f"{clock['hold']:g}",
    })
    if method == "model":
        environment["CHAIN_MODEL"] = need(os.path.join(args.views, f"{DESIGN}_{corner}.lib"), "make views")
    else:
        environment["CHAIN_NETLIST"] = args.netlist
        environment["CHAIN_SPEF_DIR"] = os.path.join(out, "spef")
        environment["CHAIN_KIT"] = args.kit
        environment["CHAIN_FLAVOURS"] = " ".join(args.flavours)
        environment["CHAIN_MACRO_VIEWS"] = args.macro_views
        for macro in ("fakeregfile_128x64", "fakeregfile_64x64"):
            need(os.path.join(args.macro_views, f"{macro}_{corner}.lib"), "make macro-views")
    if args.offset is not None:
        environment["CHAIN_OFFSET"] = f"{args.offset:g}"

    name = f"{method}_{corner}"
    log = os.path.join(out, f"{name}.log")
    command = shlex.split(args.tool) + [SESSION]
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {ROOT} && {shlex.join(command)}\n")
    print(f"chain-timing: {name}: {shlex.join(command)}", flush=True)
    started = time.time()
    lines = []
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError as error:
            fail(f"the timer did not start: {error}")
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith("chain:"):
                    print("  " + line.rstrip("\n"), flush=True)
            process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"{name} ran past {args.timeout} s")
    seconds = time.time() - started
    if process.returncode != 0:
        print("\n".join(lines[-10:]))
        fail(f"{name}: the timer exited with {process.returncode}, see {log}")
    return parse(name, lines, os.path.join(out, f"bits_{name}.tsv"), log, seconds, args.bits)


def check_annotation(name, report, bits):
    """Every chain driver of the joined nets must see its whole net."""
    drivers = set()
    with open(os.path.join(os.path.dirname(report), "spef", "chain.spef")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "*I" and fields[2] == "O":
                drivers.add(fields[1].replace(":", "/"))
    if len(drivers) != bits:
        fail(f"{name}: {len(drivers)} drivers in the joined chain nets, expected {bits}")
    if not os.path.isfile(report):
        fail(f"{name}: {report} is missing")
    with open(report) as handle:
        text = handle.read()
    if not re.search(r"Found \d+ partially unannotated drivers", text):
        fail(f"{name}: no count of partially annotated drivers in {report}")
    short = sorted(drivers & {line.strip() for line in text.splitlines()})
    if short:
        fail(f"{name}: {len(short)} chain drivers without their whole net, first {short[0]}")
    print(f"  {name}: all {len(drivers)} chain drivers see their whole joined net", flush=True)


def parse(name, lines, table, log, seconds, bits):
    result = {"seconds": seconds}
    prefix = "chain: " + name.replace("_", " ") + " "
    for line in lines:
        if not line.startswith(prefix):
            continue
        rest = line[len(prefix):]
        if rest.startswith("untimed ") or rest.startswith("no "):
            fail(f"{name}: {rest}")
        match = re.fullmatch(r"(setup|hold) (-?\d+\.\d+) from (\S+) to (\S+)", rest)
        if match:
            result[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))
        match = re.fullmatch(r"(\d+) chain pins between the copies", rest)
        if match:
            result["pins"] = int(match.group(1))
    for key in ("setup", "hold", "pins"):
        if key not in result:
            fail(f"{name}: no {key} line in {log}")
    if name.startswith("netlist"):
        check_annotation(name, os.path.join(os.path.dirname(table), f"annotation_{name}.txt"), bits)
    if not os.path.isfile(table):
        fail(f"{name}: {table} is missing")
    with open(table) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    if len(rows) != result["pins"] or result["pins"] != bits:
        fail(f"{name}: {len(rows)} rows in {table} for {result['pins']} chain pins, expected {bits}")
    for row in rows:
        try:
            float(row[1])
            float(row[3])
        except (IndexError, ValueError):
            fail(f"{name}: unparsed row in {table}: {row}")
    worst_setup = min(float(row[1]) for row in rows)
    worst_hold = min(float(row[3]) for row in rows)
    if abs(worst_setup - result["setup"][0]) > 0.01 or abs(worst_hold - result["hold"][0]) > 0.01:
        fail(f"{name}: the bit table's worst ({worst_setup}, {worst_hold}) differs from the worst path")
    result["bits"] = {row[0]: (float(row[1]), float(row[3])) for row in rows}
    return result


parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/views", help="folder of the timing models and constraints")
parser.add_argument("--netlist", default="build/views/baalbek_scd.v", help="routed netlist")
parser.add_argument("--spef", default="build/layout/baalbek_scd.spef", help="extracted parasitics")
parser.add_argument("--macro-views", default="build/macro_views", help="register file views")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"),
                    help="folder of the kit's cell libraries")
parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
parser.add_argument("--methods", nargs="+", default=["model", "netlist"], choices=["model", "netlist"])
parser.add_argument("--offset", type=float, help="clk of copy 1 later than copy 0 by this many ps")
parser.add_argument("--bits", type=int, default=144, help="chain pins between the copies")
parser.add_argument("--tool", required=True, help="command that runs a Tcl script in the timer")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.chdir(ROOT)
if not args.tool.strip():
    fail("no timer command given")
os.makedirs(args.out, exist_ok=True)
out = os.path.abspath(args.out)
sdc = need(os.path.join(args.views, f"{DESIGN}.func.sdc"), "make views")
clock = read_clock(sdc)
print(f"chain-timing: clk {clock['period']:g} ps, uncertainty {clock['setup']:g} ps setup and "
      f"{clock['hold']:g} ps hold, from {sdc}", flush=True)
if "netlist" in args.methods:
    for path, hint in ((args.netlist, "make views"), (args.spef, "the routed block's extraction")):
        need(path, hint)
    if not os.path.isdir(args.kit):
        fail(f"{args.kit} is not a folder (set FLOW_HOME)")
    args.flavours = netlist_flavours(args.netlist)
    if not args.flavours:
        fail(f"{args.netlist} holds no LVT or SLVT cell")

# Write the top from the netlist's ports
top = os.path.join(out, "chain_pair.v")
if subprocess.run([sys.executable, TOP, need(args.netlist, "make views"), "-o", top]).returncode != 0:
    fail("the top was not written")

# Split the block's parasitics between the copies, and join the chain nets at the abutted pins
if "netlist" in args.methods:
    joined = subprocess.run([sys.executable, JOIN, args.spef, "--out", os.path.join(out, "spef")])
    if joined.returncode != 0:
        fail("the parasitics were not joined")

results = {}
for method in args.methods:
    for corner in args.corners:
        results[(method, corner)] = session(args, method, corner, top, clock, out)
for copy in ("copy0", "copy1"):
    if os.path.exists(os.path.join(out, "spef", f"{copy}.spef")):
        os.remove(os.path.join(out, "spef", f"{copy}.spef"))
peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

# Report each run and the difference of the model from the netlist
summary = os.path.join(out, "summary.tsv")
with open(summary, "w") as handle:
    handle.write("method\tcorner\tsetup_ps\tsetup_endpoint\thold_ps\thold_endpoint\tseconds\n")
    for (method, corner), result in results.items():
        handle.write(f"{method}\t{corner}\t{result['setup'][0]:.2f}\t{result['setup'][2]}\t"
                     f"{result['hold'][0]:.2f}\t{result['hold'][2]}\t{result['seconds']:.1f}\n")
offset = "" if args.offset is None else f", copy 1 later by {args.offset:g} ps"
print(f"chain-timing: worst copy-to-copy slacks{offset} (ps)")
print(f"  {'method':8} {'corner':6} {'setup':>8} {'hold':>8} {'time':>7}  worst setup and hold endpoints")
for (method, corner), result in results.items():
    print(f"  {method:8} {corner:6} {result['setup'][0]:8.2f} {result['hold'][0]:8.2f} {result['seconds']:6.1f}s"
          f"  {result['setup'][2]}, {result['hold'][2]}")
for corner in args.corners:
    if ("model", corner) in results and ("netlist", corner) in results:
        model = results[("model", corner)]
        netlist = results[("netlist", corner)]
        print(f"chain-timing: {corner} model minus netlist: setup {model['setup'][0] - netlist['setup'][0]:+.2f} ps, "
              f"hold {model['hold'][0] - netlist['hold'][0]:+.2f} ps")
        # Compare the worst path through each chain pin as well
        for index, kind in enumerate(("setup", "hold")):
            differences = {pin: model["bits"][pin][index] - netlist["bits"][pin][index] for pin in netlist["bits"]}
            low = min(differences, key=differences.get)
            high = max(differences, key=differences.get)
            print(f"  {corner} {kind}, pin by pin: model minus netlist from {differences[low]:+.2f} ps ({low}) "
                  f"to {differences[high]:+.2f} ps ({high})")
print(f"chain-timing: peak memory of a timer session {peak:.0f} MB, wrote {summary}")

# The window of clk offsets that the chain takes, from the worst setup and hold
setup_key = min(results, key=lambda key: results[key]["setup"][0])
hold_key = min(results, key=lambda key: results[key]["hold"][0])
setup = results[setup_key]["setup"][0]
hold = results[hold_key]["hold"][0]
if args.offset is None:
    bound = "hold" if hold < setup else "setup"
    print(f"chain-timing: window of clk offsets [{-setup:.2f}, {hold:+.2f}] ps: copy 1's clk may arrive up to "
          f"{setup:.2f} ps before copy 0's (setup, {' '.join(setup_key)}) and up to {hold:.2f} ps after it "
          f"(hold, {' '.join(hold_key)}); {bound} binds")
if setup < 0:
    fail(f"negative setup slack {setup:.2f} ps at {' '.join(setup_key)}, {results[setup_key]['setup'][2]}")
if hold < 0:
    fail(f"negative hold slack {hold:.2f} ps at {' '.join(hold_key)}, {results[hold_key]['hold'][2]}")
print("chain-timing: PASS")
