# Lane schedule cycle count

import argparse
import glob
import os
import sys
from dataclasses import dataclass

from model import scd_model as m

BUDGET = 768


@dataclass(frozen=True)
class Timing:
    """Edge offsets of one lane.  Edge 0 is the loader's claim pulse."""

    # The first row read (f step of the root) issues at this edge.
    load: int = 36
    # A read issued at edge k is captured at k+1, its f/g results are
    # registered at k+2 and written to the lane memory at k+3.  A read of
    # the same word on the write edge returns the old word, so a dependent
    # read issues at k+4 at the earliest.
    capture: int = 1
    compute: int = 1
    write: int = 1
    # The 64-node steps register their 32 results for the unrolled stage
    # instead of writing them.  f32 and g32 each take one cycle after their
    # operands are registered.
    f32: int = 1
    g32: int = 1
    # Cycles from registered LLRs to registered decisions, by node type.
    decoder: tuple = (1, 1, 2, 2)
    # A row g step's first read issues on the edge that registers the left
    # child's last decisions.  Set to 1 if the partial-sum select cannot
    # share the read's cycle.
    g_select: int = 0
    # Last decisions registered to beat 7 transferred to the result arbiter.
    result_out: int = 4


class LaneSchedule:
    def __init__(self, types, timing=None, log=None):
        timing = timing or Timing()
        self.types = types
        self.timing = timing
        self.log = log
        self.next_read = timing.load
        self.written = {}
        self.last_read = {}
        self.write_edges = set()
        self.reads = 0
        self.write_waits = 0
        self.select_waits = 0
        self.decode_cycles = 0
        self.handoff_cycles = 0
        self.stage_cycles = 0
        self.shared_cycles = 0

        # Mark the root words as written by the loader.
        for word in range(32):
            for half in (0, 1):
                self.written[(m.N, word, half)] = timing.load - 1

    def note(self, text):
        if self.log is not None:
            self.log.append(text)

    def row_step(self, size, kind, not_before):
        """Issue the reads of one f or g step and return the edge of its last result."""
        timing = self.timing
        reads = size // 32
        edge = None
        last_result = None
        for word in range(reads):
            earliest = max(self.next_read, not_before)
            ready = max(self.written[(size, word, 0)], self.written[(size, word, 1)]) + 1
            edge = max(earliest, ready)
            self.write_waits += edge - earliest
            if word == 0:
                first = edge
            self.next_read = edge + 1
            self.reads += 1
            self.last_read[(size, word)] = edge

            # Place results in the child's level buffer or the hand-off register.
            last_result = edge + timing.capture + timing.compute
            if size > 64:
                child_word = word % (reads // 2)
                half = 0 if word < reads // 2 else 1
                write_edge = last_result + timing.write
                if write_edge in self.write_edges:
                    raise RuntimeError(f"two writes at edge {write_edge}")
                if write_edge < self.last_read.get((size // 2, child_word), -1):
                    raise RuntimeError(f"write at edge {write_edge} overtakes a read of its word")
                self.write_edges.add(write_edge)
                self.written[(size // 2, child_word, half)] = write_edge

        self.note(f"{first:5d} {edge:5d}  {kind}{size} reads")
        return last_result

    def stage32(self, registered, first_node):
        timing = self.timing
        self.handoff_cycles += timing.capture + timing.compute
        self.stage_cycles += timing.f32 + timing.g32
        f32 = registered + timing.f32
        left = f32 + timing.decoder[self.types[first_node]]
        g32 = left + timing.g32
        right = g32 + timing.decoder[self.types[first_node + 1]]
        self.decode_cycles += right - left - timing.g32 + left - f32
        self.note(f"{f32:5d} {right:5d}  32-node stage, nodes {first_node} and {first_node + 1}")
        return right

    def subtree(self, size, first_node):
        """Schedule a node of at least 64 LLRs and return the edge of its last decisions."""
        timing = self.timing
        if size == 64:
            registered = self.row_step(64, "f", self.next_read)
            decided = self.stage32(registered, first_node)
            self.select_waits += timing.g_select
            self.shared_cycles += 1
            registered = self.row_step(64, "g", decided + timing.g_select)
            return self.stage32(registered, first_node + 2)

        self.row_step(size, "f", self.next_read)
        decided = self.subtree(size // 2, first_node)
        self.select_waits += timing.g_select
        self.shared_cycles += 1
        self.row_step(size, "g", decided + timing.g_select)
        return self.subtree(size // 2, first_node + size // 32)

    def run(self):
        decided = self.subtree(m.N, 0)
        self.finish = decided + self.timing.result_out
        self.note(f"{self.finish:5d}        beat 7 out")
        return self.finish


def frame_cycles(types, timing=None, log=None):
    return LaneSchedule(types, timing, log).run()


def case_tables(folder):
    tables = []
    for path in sorted(glob.glob(os.path.join(folder, "*.cfg.hex"))):
        with open(path) as handle:
            words = [int(line, 16) for line in handle if line.strip()]
        for index in range(len(words) // 36):
            _, types = m.registers_to_config(words[36 * index:36 * index + 36])
            name = os.path.basename(path)[:-len(".cfg.hex")]
            tables.append((f"{name}[{index}]", types))
    return tables


def main():
    parser = argparse.ArgumentParser(description="Count one lane's cycles per frame.")
    parser.add_argument("--g-select", type=int, default=0, choices=(0, 1),
                        help="extra cycle before each row g step's first read")
    parser.add_argument("--trace", action="store_true", help="print the edge of every step")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__))), "tests", "cases"), help="folder of .cfg.hex files")
    args = parser.parse_args()
    timing = Timing(g_select=args.g_select)

    # Count the bounding tables
    fast = [m.RATE0] * m.NODE_COUNT
    slow = [m.SPC] * m.NODE_COUNT
    best = LaneSchedule(fast, timing)
    best.run()
    log = [] if args.trace else None
    worst = LaneSchedule(slow, timing, log)
    worst.run()
    if log:
        print(" first  last  step (edges; edge 0 is the load claim)")
        print("\n".join(log))

    print(f"timing: {timing}")
    print(f"best case (every 16-node rate-0 or rate-1): {best.finish} cycles")
    print(f"worst case (every 16-node repetition or SPC): {worst.finish} cycles")
    print("worst-case parts:")
    parts = [
        ("load claim to first row read", timing.load),
        ("further row reads", worst.reads - 1),
        ("waits for a parent's writes", worst.write_waits),
        ("hand-off of 64-node steps", worst.handoff_cycles),
        ("f32 and g32", worst.stage_cycles),
        ("constituent decoders", worst.decode_cycles),
        ("g step reads on a decision edge", -worst.shared_cycles),
        ("partial-sum select before row g steps", worst.select_waits),
        ("last decisions to beat 7 out", timing.result_out),
    ]
    for label, cycles in parts:
        print(f"  {label:40s} {cycles:4d}")
    total = sum(cycles for _, cycles in parts)
    print(f"  {'total':40s} {total:4d}")
    if total != worst.finish:
        print(f"FAIL: the parts add up to {total}, the walk gives {worst.finish}")
        return 1

    # Count the tables of the test cases
    tables = case_tables(args.cases)
    for name, types in tables:
        print(f"{name}: {frame_cycles(types, timing)} cycles")
    if not tables:
        print(f"FAIL: no configuration files found in {args.cases}")
        return 1

    print(f"budget {BUDGET} cycles per frame per lane, one frame per {worst.finish / 4:.1f} cycles over four lanes")
    if worst.finish > BUDGET:
        print(f"FAIL: worst case {worst.finish} exceeds {BUDGET}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
