#!/usr/bin/env python3
# Scan shift simulation of the routed netlist

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "netlist"))
import kit_models  # noqa: E402

CHAINS = 17
APB_CHAIN = 16
BENCH = "tests/scan/scan_shift_tb.sv"
MACRO_MODELS = ["rtl/models/fakeregfile_64x64.v", "rtl/models/fakeregfile_128x64.v"]
SCAN_FLOP = re.compile(r"^\s*SDFH\w+_ASAP7_75t_S?L\s+(\\\S+|\w+)\s*\(")


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    if not os.path.exists(path):
        fail(f"no chain report {path}")
    chains = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            chain = int(row["chain"])
            chains.setdefault(chain, {"clock": row["clock"], "members": []})
            if chains[chain]["clock"] != row["clock"]:
                fail(f"chain {chain} mixes {chains[chain]['clock']} and {row['clock']}")
            if int(row["position"]) != len(chains[chain]["members"]):
                fail(f"chain {chain}: position {row['position']} out of order")
            chains[chain]["members"].append(row["instance"])
    if sorted(chains) != list(range(CHAINS)):
        fail(f"the report has chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, item in chains.items():
        clock = "apb_clk" if chain == APB_CHAIN else "clk"
        if item["clock"] != clock:
            fail(f"chain {chain} runs on {item['clock']}, expected {clock}")
    return chains


def netlist_flops(path):
    flops = set()
    with open(path) as handle:
        for line in handle:
            match = SCAN_FLOP.match(line)
            if match:
                flops.add(match.group(1).lstrip("\\"))
    return flops


def find_pin(text, instance, pin):
    found = re.compile(re.escape("\\" + instance) + r"\s+\(").search(text)
    if not found:
        fail(f"instance {instance} is not in the netlist")
    start = found.start()
    end = text.find(");", start)
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, start, end)
    if not match:
        fail(f"instance {instance} has no pin {pin}")
    return match


def break_chain(netlist, chains, chain, output):
    # Let the stage after the middle one take the middle stage's scan input, so that the
    # chain loses one stage, as a stitching fault would leave it.
    members = chains[chain]["members"]
    middle = len(members) // 2
    with open(netlist) as handle:
        text = handle.read()
    source = find_pin(text, members[middle], "SI").group(1)
    target = find_pin(text, members[middle + 1], "SI")
    text = text[:target.start(1)] + source + text[target.end(1):]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"scan: broke chain {chain} in {output}: {members[middle + 1]} now shifts from {source.strip()}")
    return output


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the stitching stage")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--sim", required=True, help="simulator command, to which the file list and plusargs are added")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, help="shift through a copy with one stage of this chain bypassed")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not os.path.exists(args.netlist):
        fail(f"no netlist {args.netlist}")
    print(f"scan: reading {args.chains}")
    chains = read_chains(args.chains)
    for chain in range(CHAINS):
        print(f"scan: chain {chain} on {chains[chain]['clock']}, {len(chains[chain]['members'])} flops")

    # Every scan flop of the netlist must be in exactly one chain.
    print(f"scan: reading {args.netlist}")
    flops = netlist_flops(args.netlist)
    listed = [name for item in chains.values() for name in item["members"]]
    if len(set(listed)) != len(listed):
        fail("a flop stands in two chains")
    if set(listed) != flops:
        missing = sorted(flops - set(listed))[:5]
        unknown = sorted(set(listed) - flops)[:5]
        fail(f"{len(flops)} scan flops in the netlist, {len(listed)} in chains; "
             f"not in a chain: {missing}, not in the netlist: {unknown}")
    print(f"scan: {len(flops)} scan flops, each in one chain")

    netlist = args.netlist
    if args.break_chain is not None:
        netlist = break_chain(netlist, chains, args.break_chain, os.path.join(args.out, "broken.v"))

    models = os.path.join(args.out, "asap7sc7p5t_L.v")
    cells = kit_models.write_models(models, kit_models.netlist_suffixes([netlist]))
    missing = kit_models.netlist_cells(netlist) - cells
    if missing:
        fail("no model for " + ", ".join(sorted(missing)))

    file_list = os.path.join(args.out, "scan.f")
    with open(file_list, "w") as handle:
        for name in [models] + MACRO_MODELS + [netlist, BENCH]:
            handle.write(os.path.relpath(os.path.join(ROOT, name), ROOT) + "\n")
    plusargs = [f"+chain_length_{chain}={len(chains[chain]['members'])}" for chain in range(CHAINS)]
    plusargs.append(f"+seed={args.seed}")
    command = shlex.split(args.sim) + [file_list] + plusargs
    log = os.path.join(args.out, "scan.log")
    with open(log + ".cmd", "w") as handle:
        handle.write(f"cd {ROOT} && {shlex.join(command)}\n")
    print(f"scan: simulating, log in {log}")
    start = time.time()
    lines = []
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(("shift:", "chain ", "  chain ", "SCAN ")):
                    print("  " + line.rstrip("\n"))
            process.wait(timeout=args.timeout)
        except FileNotFoundError as error:
            fail(f"the simulator did not start: {error}")
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulation ran past {args.timeout} s")
    seconds = time.time() - start

    reported = {int(m.group(1)) for m in (re.match(r"chain (\d+): ", line) for line in lines) if m}
    verdicts = [line for line in lines if line.startswith("SCAN ")]
    if process.returncode != 0:
        fail(f"the simulator ended with exit code {process.returncode} after {seconds:.0f} s, see {log}")
    if verdicts != ["SCAN PASS"]:
        fail(f"the bench gave {verdicts or 'no verdict'}, see {log}")
    if reported != set(range(CHAINS)):
        fail(f"the bench reported chains {sorted(reported)}, see {log}")
    print(f"scan: PASS, {CHAINS} chains and {len(flops)} flops shifted in {seconds:.0f} s")


if __name__ == "__main__":
    main()
