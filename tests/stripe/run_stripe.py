#!/usr/bin/env python3
# Stripe bench runner

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT_CELLS = "tb/kit_cells.v"
BENCH_FILES = ["tb/scd_tb_pkg.sv", "tests/stripe/stripe_tb.sv"]

# name, plusargs, seed of the random start and of the bench
RUNS = [
    ("stripe_shift_late", "+test=stripe +clocks=shift +late_sync=all", 1),
    ("stripe_shift", "+test=stripe +clocks=shift +late_sync=none", 2),
    ("stripe_func_late", "+test=stripe +clocks=func +late_sync=all", 3),
    ("single_func", "+test=single +clocks=func", 4),
]

# The stripe reset one clk edge shorter than its minimum, which must fail
SHORTENED = [
    ("stripe_shift_late_short", "+test=stripe +clocks=shift +late_sync=all +shorten_edges=1", 1),
]


def fail(message):
    print(f"stripe-bench: FAIL {message}", flush=True)
    sys.exit(1)


def write_file_list(out):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = [f"rtl/models/{name}.v" for name in design.get("macros") or []]
    sources = [KIT_CELLS] + models + design["files"] + BENCH_FILES
    missing = [name for name in sources if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        fail(f"missing source files: {', '.join(missing)}")
    path = os.path.join(out, "stripe.f")
    with open(path, "w") as handle:
        handle.write("\n".join(sources) + "\n")
    return path


def simulate(command, file_list, name, plusargs, seed, out, timeout):
    log = os.path.join(out, f"{name}.log")
    full = shlex.split(command.format(seed=seed)) + [file_list] + plusargs.split() + [f"+seed={seed}"]
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {ROOT} && {shlex.join(full)}\n")
    print(f"stripe-bench: {name}: {plusargs} +seed={seed}", flush=True)
    started = time.time()
    lines = []
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(full, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError as error:
            fail(f"the simulator did not start: {error}")
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("stripe:", "ERROR")):
                    print("  " + line.rstrip("\n"), flush=True)
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"{name} ran past {timeout} s")
    seconds = time.time() - started
    verdicts = [line for line in lines if line in ("STRIPE PASS", "STRIPE FAIL")]
    passed = process.returncode == 0 and verdicts == ["STRIPE PASS"] and not any(
        line.startswith("ERROR") for line in lines)
    if passed:
        print(f"stripe-bench: {name} passed in {seconds:.1f} s", flush=True)
    else:
        first = next((line for line in lines if line.startswith("ERROR")), "no ERROR line")
        print(f"stripe-bench: {name} failed in {seconds:.1f} s (exit code {process.returncode}, "
              f"{verdicts or 'no verdict'}): {first}, see {log}", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="simulation of twelve abutted copies of the decoder")
    parser.add_argument("--sim", required=True,
                        help="simulator command with {seed} for its random start, to which the file list and "
                             "plusargs are added")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--only", help="run only the runs whose name contains this text")
    parser.add_argument("--shortened", action="store_true",
                        help="run only the stripe reset one edge shorter than its minimum")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    if not args.sim.strip():
        fail("no simulator command (STRIPE_SIM_CMD is empty, tools/ defines it)")
    if "{seed}" not in args.sim:
        fail("the simulator command has no {seed}, so the copies would not start from a random state")
    out = os.path.join(ROOT, args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    file_list = write_file_list(out)

    runs = SHORTENED if args.shortened else RUNS
    if args.only:
        runs = [run for run in runs if args.only in run[0]]
    if not runs:
        fail("no run selected")
    passed = 0
    started = time.time()
    for name, plusargs, seed in runs:
        passed += simulate(args.sim, file_list, name, plusargs, seed, out, args.timeout)
    failed = len(runs) - passed
    print(f"stripe-bench: {passed} passed, {failed} failed in {time.time() - started:.1f} s")
    if failed:
        fail(f"{failed} of {len(runs)} runs")
    print("stripe-bench: PASS")


if __name__ == "__main__":
    main()
