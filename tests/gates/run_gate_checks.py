#!/usr/bin/env python3
# Clock gate checks on the low-power revision

import argparse
import json
import os
import re
import shlex
import shutil
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "bench"))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
import run_locked  # noqa: E402
import kit_models  # noqa: E402

RUNS = ["+test=workload", "+test=nodes", "+test=stalls +seed=3", "+test=resets +seed=5"]
CHECK_FILE = "tests/gates/gate_check.sv"
FAULTS_SHOWN = 12
SIMULATOR_ERROR = re.compile(r"^(?:ERROR|Error|FATAL|Fatal)\b:?\s*(.*)$")
JUDGED = re.compile(r"^gate check: (\d+) frame\(s\) judged, (\d+) cut by a reset$")
LANE_SUMMARY = re.compile(r"^gate check: lane (\d+) judged (\d+) frame\(s\), (\d+) cut, (\d+) mismatch\(es\); "
                          r"edges a frame, (.*)$")
FIFO_SUMMARY = re.compile(r"^gate check: result FIFO, (\d+) cycles judged, (\d+) pushes .*, (\d+) beats from the lanes")


def fail(message):
    print(f"gates: FAIL {message}", flush=True)
    sys.exit(1)


def read_design(path):
    with open(os.path.join(ROOT, path)) as handle:
        data = json.load(handle)
    bench = data.get("bench") or fail(f"{path} lists no bench")
    if bench.get("top") != run_locked.BENCH_TOP:
        fail(f"{path} names the bench top {bench.get('top')}, expected {run_locked.BENCH_TOP}")
    return data["files"], bench["files"], data.get("macros") or []


def copy_sources(source, folder, edits):
    # Copy the revision's RTL, apply each FILE::OLD::NEW once, and add the checks.
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    shutil.copytree(os.path.join(ROOT, source), folder)
    for edit in edits:
        parts = edit.split("::")
        if len(parts) != 3:
            fail(f"--edit takes FILE::OLD::NEW, not {edit}")
        name, old, new = parts
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"no RTL file {name} in {source}")
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            fail(f"{name} holds '{old}' {text.count(old)} times, not once")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
        print(f"gates: {name} edited in the copy: '{old}' is now '{new}'", flush=True)
    shutil.copy(os.path.join(ROOT, CHECK_FILE), folder)


def judge(lines, code):
    # Return the run's faults and its figures from the log lines.
    faults = []
    verdicts = [line for line in lines if line in run_locked.VERDICTS]
    if verdicts != ["BENCH PASS"]:
        faults.append(f"bench verdicts {verdicts or 'none'}")
    for line in lines:
        check = run_locked.CHECK_LINE.match(line)
        error = SIMULATOR_ERROR.match(line)
        if check:
            faults.append("bench: " + check.group(1))
        elif error:
            faults.append(error.group(1))
    if code != 0:
        faults.append(f"exit code {code}")
    judged = [JUDGED.match(line) for line in lines if JUDGED.match(line)]
    lanes = [LANE_SUMMARY.match(line) for line in lines if LANE_SUMMARY.match(line)]
    fifo = [FIFO_SUMMARY.match(line) for line in lines if FIFO_SUMMARY.match(line)]
    if len(judged) != 1 or len(fifo) != 1 or not lanes:
        faults.append("the checks printed no summary at the end of the run")
        return faults, None
    frames = int(judged[0].group(1))
    if frames == 0:
        faults.append("no frame was judged")
    if sum(int(lane.group(2)) for lane in lanes) != frames:
        faults.append("the lanes' judged frames do not add up to the total")
    figures = {"frames": frames, "cut": int(judged[0].group(2)), "pushes": int(fifo[0].group(2)),
               "beats": int(fifo[0].group(3)), "lanes": {int(lane.group(1)): lane.group(5) for lane in lanes}}
    return faults, figures


def gate_ranges(lanes):
    # Merge the lanes' ranges of edges a frame, gate by gate.
    ranges = {}
    for counts in lanes.values():
        for gate, lowest, highest in re.findall(r"(\S+) (\d+)\.\.(\d+)", counts):
            low, high = ranges.get(gate, (int(lowest), int(highest)))
            ranges[gate] = (min(low, int(lowest)), max(high, int(highest)))
    return ranges


def main():
    parser = argparse.ArgumentParser(description="locked testbench runs with the clock gate checks bound in")
    parser.add_argument("--design", default="lp/design.json", help="design description of the revision")
    parser.add_argument("--rtl", default="build/lp/src/rtl", help="the revision's RTL folder, which is copied")
    parser.add_argument("--models", default="rtl/models", help="folder of the register file models")
    parser.add_argument("--sim", required=True, help="simulator command, to which the file list and plusargs are added")
    parser.add_argument("--period", default="0.709", help="decoder clock period in ns")
    parser.add_argument("--run", action="append", help="plusargs of one run, the four standard runs if none")
    parser.add_argument("--edit", action="append", default=[], help="FILE::OLD::NEW, applied once to the copy")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Prepare the copy and the file list.
    os.makedirs(args.out, exist_ok=True)
    design, bench, macros = read_design(args.design)
    copy = os.path.join(args.out, "rtl")
    copy_sources(args.rtl, copy, args.edit)
    cells = os.path.join(args.out, "asap7sc7p5t_L.v")
    kit_models.write_models(cells)
    models = [run_locked.need(os.path.join(args.models, f"{name}.v"), "register file model") for name in macros]
    sources = [os.path.join(copy, os.path.basename(name)) for name in design]
    sources.append(os.path.join(copy, os.path.basename(CHECK_FILE)))
    bench = [run_locked.need(name, "bench file") for name in bench]
    file_list = os.path.join(args.out, "bench.f")
    with open(file_list, "w") as handle:
        for name in [cells] + models + sources + bench:
            handle.write(os.path.relpath(os.path.join(ROOT, name), ROOT) + "\n")
    print(f"gates: {len(sources)} RTL files with the checks in {copy}", flush=True)

    # Run the bench once for each set of plusargs.
    results = []
    for run in args.run or RUNS:
        plusargs = shlex.split(run) + [f"+period_ns={args.period}"]
        name = "_".join(word.lstrip("+").replace("=", "_") for word in shlex.split(run))
        log = os.path.join(args.out, name + ".log")
        print(f"gates: {run} at {args.period} ns", flush=True)
        lines, code, seconds = run_locked.simulate(shlex.split(args.sim) + [file_list] + plusargs, log, args.timeout)
        faults, figures = judge(lines, code)
        for fault in faults[:FAULTS_SHOWN]:
            print(f"gates: {run}: {fault}", flush=True)
        if len(faults) > FAULTS_SHOWN:
            print(f"gates: {run}: {len(faults) - FAULTS_SHOWN} more fault(s) in {log}", flush=True)
        if figures:
            print(f"gates: {run}: {figures['frames']} frame(s) judged, {figures['cut']} cut, {figures['pushes']} "
                  f"pushes for {figures['beats']} beats, {seconds:.0f} s", flush=True)
            for gate, (lowest, highest) in gate_ranges(figures["lanes"]).items():
                print(f"gates: {run}: {gate} {lowest}..{highest} edges a frame", flush=True)
        results.append((run, not faults, seconds))

    # Summarize.
    for run, passed, seconds in results:
        print(f"gates: {'pass' if passed else 'FAIL'} {run} ({seconds:.0f} s)")
    failed = [run for run, passed, _ in results if not passed]
    if failed:
        fail(f"{len(failed)} of {len(results)} run(s): {', '.join(failed)}")
    print(f"gates: PASS, {len(results)} run(s)")


if __name__ == "__main__":
    started = time.time()
    main()
    print(f"gates: {time.time() - started:.0f} s in all")
