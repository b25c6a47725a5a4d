#!/usr/bin/env python3
# Testbench runner

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH_FILES = ["tb/scd_tb_pkg.sv", "tb/baalbek_scd_tb.sv"]
RUNS = [
    "+test=workload",
    "+test=nodes",
    "+test=ramp",
    "+test=stalls +seed=3",
    "+test=apb +seed=4",
    "+test=framing",
    "+test=resets +seed=5",
    "+test=reset_handshake +seed=6",
    "+test=random_start +start=together +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
    "+test=random_start +start=separate +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
]
PERIOD_NS = "0.709"

# Checks bound into modules of the design. Sign-off refuses a bench that reaches inside
# the design, so they stay out of design.json and run only here.
BOUND_CHECKS = ["tb/scd_ram_check.sv", "tb/scd_psum_check.sv", "tb/scd_load_check.sv"]

# Models of the PDK cells in the RTL, for simulation outside sign-off
KIT_CELLS = "tb/kit_cells.v"


def design_files():
    path = os.path.join(ROOT, "design.json")
    if os.path.exists(path):
        with open(path) as handle:
            design = json.load(handle)
        models = [f"rtl/models/{name}.v" for name in design.get("macros") or []]
        return models + design["files"]
    files = sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.v")))
    files += sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    return [os.path.relpath(name, ROOT) for name in files]


def bench_files():
    path = os.path.join(ROOT, "design.json")
    if os.path.exists(path):
        with open(path) as handle:
            design = json.load(handle)
        if design.get("bench"):
            return design["bench"]["files"]
    return BENCH_FILES


def edit_copy(files, edit, folder):
    # Apply FILE::OLD::NEW to a copy of one design file, for a run that must fail.
    target, old, new = edit.split("::")
    if target not in files:
        raise SystemExit(f"{target} is not a design file")
    with open(os.path.join(ROOT, target)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise SystemExit(f"'{old}' is not found exactly once in {target}")
    copy = os.path.join(folder, "edited", os.path.basename(target))
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"{target} copied to {copy} with '{old}' replaced by '{new}'", flush=True)
    return [copy if name == target else name for name in files]


def write_file_list(folder, files):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, "bench.f")
    with open(path, "w") as handle:
        for name in files:
            handle.write(name + "\n")
    return path


def build(folder, threads, edit=None):
    files = [KIT_CELLS] + design_files() + BOUND_CHECKS + bench_files()
    if edit:
        files = edit_copy(files, edit, folder)
    write_file_list(folder, files)
    sources = [os.path.join(ROOT, name) for name in files]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
               "--timescale", "1ns/1ps", "--top-module", "baalbek_scd_tb",
               "-j", str(threads), "--Mdir", os.path.join(folder, "obj"), "-o", "bench"] + sources
    print(f"building in {folder}", flush=True)
    started = time.time()
    environment = dict(os.environ)
    if shutil.which("ccache"):
        environment.setdefault("OBJCACHE", "ccache")
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-5000:])
        sys.stdout.write(result.stderr[-5000:])
        print("build failed")
        return None
    print(f"built in {time.time() - started:.1f} s", flush=True)
    return os.path.join(folder, "obj", "bench")


def run(binary, plusargs, folder):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = os.path.join(folder, name.replace("=", "_").replace(",", "_") + ".log")
    command = [binary] + plusargs.split() + [f"+period_ns={PERIOD_NS}"]
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    with open(log) as handle:
        lines = handle.read().splitlines()
    passed = result.returncode == 0 and any(line == "BENCH PASS" for line in lines[-6:]) \
        and not any("BENCH FAIL" in line for line in lines)
    first_error = next((line for line in lines if line.startswith("ERROR") or line.startswith("%Error")), "")
    figures = [line for line in lines if line.startswith("FIGURE")]
    return passed, seconds, first_error, figures, log


def main():
    parser = argparse.ArgumentParser(description="Build the testbench and run it.")
    parser.add_argument("--only", help="run only the runs whose plusargs contain this text")
    parser.add_argument("--folder", default=os.path.join(ROOT, "build", "tb", "verilator"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", action="store_true", help="only write the file list, bench.f, for other simulators")
    parser.add_argument("--edit", help="FILE::OLD::NEW: run on a copy of the design with one text replaced")
    args = parser.parse_args()

    if args.list:
        print(write_file_list(os.path.join(ROOT, "build", "tb"), [KIT_CELLS] + design_files() + bench_files()))
        return 0

    binary = build(args.folder, args.threads, args.edit)
    if binary is None:
        return 1
    total = 0.0
    failures = 0
    for plusargs in RUNS:
        if args.only and args.only not in plusargs:
            continue
        passed, seconds, first_error, figures, log = run(binary, plusargs, args.folder)
        total += seconds
        failures += 0 if passed else 1
        print(f"{'pass' if passed else 'FAIL'} {seconds:6.1f} s  {plusargs}", flush=True)
        for line in figures:
            print(f"          {line}")
        if not passed:
            print(f"          {first_error or 'no ERROR line, see ' + log}")
    print(f"{failures} failed, total {total:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
