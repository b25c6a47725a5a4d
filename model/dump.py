# Node value dump for one frame

import argparse
import os
import sys

from model import scd_model as m
from model.gen_vectors import CASES_DIR


def read_lines(folder, case, kind):
    with open(os.path.join(folder, f"{case}.{kind}.hex")) as handle:
        return [int(line, 16) for line in handle.read().split()]


def main():
    parser = argparse.ArgumentParser(description="Print the lane's values for one frame of a case.")
    parser.add_argument("case", help="case name, for example ramp")
    parser.add_argument("frame", type=int, help="frame index in the case")
    parser.add_argument("--cases", default=CASES_DIR, help="folder of the .hex files")
    args = parser.parse_args()

    # Read the frame and its table
    frames, _ = read_lines(args.cases, args.case, "len")
    if not 0 <= args.frame < frames:
        print(f"{args.case} has frames 0 to {frames - 1}")
        return 1
    config_index = read_lines(args.cases, args.case, "map")[args.frame]
    words = read_lines(args.cases, args.case, "cfg")[36 * config_index:36 * config_index + 36]
    frozen, types = m.registers_to_config(words)
    beats = read_lines(args.cases, args.case, "llr")[32 * args.frame:32 * args.frame + 32]
    channel = m.beats_to_channel(beats)

    # Decode with every node kept
    trace = m.Trace(keep_nodes=True)
    message = m.decode_frame(channel, frozen, types, trace)

    print(f"{args.case} frame {args.frame}, table {config_index}")
    print("root words as loaded (position 31 first)")
    for w, word in enumerate(m.root_words(channel)):
        print(f"  word {w:2d} {word:064x}")

    # Print every node below the root in the order the lane works them
    for size, first_node, alpha in trace.nodes[1:]:
        label = f"{size}-node at 16-node {first_node}"
        if size >= 64:
            print(f"{label}, level words (position 31 first)")
            for w, word in enumerate(m.level_words(alpha)):
                print(f"  word {w:2d} {word:064x}")
        elif size == 32:
            print(f"{label}: {' '.join(str(x) for x in alpha)}")
        else:
            beta = m.decode_node(types[first_node], alpha)
            bits = message[16 * first_node:16 * first_node + 16]
            print(f"{label}, {m.TYPE_NAMES[types[first_node]]}: {' '.join(str(x) for x in alpha)}")
            print(f"  decisions {''.join(str(b) for b in beta)}, message {''.join(str(b) for b in bits)}"
                  " (index 0 first)")

    print("result beats")
    for beat, value in enumerate(m.result_beats(message)):
        print(f"  beat {beat} {value:032x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
