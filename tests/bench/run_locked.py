#!/usr/bin/env python3
# Locked testbench on the RTL or a netlist

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
import kit_models  # noqa: E402

BENCH_TOP = "baalbek_scd_tb"
CHECK_LINE = re.compile(r"^ERROR at [\d.]+ ns \(clk cycle \d+\): (.*)$")
SIMULATOR_ERROR = re.compile(r"^(?:ERROR|Error|FATAL|Fatal)\b:?\s*(.*)$")
NOTE_LINE = re.compile(r"^\[([\d.]+) ns\] ")
VERDICTS = ("BENCH PASS", "BENCH FAIL")


def fail(message):
    print(f"bench: FAIL {message}")
    sys.exit(1)


def need(path, what):
    if not os.path.exists(os.path.join(ROOT, path)):
        fail(f"no {what} {path}")
    return path


def read_design(path, rtl_dir, sources):
    # Take the RTL files from rtl_dir, or from the list in sources, where one is given.
    with open(os.path.join(ROOT, need(path, "design description"))) as handle:
        data = json.load(handle)
    bench = data.get("bench") or fail(f"{path} lists no bench")
    if bench.get("top") != BENCH_TOP:
        fail(f"{path} names the bench top {bench.get('top')}, expected {BENCH_TOP}")
    if bench.get("inc"):
        fail(f"{path} lists bench include folders {bench['inc']}, which this runner does not pass")
    files = data["files"]
    if rtl_dir:
        files = [os.path.join(rtl_dir, os.path.basename(name)) for name in files]
    if sources:
        with open(os.path.join(ROOT, need(sources, "source list"))) as handle:
            files = [line.strip() for line in handle if line.strip()]
        if not files:
            fail(f"{sources} lists no file")
    for name in files:
        need(name, "design file")
    bench_files = [need(name, "bench file") for name in bench["files"]]
    for folder in bench.get("data") or []:
        need(folder, "bench data folder")
    return files, bench_files, data.get("macros") or []


def edit_copy(files, edit, folder):
    # Copy the RTL files and replace one text in one of them, which must hold it exactly once.
    parts = edit.split("::")
    if len(parts) != 3:
        fail(f"--edit takes FILE::OLD::NEW, not {edit}")
    name, old, new = parts
    os.makedirs(folder)
    copies = []
    edited = False
    for source in files:
        target = os.path.abspath(os.path.join(folder, os.path.basename(source)))
        with open(os.path.join(ROOT, source)) as handle:
            text = handle.read()
        if os.path.basename(source) == name:
            if text.count(old) != 1:
                fail(f"{source} holds '{old}' {text.count(old)} times, not once")
            text = text.replace(old, new)
            edited = True
        with open(target, "w") as handle:
            handle.write(text)
        copies.append(os.path.relpath(target, ROOT))
    if not edited:
        fail(f"no RTL file is named {name}")
    print(f"bench: {name} edited in the copy in {folder}: '{old}' is now '{new}'", flush=True)
    return copies


def simulate(command, log, timeout):
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {ROOT} && {shlex.join(command)}\n")
    print(f"bench: simulating, log in {log}", flush=True)
    lines = []
    latest = ["0"]
    start = time.time()
    stopped = threading.Event()
    timed_out = threading.Event()

    # Report the bench time once a minute.
    def heartbeat():
        while not stopped.wait(60):
            print(f"bench: {time.time() - start:.0f} s, bench time {latest[0]} ns", flush=True)

    threading.Thread(target=heartbeat, daemon=True).start()
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError as error:
        fail(f"the simulator did not start: {error}")

    def stop():
        timed_out.set()
        process.kill()

    timer = threading.Timer(timeout, stop)
    timer.start()
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            note = NOTE_LINE.match(line)
            if note:
                latest[0] = note.group(1)
            print("  " + line, flush=True)
    process.wait()
    timer.cancel()
    stopped.set()
    seconds = time.time() - start
    if timed_out.is_set():
        fail(f"the simulation ran past {timeout} s, see {log}")
    return lines, process.returncode, seconds


def main():
    parser = argparse.ArgumentParser(description="one run of the locked testbench on the RTL or a netlist")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL and the bench")
    parser.add_argument("--rtl", help="folder that holds the RTL files in place of those listed")
    parser.add_argument("--sources", help="file that lists the RTL files, one a line, in place of those listed")
    parser.add_argument("--netlist", help="a netlist to simulate instead of the RTL")
    parser.add_argument("--models", default="rtl/models", help="folder of the register file models")
    parser.add_argument("--plusargs", required=True, help="the run's plusargs, such as '+test=framecnt +seed=9'")
    parser.add_argument("--period", required=True, help="decoder clock period in ns, passed as +period_ns")
    parser.add_argument("--sim", required=True, help="simulator command, to which the file list and plusargs are added")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--edit", help="FILE::OLD::NEW: run on a copy of the RTL with one text of FILE replaced once")
    parser.add_argument("--trailer", help="regular expression of lines that may follow BENCH PASS, such as a summary "
                        "that the design prints in a final block")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    if args.rtl and args.sources:
        fail("--rtl and --sources both name the RTL, give one")
    files, bench_files, macros = read_design(args.design, args.rtl, args.sources)
    if args.edit:
        if args.netlist:
            fail("--edit changes the RTL and cannot go with --netlist")
        files = edit_copy(files, args.edit, os.path.join(args.out, "rtl"))
    models = [need(os.path.join(args.models, f"{name}.v"), "register file model") for name in macros]

    # Write the kit's cell models under every flavour that the netlist uses.
    cells = os.path.join(args.out, "asap7sc7p5t_L.v")
    if args.netlist:
        need(args.netlist, "netlist")
        known = kit_models.write_models(cells, kit_models.netlist_suffixes([args.netlist]))
        missing = kit_models.netlist_cells(args.netlist) - known
        if missing:
            fail("no model for " + ", ".join(sorted(missing)))
        design = [args.netlist]
        subject = args.netlist
    else:
        kit_models.write_models(cells)
        design = files
        subject = "the RTL in " + os.path.dirname(files[0])
    file_list = os.path.join(args.out, "bench.f")
    with open(file_list, "w") as handle:
        for name in [cells] + models + design + bench_files:
            handle.write(os.path.relpath(os.path.join(ROOT, name), ROOT) + "\n")

    # Run the bench.
    plusargs = shlex.split(args.plusargs) + [f"+period_ns={args.period}"]
    run = " ".join(plusargs)
    test = next((word.split("=", 1)[1] for word in plusargs if word.startswith("+test=")), "workload")
    print(f"bench: {run} on {subject}", flush=True)
    log = os.path.join(args.out, "bench.log")
    lines, code, seconds = simulate(shlex.split(args.sim) + [file_list] + plusargs, log, args.timeout)

    # Count the bench's failed checks and the simulator's own errors. The bench raises one
    # error of its own after BENCH FAIL, which is left out.
    failures = []
    for line in lines:
        check = CHECK_LINE.match(line)
        error = SIMULATOR_ERROR.match(line)
        if check:
            failures.append(check.group(1))
        elif error and not error.group(1).endswith(f"test {test} failed"):
            failures.append("simulator: " + error.group(1))
    for message in sorted(set(failures)):
        print(f"bench: {failures.count(message)} x {message}")
    verdicts = [line for line in lines if line in VERDICTS]
    trailer = re.compile(args.trailer) if args.trailer else None
    last = next((line for line in reversed(lines) if line.strip() and not (trailer and trailer.match(line))), "")
    if verdicts == ["BENCH FAIL"]:
        fail(f"{run}: the bench failed with {len(failures)} failure(s) after {seconds:.0f} s, see {log}")
    if code != 0 or verdicts != ["BENCH PASS"] or failures:
        fail(f"{run}: exit code {code}, verdicts {verdicts or 'none'}, {len(failures)} failure(s) after {seconds:.0f} s, "
             f"see {log}")
    if last != "BENCH PASS":
        fail(f"{run}: the last line is '{last}', not BENCH PASS, see {log}")
    print(f"bench: PASS, {run} on {subject} in {seconds:.0f} s")


if __name__ == "__main__":
    main()
