#!/usr/bin/env python3
# Lock-step runs of the locked testbench

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
SUMMARY = re.compile(r"^LOCKSTEP (\d+) clk cycles and (\d+) apb_clk cycles compared, (\d+) differences, "
                     r"(\d+) clk cycles apart before the resets$")
DIFFERENCE = re.compile(r"^LOCKSTEP DIFFERENCE at .*$")
TRAILER = r"^LOCKSTEP \d+ clk cycles"

# Random runs on top of the design's own: the seeds follow the highest seed of its runs.
RANDOM_TESTS = ("+test=stalls", "+test=apb", "+test=resets", "+test=random_start +start=together",
                "+test=random_start +start=separate")

# The twin drops the fifth load of the leaf gate in lane 0's 32-node stage. Each text
# must stand exactly once in its file of the revision.
TWIN_LOAD = 5
TWIN_EDITS = [
    ("baalbek_scd.sv",
     "    scd_lane u_lane (",
     f"    scd_lane #(.SKIPPED_LOAD(i == 0 ? {TWIN_LOAD} : 0)) u_lane ("),
    ("scd_lane.sv",
     "module scd_lane (",
     "module scd_lane #(parameter int SKIPPED_LOAD = 0) ("),
    ("scd_lane.sv",
     "    scd_lane_node32 u_node32 (",
     "    scd_lane_node32 #(.SKIPPED_LOAD(SKIPPED_LOAD)) u_node32 ("),
    ("scd_lane_node32.sv",
     "module scd_lane_node32 (",
     "module scd_lane_node32 #(parameter int SKIPPED_LOAD = 0) ("),
    ("scd_lane_node32.sv",
     "    // leaf clock gate\n",
     "    // count the leaf loads\n"
     "    int leaf_loads = 0;\n"
     "\n"
     "    always @(posedge clk) begin\n"
     "        if (leaf_enable === 1'b1)\n"
     "            leaf_loads <= leaf_loads + 1;\n"
     "    end\n"
     "\n"
     "    // leaf clock gate\n"),
    ("scd_lane_node32.sv",
     "        .enable      (leaf_enable),",
     "        .enable      (leaf_enable & (leaf_loads + 1 != SKIPPED_LOAD)),"),
]


def fail(message):
    print(f"lockstep: FAIL {message}", flush=True)
    sys.exit(1)


def bench_runs(design, seeds):
    with open(os.path.join(ROOT, design)) as handle:
        listed = json.load(handle)["bench"]["plusargs"]
    if not listed:
        fail(f"{design} lists no bench run")
    used = [int(seed) for plusargs in listed for seed in re.findall(r"\+seed=(\d+)", plusargs)]
    first = max(used) + 1
    runs = list(listed)
    for test in RANDOM_TESTS:
        for seed in range(first, first + seeds):
            plusargs = f"{test} +seed={seed}"
            # Verilator's own start state, which the four-state simulator does not read
            if "random_start" in test:
                plusargs += f" +verilator+rand+reset+2 +verilator+seed+{seed}"
            runs.append(plusargs)
    return runs


def run_name(plusargs):
    words = [word.split("=", 1)[1] for word in plusargs.split() if word.startswith(("+test=", "+start=", "+seed="))]
    return "_".join(words)


def make_twin(revision, folder):
    # Copy the revision and edit the copy, never the revision itself.
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    shutil.copytree(os.path.join(ROOT, revision), folder)
    for name, old, new in TWIN_EDITS:
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            fail(f"the twin's text '{old.strip()}' stands {text.count(old)} times in {name}, not once")
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))
    print(f"lockstep: twin in {folder}, lane 0's leaf gate misses load {TWIN_LOAD} after the start", flush=True)
    return os.path.relpath(folder, ROOT)


def one_run(index, plusargs, args, sources, total):
    name = run_name(plusargs)
    folder = os.path.join(args.out, "runs", name)
    log = folder + ".log"
    command = [sys.executable, os.path.join(ROOT, "tests", "bench", "run_locked.py"), "--design", args.design,
               "--sources", sources, "--models", args.models, "--plusargs", plusargs, "--period", args.period,
               "--sim", args.sim, "--out", folder, "--trailer", TRAILER, "--timeout", str(args.timeout)]
    random_start = bool(args.random_sim) and "+test=random_start" in plusargs
    if random_start:
        seed = re.search(r"\+seed=(\d+)", plusargs).group(1)
        command[command.index("--sim") + 1] = args.random_sim.replace("{seed}", seed)
    start = time.time()
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start

    # Read the verdicts of the bench and of the wrapper.
    with open(log) as handle:
        lines = [line.rstrip("\n").strip() for line in handle]
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    differences = [line for line in lines if DIFFERENCE.match(line)]
    bench_passed = "BENCH PASS" in lines
    result = {"name": name, "plusargs": plusargs, "seconds": seconds, "log": log, "clk": 0, "apb": 0, "apart": 0,
              "differences": differences, "bench_passed": bench_passed}
    if len(summaries) == 1:
        result["clk"] = int(summaries[0].group(1))
        result["apb"] = int(summaries[0].group(2))
        result["apart"] = int(summaries[0].group(4))
    if differences or (summaries and int(summaries[0].group(3))):
        verdict = "lock-step difference"
    elif len(summaries) != 1:
        verdict = "no lock-step summary"
    elif result["clk"] == 0 or result["apb"] == 0:
        verdict = "no compared cycle"
    elif random_start and result["apart"] == 0:
        verdict = "no random start"
    elif code != 0 or not bench_passed:
        verdict = "bench failure"
    else:
        verdict = "PASS"
    result["verdict"] = verdict
    print(f"lockstep: [{index + 1}/{total}] {plusargs}: {verdict}, {result['clk']} clk and {result['apb']} apb_clk "
          f"cycles compared in {seconds:.0f} s" + (f", {result['apart']} cycles apart before the resets" if random_start
                                                    else ""), flush=True)
    if differences:
        print(f"lockstep:   {differences[0]}", flush=True)
    elif verdict != "PASS":
        last = next((line for line in reversed(lines) if line.startswith("bench: FAIL")), "no verdict line")
        print(f"lockstep:   {last}, see {log}", flush=True)
    return result


def main():
    parser = argparse.ArgumentParser(description="run the locked testbench on release 1.1 and the revision in lock-step")
    parser.add_argument("--reference", required=True, help="RTL folder of release 1.1")
    parser.add_argument("--revision", required=True, help="RTL folder of the revision")
    parser.add_argument("--design", required=True, help="design description whose bench runs are taken")
    parser.add_argument("--models", required=True, help="folder of the register file models")
    parser.add_argument("--sim", required=True, help="simulator command, to which the file list and plusargs are added")
    parser.add_argument("--random-sim", help="simulator command for the random_start runs, which starts the design "
                        "from random values drawn from the seed that stands for {seed}")
    parser.add_argument("--period", default="0.709", help="decoder clock period in ns")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--seeds", type=int, default=4, help="random seeds added to each random test")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time")
    parser.add_argument("--cpus", type=int, default=4, help="CPUs that the runs are pinned to")
    parser.add_argument("--only", help="run only the runs whose plusargs contain this text")
    parser.add_argument("--twin", action="store_true", help="compare the twin with a missed leaf load instead")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a run may take")
    args = parser.parse_args()

    if not args.sim.strip():
        fail("the simulator command is empty")
    if args.random_sim is not None and "{seed}" not in args.random_sim:
        fail(f"the random-start command '{args.random_sim}' has no {{seed}}")
    for folder in (args.reference, args.revision, args.models):
        if not os.path.isdir(os.path.join(ROOT, folder)):
            fail(f"no folder {folder}")

    # Pin this runner and every simulation below it.
    allowed = sorted(os.sched_getaffinity(0))
    if len(allowed) < args.cpus:
        fail(f"only {len(allowed)} CPUs are allowed, {args.cpus} asked for")
    cpus = allowed[-args.cpus:]
    os.sched_setaffinity(0, cpus)
    print(f"lockstep: runs pinned to CPUs {','.join(map(str, cpus))}, {args.jobs} at a time", flush=True)

    # Write the renamed copies and the wrapper.
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(os.path.join(args.out, "runs"))
    revision = make_twin(args.revision, os.path.join(args.out, "twin")) if args.twin else args.revision
    generated = os.path.join(args.out, "sources")
    code = subprocess.run([sys.executable, os.path.join(HERE, "make_lockstep.py"), "--reference", args.reference,
                           "--revision", revision, "--out", generated], cwd=ROOT).returncode
    if code != 0:
        fail("the wrapper was not written")
    sources = os.path.relpath(os.path.join(generated, "sources.f"), ROOT)

    # Choose the runs.
    runs = bench_runs(args.design, args.seeds)
    if args.only:
        runs = [plusargs for plusargs in runs if args.only in plusargs]
    if not runs:
        fail(f"no run contains '{args.only}'")
    names = [run_name(plusargs) for plusargs in runs]
    if len(set(names)) != len(names):
        fail(f"two runs share a name: {names}")
    print(f"lockstep: {len(runs)} runs at {args.period} ns, logs in {os.path.join(args.out, 'runs')}", flush=True)

    # Run them.
    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(one_run, index, plusargs, args, sources, len(runs)) for index, plusargs in enumerate(runs)]
        results = [future.result() for future in futures]
    seconds = time.time() - start

    # Sum up.
    clk_cycles = sum(result["clk"] for result in results)
    apb_cycles = sum(result["apb"] for result in results)
    failed = [result for result in results if result["verdict"] != "PASS"]
    print(f"lockstep: {'run':<60} {'clk':>8} {'apb_clk':>8}  verdict")
    for result in results:
        print(f"lockstep: {result['plusargs']:<60} {result['clk']:>8} {result['apb']:>8}  {result['verdict']}")
    totals = f"{len(runs)} runs, {clk_cycles} clk cycles and {apb_cycles} apb_clk cycles compared in {seconds:.0f} s"
    if failed:
        kinds = sorted(set(result["verdict"] for result in failed))
        first = next((result for result in failed if result["differences"]), failed[0])
        detail = first["differences"][0] if first["differences"] else first["log"]
        fail(f"{len(failed)} of {totals}, {', '.join(kinds)}; first in {first['plusargs']}: {detail}")
    print(f"lockstep: PASS, {totals}")


if __name__ == "__main__":
    main()
