#!/usr/bin/env python3
# Lane testbench runner

import argparse
import glob
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANE_FILES = [os.path.join(ROOT, "tb", "kit_cells.v")] + sorted(glob.glob(os.path.join(ROOT, "rtl", "scd_lane*.sv"))) + [
    os.path.join(ROOT, "rtl", "scd_ram_64x64.sv"),
    os.path.join(ROOT, "rtl", "scd_clock_gate.sv"),
    os.path.join(ROOT, "rtl", "models", "fakeregfile_64x64.v"),
    os.path.join(ROOT, "tb", "scd_psum_check.sv"),
    os.path.join(ROOT, "tb", "scd_lane_tb.sv"),
]

# Each case runs once as is, and a few again with back-pressure, load gaps and a reset.
EXTRA_RUNS = {
    "mixed_types": ["+stall=1 +gaps=1", "+reset_frame=3 +reset_delay=300 +stall=1"],
    "ties": ["+stall=1 +gaps=1"],
    "two_configs": ["+reset_frame=5 +reset_delay=40"],
}


def build(folder, threads):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", "scd_lane_tb", "-j", str(threads),
               "--Mdir", os.path.join(folder, "obj"), "-o", "lane_bench"] + LANE_FILES
    print(f"building in {folder}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-5000:])
        sys.stdout.write(result.stderr[-5000:])
        return None
    return os.path.join(folder, "obj", "lane_bench")


def main():
    parser = argparse.ArgumentParser(description="Build the lane testbench and run it on every vector case.")
    parser.add_argument("--folder", default=os.path.join(ROOT, "build", "tb", "lane"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"), help="folder of vector cases")
    args = parser.parse_args()

    binary = build(args.folder, args.threads)
    if binary is None:
        print("build failed")
        return 1
    cases = sorted(path[:-len(".len.hex")] for path in glob.glob(os.path.join(args.cases, "*.len.hex")))
    if not cases:
        print(f"no vector cases in {args.cases}")
        return 1

    passed = 0
    failed = 0
    for case in cases:
        name = os.path.basename(case)
        for plusargs in [""] + EXTRA_RUNS.get(name, []):
            started = time.time()
            command = [binary, f"+case={case}"] + plusargs.split()
            result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
            lines = result.stdout.splitlines()
            summary = next((line for line in lines if "cycles per frame" in line), "no cycle count")
            ok = result.returncode == 0 and any(line.endswith(" passed, 0 failed") for line in lines)
            passed += ok
            failed += not ok
            print(f"{'pass' if ok else 'FAIL'} {time.time() - started:5.1f} s  {name} {plusargs}", flush=True)
            print(f"          {summary.split(': ', 1)[-1]}")
            if not ok:
                errors = [line for line in lines if "Error" in line or "error" in line]
                print(f"          {errors[0] if errors else 'see ' + ' '.join(command)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
