#!/usr/bin/env python3
# Lock-step wrapper of two decoder RTLs

import argparse
import filecmp
import glob
import os
import re
import sys

TOP = "baalbek_scd"
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
QUALIFIED = ("res_out_tag", "res_out_data")
PORT = re.compile(r"^(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)$")


def fail(message):
    print(f"lockstep: FAIL {message}")
    sys.exit(1)


def read_folder(folder):
    sources = sorted(glob.glob(os.path.join(folder, "*.sv")))
    if not sources:
        fail(f"no RTL files in {folder}")
    texts = {}
    for source in sources:
        with open(source) as handle:
            texts[os.path.basename(source)] = handle.read()
    return texts


def module_names(texts):
    names = []
    for text in texts.values():
        names += MODULE.findall(COMMENT.sub("", text))
    if len(names) != len(set(names)):
        fail(f"a module is defined twice: {sorted(names)}")
    if TOP not in names:
        fail(f"no module {TOP}")
    return names


def rename(texts, names, prefix):
    # Rename every module that the folder defines, wherever its name stands as a word. Kit
    # cells and register file macros are defined elsewhere, so they keep their names.
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    renamed = {}
    for name, text in texts.items():
        renamed[prefix + name] = pattern.sub(lambda match: prefix + match.group(1), text)
    for name, text in renamed.items():
        left = set(MODULE.findall(COMMENT.sub("", text))) - {prefix + module for module in names}
        if left:
            fail(f"{name} still defines {sorted(left)}")
    return renamed


def top_header(texts):
    for text in texts.values():
        code = COMMENT.sub("", text)
        match = re.search(r"\bmodule\s+" + TOP + r"\s*#\s*\((.*?)\)\s*\((.*?)\);", code, re.S)
        if match:
            return match.group(1), match.group(2)
    fail(f"no ANSI header with parameters for {TOP}")


def parse_ports(header):
    parameters, port_text = header
    if not re.fullmatch(r"\s*parameter\s+int\s+LANES\s*=\s*\d+\s*", parameters):
        fail(f"{TOP} takes parameters other than LANES alone: {parameters.strip()}")
    default = re.search(r"=\s*(\d+)", parameters).group(1)
    ports = []
    for item in port_text.split(","):
        item = " ".join(item.split())
        match = PORT.match(item)
        if not match:
            fail(f"cannot read the port declaration '{item}' of {TOP}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    return default, ports


def write_wrapper(path, default, ports, reference, revision):
    outputs = [port for port in ports if port[0] == "output"]
    width = max(len(name) for _, _, name in ports)
    lines = ["// Lock-step comparison of release 1.1 and the revision", "", f"module {TOP} #(",
             f"  parameter int LANES = {default}", ") ("]
    for index, (direction, packed, name) in enumerate(ports):
        separator = "," if index < len(ports) - 1 else ""
        lines.append(f"  {direction:<6} logic {packed:<9} {name}{separator}")
    lines += [");", ""]

    # copies and their outputs
    for tag in ("reference", "revision"):
        lines.append(f"  // {tag} outputs")
        for _, packed, name in outputs:
            lines.append(f"  logic {packed:<9} {tag}_{name};")
        lines.append("")
    for tag, module in (("reference", reference), ("revision", revision)):
        lines += [f"  {module} #(", "    .LANES (LANES)", f"  ) u_{tag} ("]
        for index, (direction, _, name) in enumerate(ports):
            separator = "," if index < len(ports) - 1 else ""
            signal = name if direction == "input" else f"{tag}_{name}"
            lines.append(f"    .{name:<{width}} ({signal}){separator}")
        lines += ["  );", ""]
    lines.append("  // drive the outputs from the revision")
    for _, _, name in outputs:
        lines.append(f"  assign {name} = revision_{name};")
    lines.append("")

    lines += [
        "  // Zero the counts and flags in an initial block, not in their declarations, since a",
        "  // random two-state start overwrites declaration values in this module too.",
        "  int clk_cycle;",
        "  int apb_cycle;",
        "  int clk_compared;",
        "  int apb_compared;",
        "  int differences;",
        "  int start_apart;",
        "  logic clk_reset_seen;",
        "  logic apb_reset_seen;",
        "  logic clk_reset_done;",
        "  logic apb_reset_done;",
        "  localparam int REPORT_LIMIT = 20;",
        "",
        "  initial begin",
        "    clk_cycle = 0;",
        "    apb_cycle = 0;",
        "    clk_compared = 0;",
        "    apb_compared = 0;",
        "    differences = 0;",
        "    start_apart = 0;",
        "    clk_reset_seen = 1'b0;",
        "    apb_reset_seen = 1'b0;",
        "    clk_reset_done = 1'b0;",
        "    apb_reset_done = 1'b0;",
        "  end",
        "",
        "  // Start comparing once each reset port has been seen low and then high at a rising",
        "  // edge of its clock. Until both domains have been reset, the registers without a",
        "  // reset hold each copy's own start state, which no output is specified to hide.",
        "  always @(posedge clk) begin",
        "    clk_cycle++;",
        "    if (rst_n === 1'b0)",
        "      clk_reset_seen = 1'b1;",
        "    else if (rst_n === 1'b1 && clk_reset_seen)",
        "      clk_reset_done = 1'b1;",
        "  end",
        "",
        "  always @(posedge apb_clk) begin",
        "    apb_cycle++;",
        "    if (apb_rst_n === 1'b0)",
        "      apb_reset_seen = 1'b1;",
        "    else if (apb_rst_n === 1'b1 && apb_reset_seen)",
        "      apb_reset_done = 1'b1;",
        "  end",
        "",
        "  function automatic void report(string port, string expected, string seen, string edge_name);",
        "    differences++;",
        "    if (differences <= REPORT_LIMIT) begin",
        '      $display("LOCKSTEP DIFFERENCE at %0.3f ns (clk cycle %0d, apb_clk cycle %0d, %s): %s is %s in release 1.1 and %s in the revision",',
        "               $realtime, clk_cycle, apb_cycle, edge_name, port, expected, seen);",
        '      $error("lock-step difference on %s", port);',
        "    end",
        "  endfunction",
        "",
        "  // Compare the chain's tag and data only while release 1.1 shows a beat, because the",
        "  // interface leaves them undefined otherwise. They then come from result FIFO entries",
        "  // without a reset, whose start values differ between the copies.",
        "  function automatic void compare(string edge_name);",
    ]
    for _, _, name in outputs:
        difference = f"revision_{name} !== reference_{name}"
        if name in QUALIFIED:
            difference = f"reference_res_out_valid === 1'b1 && {difference}"
        lines += [
            f"    if ({difference})",
            f'      report("{name}", $sformatf("%h", reference_{name}), $sformatf("%h", revision_{name}), edge_name);',
        ]
    lines += [
        "  endfunction",
        "",
        "  // Count the cycles before the resets in which the copies show different known values,",
        "  // which shows that a random start gave each copy its own state.",
        "  function automatic bit outputs_apart();",
    ]
    apart = " ||\n           ".join(f"(!$isunknown({{revision_{name}, reference_{name}}}) && revision_{name} != reference_{name})"
                                    for _, _, name in outputs)
    lines += [
        f"    return {apart};",
        "  endfunction",
        "",
        "  // Sample every output at the falling edge of each clock. The testbench drives its",
        "  // inputs a seventh of a clk period and 0.7 ns of an apb_clk period after the rising",
        "  // edge, and the outputs settle right after it, so mid-cycle sees the values that",
        "  // the next rising edge of either clock takes.",
        "  always @(negedge clk) begin",
        "    if (clk_reset_done && apb_reset_done) begin",
        "      clk_compared++;",
        '      compare("falling clk");',
        "    end else if (outputs_apart()) begin",
        "      start_apart++;",
        "    end",
        "  end",
        "",
        "  always @(negedge apb_clk) begin",
        "    if (clk_reset_done && apb_reset_done) begin",
        "      apb_compared++;",
        '      compare("falling apb_clk");',
        "    end",
        "  end",
        "",
        "  // summary",
        "  final begin",
        '    $display("LOCKSTEP %0d clk cycles and %0d apb_clk cycles compared, %0d differences, %0d clk cycles apart before the resets",',
        "             clk_compared, apb_compared, differences, start_apart);",
        "    if (clk_compared == 0 || apb_compared == 0)",
        '      $error("lock-step compared no cycle of a clock");',
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return outputs


def main():
    parser = argparse.ArgumentParser(description="write renamed copies of two RTL folders and a lock-step top")
    parser.add_argument("--reference", required=True, help="RTL folder of release 1.1")
    parser.add_argument("--revision", required=True, help="RTL folder of the revision")
    parser.add_argument("--out", required=True, help="folder for the copies, the wrapper and the file list")
    args = parser.parse_args()

    # Read both folders.
    reference = read_folder(args.reference)
    revision = read_folder(args.revision)
    reference_names = module_names(reference)
    revision_names = module_names(revision)
    print(f"lockstep: {len(reference_names)} modules in {args.reference}, {len(revision_names)} in {args.revision}")

    # Check that both copies can share the register file models.
    reference_models = os.path.join(args.reference, "models")
    revision_models = os.path.join(args.revision, "models")
    models = [sorted(os.listdir(folder)) if os.path.isdir(folder) else [] for folder in (reference_models, revision_models)]
    if models[0] != models[1]:
        fail(f"the register file models of {args.reference} and {args.revision} differ")
    _, mismatch, errors = filecmp.cmpfiles(reference_models, revision_models, models[0], shallow=False)
    if mismatch or errors:
        fail(f"the register file models {', '.join(mismatch + errors)} differ between the two folders")

    # Check that both tops have the same header.
    reference_header = parse_ports(top_header(reference))
    revision_header = parse_ports(top_header(revision))
    if reference_header != revision_header:
        fail(f"the ports or the LANES default of {TOP} differ between the two folders")
    default, ports = revision_header

    # Write the renamed copies and the wrapper.
    os.makedirs(args.out, exist_ok=True)
    files = []
    for prefix, texts, names in (("ref_", reference, reference_names), ("rev_", revision, revision_names)):
        for name, text in sorted(rename(texts, names, prefix).items()):
            path = os.path.join(args.out, name)
            with open(path, "w") as handle:
                handle.write(text)
            files.append(path)
    wrapper = os.path.join(args.out, "lockstep_top.sv")
    outputs = write_wrapper(wrapper, default, ports, "ref_" + TOP, "rev_" + TOP)
    files.append(wrapper)
    file_list = os.path.join(args.out, "sources.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"lockstep: {len(files) - 1} renamed files and {wrapper}, {len(ports)} ports of which "
          f"{len(outputs)} outputs compared ({', '.join(name for _, _, name in outputs)}), list in {file_list}")


if __name__ == "__main__":
    main()
