#!/usr/bin/env python3
# Equivalence of a netlist with the RTL

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
import drop_ports  # noqa: E402

OUTCOMES = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the checker could not run",
}


def fail(message):
    print(f"equiv: FAIL {message}")
    sys.exit(1)


def run(command, folder, log, timeout):
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {folder} && {shlex.join(command)}\n")
    lines = []
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
            process.wait(timeout=timeout)
        except FileNotFoundError as error:
            fail(f"{command[0]} did not start: {error}")
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    return process.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="prove a netlist equal to the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="inner stages of the synthesis run, as hints")
    parser.add_argument("--out", required=True, help="build folder of the check")
    parser.add_argument("--ref-cmd", required=True, help="writes the reference in in/, given the RTL files")
    parser.add_argument("--check-cmd", required=True, help="runs the check, given the job file")
    parser.add_argument("--job", required=True, help="template of the job file")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--drop-port", action="append", default=[], help="output that the reference leaves out")
    parser.add_argument("--budget", type=int, default=1800, help="seconds the check may take")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rtl", default="rtl", help="folder that holds the RTL in place of rtl/, such as a patched copy")
    parser.add_argument("--swap-cell", nargs=2, metavar=("CELL", "OTHER"),
                        help="check a copy whose first CELL is an OTHER, which must fail")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    top = design["top"]
    rtl = [os.path.join(ROOT, args.rtl, os.path.relpath(name, "rtl")) if name.startswith("rtl/")
           else os.path.join(ROOT, name) for name in design["files"]]
    for name in [args.netlist, args.job] + args.lib + rtl:
        if not os.path.exists(name):
            fail(f"no {name}")
    if not os.path.isdir(args.stages):
        fail(f"no stages folder {args.stages}")

    # The checker refuses paths through a link and inputs in its own folder, so it runs in
    # the real folder with its inputs in in/.
    folder = os.path.realpath(args.out)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs)
    print(f"equiv: working in {folder}")

    with open(args.netlist) as handle:
        text = handle.read()
    if args.drop_port:
        text = drop_ports.drop_ports(text, top, args.drop_port)
    if args.swap_cell:
        cell, other = args.swap_cell
        position = text.find(f" {cell} ")
        if position < 0:
            fail(f"no {cell} in the netlist")
        text = text[:position] + f" {other} " + text[position + len(cell) + 2:]
        print(f"equiv: the first {cell} of the copy is now an {other}")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    print(f"equiv: {args.netlist} copied without {', '.join(args.drop_port) or 'no port'}")
    shutil.copytree(args.stages, os.path.join(inputs, "st"))

    print(f"equiv: writing the reference from the RTL in {args.rtl}")
    code, lines = run(shlex.split(args.ref_cmd) + rtl, folder, os.path.join(folder, "reference.log"), 600)
    if code != 0 or not os.path.exists(os.path.join(inputs, "ref.v")):
        fail(f"the reference was not written (exit code {code}), see {folder}/reference.log")

    with open(args.job) as handle:
        job = handle.read()
    job = job.replace("@TOP@", top).replace("@BUDGET@", str(args.budget)).replace("@THREADS@", str(args.threads))
    job = job.replace("@LIBS@", ", ".join(f"'{os.path.realpath(name)}'" for name in args.lib))
    job_file = os.path.join(folder, "job.yaml")
    with open(job_file, "w") as handle:
        handle.write(job)

    print(f"equiv: checking, at most {args.budget} s")
    start = time.time()
    code, lines = run(shlex.split(args.check_cmd) + ["job.yaml"], folder, os.path.join(folder, "check.out"),
                      args.budget + 300)
    for line in lines:
        if "Verdict" in line or "difference for" in line.lower():
            print("  " + line.split("] ", 3)[-1])
    seconds = time.time() - start
    outcome = OUTCOMES.get(code, f"exit code {code}")
    if code != 0:
        fail(f"{outcome} after {seconds:.0f} s, see {folder}/check.log")
    print(f"equiv: PASS, {args.netlist} is equivalent to the RTL in {args.rtl} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
