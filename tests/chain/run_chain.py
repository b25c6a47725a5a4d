#!/usr/bin/env python3
# Chain timing between two abutted copies

import argparse
import filecmp
import os
import re
import resource
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGN = "baalbek_scd"
MACROS = ("fakeregfile_128x64", "fakeregfile_64x64")
EAST = "_east"
SESSION = os.path.join(ROOT, "tests", "chain", "chain_timing.tcl")
TOP = os.path.join(ROOT, "tests", "chain", "chain_top.py")
JOIN = os.path.join(ROOT, "tests", "chain", "join_spef.py")
ALONE = os.path.join(ROOT, "tests", "chain", "block_hold.tcl")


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


def rename_netlist(source, target, cells):
    """Copy a netlist with its modules, and the instances of those and of cells, renamed."""
    with open(source) as handle:
        text = handle.read()
    modules = re.findall(r"^module\s+(\w+)", text, re.MULTILINE)
    if DESIGN not in modules:
        fail(f"{source} defines no module {DESIGN}")
    names = "|".join(sorted(set(modules) | set(cells)))
    text, defined = re.subn(rf"^(module\s+)({names})\b", rf"\g<1>\g<2>{EAST}", text, flags=re.MULTILINE)
    text, placed = re.subn(rf"^(\s+)({names})(\s+\S+\s*\()", rf"\g<1>\g<2>{EAST}\g<3>", text, flags=re.MULTILINE)
    with open(target, "w") as handle:
        handle.write(text)
    return defined, placed


def rename_liberty(source, target, cell):
    """Copy a Liberty file with its library and one cell renamed."""
    with open(need(source, "make views")) as handle:
        text = handle.read()
    text, libraries = re.subn(r'^(\s*library\s*\(\s*"?)(\w+)', rf"\g<1>\g<2>{EAST}", text, count=1,
                              flags=re.MULTILINE)
    text, cells = re.subn(rf'^(\s*cell\s*\(\s*"?){cell}\b', rf"\g<1>{cell}{EAST}", text, flags=re.MULTILINE)
    if libraries != 1 or cells != 1:
        fail(f"{source}: expected one library and one cell {cell}, found {libraries} and {cells}")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def session(args, method, corner, top, clock, out, east):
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
        if east:
            environment["CHAIN_EAST_MODEL"] = east["models"][corner]
    else:
        environment["CHAIN_NETLIST"] = args.netlist
        environment["CHAIN_SPEF_DIR"] = os.path.join(out, "spef")
        environment["CHAIN_KIT"] = args.kit
        environment["CHAIN_FLAVOURS"] = " ".join(args.flavours)
        environment["CHAIN_MACRO_VIEWS"] = args.macro_views
        for macro in MACROS:
            need(os.path.join(args.macro_views, f"{macro}_{corner}.lib"), "make macro-views")
        if east:
            environment["CHAIN_EAST_NETLIST"] = east["netlist"]
            environment["CHAIN_EAST_LIBRARIES"] = " ".join(east["macros"].get(corner, []))
    if args.offset is not None:
        environment["CHAIN_OFFSET"] = f"{args.offset:g}"
    if args.internal_hold and method == "netlist":
        environment["CHAIN_INTERNAL"] = "1"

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
        match = re.fullmatch(r"copy 0 is (\S+), copy 1 is (\S+)", rest)
        if match:
            result["cells"] = match.groups()
    for key in ("setup", "hold", "pins", "cells"):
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


def read_internal(path):
    """Worst hold and its startpoint at each endpoint, from an internal hold table."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = {}
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["endpoint", "hold_ps", "startpoint", "clock"]:
            fail(f"{path}: unexpected header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                rows[fields[0]] = (float(fields[1]), fields[2], fields[3])
            except (IndexError, ValueError):
                fail(f"{path}: unparsed row {fields}")
    if not rows:
        fail(f"{path} holds no endpoint")
    return rows


def unannotated(path):
    with open(path) as handle:
        match = re.search(r"Found (\d+) unannotated drivers", handle.read())
    if not match:
        fail(f"no count of unannotated drivers in {path}")
    return int(match.group(1))


def alone_session(args, corner, out):
    """Time the block alone with its own functional constraints and write its internal hold."""
    environment = {key: value for key, value in os.environ.items() if not key.startswith("CHAIN_")}
    environment.update({
        "CHAIN_CORNER": corner,
        "CHAIN_REPORTS": out,
        "CHAIN_THREADS": str(args.threads),
        "CHAIN_KIT": args.kit,
        "CHAIN_FLAVOURS": " ".join(args.flavours),
        "CHAIN_MACRO_VIEWS": args.macro_views,
        "CHAIN_NETLIST": args.netlist,
        "CHAIN_SPEF": args.spef,
        "CHAIN_SDC": os.path.join(args.views, f"{DESIGN}.func.sdc"),
    })
    log = os.path.join(out, f"alone_{corner}.log")
    command = shlex.split(args.tool) + [ALONE]
    print(f"chain-timing: alone_{corner}: {shlex.join(command)}", flush=True)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"alone_{corner} ran past {args.timeout} s")
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("chain:") or line.startswith("internal hold:"):
            print("  " + line, flush=True)
    if status != 0:
        print("\n".join(lines[-10:]))
        fail(f"alone_{corner}: the timer exited with {status}, see {log}")


def compare_internal(args, corner, out):
    """Copy 0's internal hold in the flat setup against the block alone, endpoint by endpoint."""
    flat = read_internal(os.path.join(out, f"internal_netlist_{corner}.tsv"))
    alone = read_internal(os.path.join(out, f"internal_alone_{corner}.tsv"))
    flat_missing = unannotated(os.path.join(out, f"annotation_netlist_{corner}.txt"))
    alone_missing = unannotated(os.path.join(out, f"annotation_alone_{corner}.txt"))
    if flat_missing > 2 * alone_missing:
        fail(f"{corner}: {flat_missing} drivers without parasitics in the flat setup, "
             f"against {alone_missing} in the block alone")
    # The flat setup clocks clk alone, so the endpoints of apb_clk are left out
    clocked = {end for end, row in alone.items() if row[2] == "clk"}
    common = sorted(set(flat) & clocked)
    if len(common) < 0.99 * len(clocked):
        fail(f"{corner}: only {len(common)} of {len(clocked)} clk endpoints of the block alone are timed in copy 0")
    print(f"  {corner}: {len(common)} of {len(clocked)} clk endpoints compared, {len(alone) - len(clocked)} "
          f"endpoints of other clocks left out", flush=True)
    alone = {end: alone[end] for end in clocked}
    differences = {end: flat[end][0] - alone[end][0] for end in common}
    worst_flat = min(flat, key=lambda end: flat[end][0])
    worst_alone = min(alone, key=lambda end: alone[end][0])
    lowest = min(differences, key=differences.get)
    highest = max(differences, key=differences.get)
    changed = sum(1 for value in differences.values() if abs(value) >= 0.05)
    print(f"chain-timing: {corner} internal hold of copy 0, flat {flat[worst_flat][0]:.2f} ps at {worst_flat} "
          f"(from {flat[worst_flat][1]}), alone {alone[worst_alone][0]:.2f} ps at {worst_alone} "
          f"(from {alone[worst_alone][1]}), difference of the worst {flat[worst_flat][0] - alone[worst_alone][0]:+.2f} ps",
          flush=True)
    print(f"  {corner}: {len(common)} endpoints in both, flat minus alone from {differences[lowest]:+.3f} ps ({lowest}) "
          f"to {differences[highest]:+.3f} ps ({highest}), {changed} differ by 0.05 ps or more", flush=True)
    table = os.path.join(out, f"internal_{corner}.tsv")
    with open(table, "w") as handle:
        handle.write("endpoint\tflat_ps\talone_ps\tflat_minus_alone_ps\n")
        for end in sorted(common, key=differences.get):
            handle.write(f"{end}\t{flat[end][0]:.3f}\t{alone[end][0]:.3f}\t{differences[end]:+.3f}\n")
    return flat[worst_flat][0], differences[lowest], lowest


parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/views", help="folder of the timing models and constraints")
parser.add_argument("--netlist", default="build/views/baalbek_scd.v", help="routed netlist")
parser.add_argument("--spef", default="build/layout/baalbek_scd.spef", help="extracted parasitics")
parser.add_argument("--macro-views", default="build/macro_views", help="register file views")
parser.add_argument("--east-views", help="views of copy 1, by default those of copy 0")
parser.add_argument("--east-netlist", help="routed netlist of copy 1")
parser.add_argument("--east-spef", help="extracted parasitics of copy 1")
parser.add_argument("--east-macro-views", help="register file views of copy 1")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"),
                    help="folder of the kit's cell libraries")
parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
parser.add_argument("--methods", nargs="+", default=["model", "netlist"], choices=["model", "netlist"])
parser.add_argument("--offset", type=float, help="clk of copy 1 later than copy 0 by this many ps")
parser.add_argument("--bits", type=int, default=144, help="chain pins between the copies")
parser.add_argument("--tool", required=True, help="command that runs a Tcl script in the timer")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=1800)
parser.add_argument("--internal-hold", action="store_true",
                    help="also compare copy 0's internal hold with the block timed alone")
parser.add_argument("--internal-budget", type=float, default=5.0,
                    help="ps that the flat setup may read an internal hold below the block alone")
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.chdir(ROOT)
if not args.tool.strip():
    fail("no timer command given")
os.makedirs(args.out, exist_ok=True)
out = os.path.abspath(args.out)

# Copy 1 takes copy 0's files unless it is given its own
files = ("views", "netlist", "spef", "macro_views")
for name in files:
    if getattr(args, "east_" + name) is None:
        setattr(args, "east_" + name, getattr(args, name))
mixed = any(os.path.realpath(getattr(args, "east_" + name)) != os.path.realpath(getattr(args, name))
            for name in files)

sdc = need(os.path.join(args.views, f"{DESIGN}.func.sdc"), "make views")
clock = read_clock(sdc)
print(f"chain-timing: clk {clock['period']:g} ps, uncertainty {clock['setup']:g} ps setup and "
      f"{clock['hold']:g} ps hold, from {sdc}", flush=True)

# Both copies run on one clk, so copy 1's constraints must give the same period and uncertainties
if mixed:
    east_sdc = need(os.path.join(args.east_views, f"{DESIGN}.func.sdc"), "make views")
    east_clock = read_clock(east_sdc)
    if east_clock != clock:
        fail(f"{east_sdc} gives clk " + ", ".join(f"{key} {east_clock[key]:g}" for key in clock) +
             f" ps where {sdc} gives " + ", ".join(f"{key} {clock[key]:g}" for key in clock))
if "netlist" in args.methods:
    for path, hint in ((args.netlist, "make views"), (args.spef, "the routed block's extraction"),
                       (args.east_netlist, "make views"), (args.east_spef, "the routed block's extraction")):
        need(path, hint)
    if not os.path.isdir(args.kit):
        fail(f"{args.kit} is not a folder (set FLOW_HOME)")
    args.flavours = netlist_flavours(args.netlist)
    if not args.flavours:
        fail(f"{args.netlist} holds no LVT or SLVT cell")
    if mixed:
        east_flavours = netlist_flavours(args.east_netlist)
        if not east_flavours:
            fail(f"{args.east_netlist} holds no LVT or SLVT cell")
        args.flavours = [flavour for flavour in ("LVT", "SLVT") if flavour in args.flavours + east_flavours]

# Rename copy 1's block, and its register files where their views differ, in copies of its own, so
# that each copy links to its own build. Both builds name the block and the register files alike.
east = None
if mixed:
    east_dir = os.path.join(out, "east")
    os.makedirs(east_dir, exist_ok=True)
    east = {"netlist": os.path.join(east_dir, f"{DESIGN}{EAST}.v"), "models": {}, "macros": {}}
    print(f"chain-timing: copy 0 is {args.netlist}, copy 1 is {args.east_netlist} as {DESIGN}{EAST}", flush=True)
    renamed_macros = []
    if "netlist" in args.methods:
        for corner in args.corners:
            for macro in MACROS:
                west_view = need(os.path.join(args.macro_views, f"{macro}_{corner}.lib"), "make macro-views")
                east_view = need(os.path.join(args.east_macro_views, f"{macro}_{corner}.lib"), "make macro-views")
                if not filecmp.cmp(west_view, east_view, shallow=False) and macro not in renamed_macros:
                    renamed_macros.append(macro)
        for corner in args.corners:
            east["macros"][corner] = [
                rename_liberty(os.path.join(args.east_macro_views, f"{macro}_{corner}.lib"),
                               os.path.join(east_dir, f"{macro}{EAST}_{corner}.lib"), macro)
                for macro in renamed_macros]
        print(f"chain-timing: register file views of copy 1 "
              f"{'renamed: ' + ' '.join(renamed_macros) if renamed_macros else 'the same as copy 0'}", flush=True)
    defined, placed = rename_netlist(need(args.east_netlist, "make views"), east["netlist"], renamed_macros)
    print(f"chain-timing: renamed {defined} module and {placed} instances in {east['netlist']}", flush=True)
    if "model" in args.methods:
        for corner in args.corners:
            east["models"][corner] = rename_liberty(os.path.join(args.east_views, f"{DESIGN}_{corner}.lib"),
                                                    os.path.join(east_dir, f"{DESIGN}{EAST}_{corner}.lib"), DESIGN)

# Write the top from the netlist's ports
top = os.path.join(out, "chain_pair.v")
command = [sys.executable, TOP, need(args.netlist, "make views"), "-o", top]
if east:
    command += ["--east-netlist", east["netlist"], "--east-module", DESIGN + EAST]
if subprocess.run(command).returncode != 0:
    fail("the top was not written")

# Split the block's parasitics between the copies, and join the chain nets at the abutted pins
if "netlist" in args.methods:
    command = [sys.executable, JOIN, args.spef, "--out", os.path.join(out, "spef")]
    if east:
        command += ["--east-spef", args.east_spef, "--east-design", DESIGN + EAST]
    if subprocess.run(command).returncode != 0:
        fail("the parasitics were not joined")

results = {}
linked = (DESIGN, DESIGN + EAST if east else DESIGN)
for method in args.methods:
    for corner in args.corners:
        results[(method, corner)] = session(args, method, corner, top, clock, out, east)
        if results[(method, corner)]["cells"] != linked:
            fail(f"{method} {corner}: the copies link to {' and '.join(results[(method, corner)]['cells'])}, "
                 f"expected {' and '.join(linked)}")

# Time the block alone at each corner and compare its internal hold with copy 0's
internal = {}
if args.internal_hold:
    if "netlist" not in args.methods or mixed:
        fail("--internal-hold needs the netlist method and two copies of one build")
    for corner in args.corners:
        alone_session(args, corner, out)
        internal[corner] = compare_internal(args, corner, out)

# Remove the large run-time copies
bulky = [os.path.join(out, "spef", f"{copy}.spef") for copy in ("copy0", "copy1")]
if east:
    bulky.append(east["netlist"])
for path in bulky:
    if os.path.exists(path):
        os.remove(path)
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
for corner, (worst, lowest, endpoint) in internal.items():
    if worst < 0:
        fail(f"negative internal hold slack {worst:.2f} ps in copy 0 at {corner}")
    if -lowest > args.internal_budget:
        fail(f"copy 0's internal hold reads {-lowest:.2f} ps lower flat than alone at {corner}, {endpoint} "
             f"(budget {args.internal_budget:g} ps)")
print("chain-timing: PASS")
