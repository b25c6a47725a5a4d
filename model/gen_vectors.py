# Test vector generator

import argparse
import math
import os
import random
import sys

from model import scd_model as m

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# Code construction

def polarization_weight_order():
    weight = [sum(((i >> j) & 1) * 2 ** (j / 4) for j in range(10)) for i in range(m.N)]
    return sorted(range(m.N), key=lambda i: (weight[i], i))


def bhattacharyya_order(design_sigma):
    # Work in the log domain because z squares below the smallest double
    # for the best channels, and ties there would make the order arbitrary.
    log_z0 = -1.0 / (2.0 * design_sigma * design_sigma)
    log_z = []
    for i in range(m.N):
        value = log_z0
        for level in range(9, -1, -1):
            if (i >> level) & 1:
                value = 2.0 * value
            else:
                value = value + math.log(2.0 - math.exp(value))
        log_z.append(value)
    return sorted(range(m.N), key=lambda i: (-log_z[i], i))


def fit_node_types(information):
    """Turn an information set into node types and a matching frozen set.

    A 16-node with no information bit is rate-0, one with 16 is rate-1, one
    whose only information bit is its last is repetition and one whose only
    frozen bit is its first is SPC.  Any other node with 1 to 7 information
    bits becomes repetition (its other bits are frozen), and one with 8 to 15
    becomes SPC (its bits from 1 to 15 are unfrozen).
    """
    frozen = [1] * m.N
    types = []
    for k in range(m.NODE_COUNT):
        count = sum(1 for i in range(16) if 16 * k + i in information)
        if count == 0:
            node_type = m.RATE0
        elif count == 16:
            node_type = m.RATE1
        elif count <= 7:
            node_type = m.REPETITION
        else:
            node_type = m.SPC
        types.append(node_type)
        for i in range(16):
            frozen[16 * k + i] = node_frozen(node_type, i)
    return frozen, types


def node_frozen(node_type, position):
    if node_type == m.RATE0:
        return 1
    if node_type == m.RATE1:
        return 0
    if node_type == m.REPETITION:
        return 0 if position == 15 else 1
    return 1 if position == 0 else 0


def built_config(order, information_bits):
    return fit_node_types(set(order[-information_bits:]))


def uniform_config(node_type):
    types = [node_type] * m.NODE_COUNT
    frozen = [node_frozen(node_type, i % 16) for i in range(m.N)]
    return frozen, types


def pattern_config(pattern):
    types = [pattern[k % len(pattern)] for k in range(m.NODE_COUNT)]
    frozen = [node_frozen(types[i // 16], i % 16) for i in range(m.N)]
    return frozen, types


# Channel

def random_message(rng, frozen):
    return [0 if bit else rng.getrandbits(1) for bit in frozen]


def gaussian(rng):
    # Use an Irwin-Hall sum of twelve uniforms so that every platform gives
    # the same samples from the same seed, without library transcendentals.
    return sum(rng.random() for _ in range(12)) - 6.0


def quantise(value, lowest):
    level = int(value + 0.5) if value >= 0 else -int(-value + 0.5)
    return max(lowest, min(m.CHANNEL_LIMIT, level))


def awgn_frame(rng, frozen, sigma, full_range=False):
    """BPSK over AWGN, LLR 2y/sigma^2 quantised with a step of 0.5."""
    message = random_message(rng, frozen)
    codeword = m.encode(message)
    scale = 4.0 / (sigma * sigma)
    lowest = -32 if full_range else -m.CHANNEL_LIMIT
    channel = []
    for bit in codeword:
        y = (-1.0 if bit else 1.0) + sigma * gaussian(rng)
        channel.append(quantise(scale * y, lowest))
    return channel


def noiseless_frame(rng, frozen, amplitude=31, negative=-31):
    codeword = m.encode(random_message(rng, frozen))
    return [negative if bit else amplitude for bit in codeword]


# Directed frames
#
# Every LLR outside the chosen ones is +31, so f passes the chosen values
# down unchanged. Values in LLRs 0..15 reach 16-node 0. With LLRs 0..15 at
# zero, 16-node 0 decides all zeros and values in LLRs 16..31 reach 16-node 1.

def node0_frame(values):
    return list(values) + [31] * (m.N - 16)


def node1_frame(values):
    return [0] * 16 + list(values) + [31] * (m.N - 32)


def ramp_frames():
    # Use periods of 63 so that LLR i and LLR i + 512 differ. Every -31 of
    # the second frame is sent as -32 to pass the clamp on the same path.
    return [
        [(i % 63) - 31 for i in range(m.N)],
        [max(-32, ((11 * i) % 63) - 31 - (((11 * i) % 63) == 0)) for i in range(m.N)],
        [((7 * i) % 63) - 31 for i in range(m.N)],
        [((37 * i) % 63) - 31 for i in range(m.N)],
        [((7 * i) % 63) - 31 if i < 512 else 31 for i in range(m.N)],
        [31 - ((13 * i) % 63) for i in range(m.N)],
    ]


# Cases

SIGMAS = [0.5, 0.6, 0.7, 0.8]


class Case:
    def __init__(self, name, configs, expect=None):
        self.name = name
        self.configs = configs
        self.frames = []
        self.expect = expect or {}

    def add(self, config_index, channel):
        if len(channel) != m.N or any(not -32 <= x <= 31 for x in channel):
            raise ValueError(f"{self.name}: bad channel frame")
        self.frames.append((config_index, channel))


def noisy_frames(case, rng, count, config_index=0):
    frozen = case.configs[config_index][0]
    for number in range(count):
        sigma = SIGMAS[number % len(SIGMAS)]
        case.add(config_index, awgn_frame(rng, frozen, sigma, full_range=number % 3 == 2))


def build_cases():
    pw512 = built_config(polarization_weight_order(), 512)
    bh256 = built_config(bhattacharyya_order(0.8), 256)
    cases = []

    # Node types
    case = Case("mixed_types", [pw512], {"types": 4, "clamped": 1})
    noisy_frames(case, random.Random(101), 16)
    cases.append(case)

    for name, node_type, count in (("rate0", m.RATE0, 4), ("rate1", m.RATE1, 8),
                                   ("repetition", m.REPETITION, 8), ("spc", m.SPC, 8)):
        case = Case(name, [uniform_config(node_type)])
        noisy_frames(case, random.Random(110 + node_type), count)
        cases.append(case)

    # LLR limits
    case = Case("llr_limits", [pw512], {"clamped": 1, "repetition_zero_sum": 1, "spc_shared_minimum": 1})
    rng = random.Random(201)
    case.add(0, [31] * m.N)
    case.add(0, [-31] * m.N)
    case.add(0, [-32] * m.N)
    case.add(0, [0] * m.N)
    case.add(0, [31 if i % 2 else -32 for i in range(m.N)])
    case.add(0, [rng.choice((31, -31, -32, 0)) for _ in range(m.N)])
    case.add(0, [31 if (i // 32) % 2 else -32 for i in range(m.N)])
    case.add(0, [rng.choice((1, -1)) if rng.random() < 0.05 else 0 for _ in range(m.N)])
    case.add(0, [31] * 512 + [-32] * 512)
    case.add(0, [rng.randint(-32, 31) for _ in range(m.N)])
    cases.append(case)

    # Tie rules
    ties = pattern_config((m.REPETITION, m.SPC))
    case = Case("ties", [ties], {"repetition_cancel": 10, "spc_shared_later": 10})
    case.add(0, node0_frame([5, -5, 3, -3, 1, -1, 7, -7, 2, -2, 9, -9, 4, -4, 6, -6]))
    case.add(0, node0_frame([-12, 3, 3, 3, 3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]))
    case.add(0, node0_frame([-12, 3, 3, 3, 2, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]))
    case.add(0, node1_frame([6, -3, 4, 3, -9, 3, 8, 12, -7, 5, 3, 10, 11, 9, 14, 4]))
    case.add(0, node1_frame([7, 4, 0, -6, 0, 5, 9, 1, 2, 3, 8, 8, 4, 6, 5, 2]))
    case.add(0, node1_frame([-2, 5, 2, 4, 6, 2, 7, 8, 9, 9, 9, 9, 9, 9, 9, 9]))
    rng = random.Random(301)
    for _ in range(4):
        case.add(0, [rng.randint(-2, 2) for _ in range(m.N)])
    for _ in range(2):
        case.add(0, [rng.choice((1, -1)) if rng.random() < 0.1 else 0 for _ in range(m.N)])
    cases.append(case)

    # Saturation
    case = Case("saturation", [pw512], {"g_high": 100, "g_low": 100})
    rng = random.Random(401)
    for _ in range(4):
        case.add(0, noiseless_frame(rng, pw512[0]))
    for _ in range(2):
        case.add(0, noiseless_frame(rng, pw512[0], negative=-32))
    for _ in range(2):
        case.add(0, awgn_frame(rng, pw512[0], 0.3, full_range=True))
    cases.append(case)

    # Loader mapping
    case = Case("ramp", [uniform_config(m.RATE1)], {"clamped": 1})
    for channel in ramp_frames():
        case.add(0, channel)
    cases.append(case)

    # Table rewrite
    case = Case("two_configs", [pw512, bh256])
    rng = random.Random(501)
    for block in range(4):
        config_index = block % 2
        for number in range(4):
            frozen = case.configs[config_index][0]
            full_range = (4 * block + number) % 3 == 2
            case.add(config_index, awgn_frame(rng, frozen, SIGMAS[number], full_range))
    cases.append(case)

    # Frozen mask independent of node type
    rng = random.Random(601)
    frozen = [rng.getrandbits(1) for _ in range(m.N)]
    types = [rng.randrange(4) for _ in range(m.NODE_COUNT)]
    case = Case("frozen_mask", [(frozen, types)], {"types": 4})
    noisy_frames(case, rng, 8)
    cases.append(case)

    # Sustained workload
    case = Case("sustained", [pw512], {"types": 4, "clamped": 1})
    noisy_frames(case, random.Random(701), 60)
    cases.append(case)

    return cases


# Output

def decode_case(case):
    trace = m.Trace()
    results = []
    for config_index, channel in case.frames:
        frozen, types = case.configs[config_index]
        results.append(m.decode_frame(channel, frozen, types, trace))
    return results, trace


def check_expectations(case, trace):
    for key, least in case.expect.items():
        seen = len(trace.types_seen) if key == "types" else trace.counts[key]
        if seen < least:
            raise RuntimeError(f"{case.name}: {key} occurs {seen} times, needs {least}")


def case_files(case, results):
    files = {}
    files["len"] = [f"{len(case.frames):08x}", f"{len(case.configs):08x}"]
    files["cfg"] = [f"{word:08x}" for frozen, types in case.configs
                    for word in m.config_registers(frozen, types)]
    files["llr"] = [f"{beat:048x}" for _, channel in case.frames for beat in m.llr_beats(channel)]
    files["out"] = [f"{beat:032x}" for message in results for beat in m.result_beats(message)]
    files["map"] = [f"{config_index:08x}" for config_index, _ in case.frames]
    return files


def write_case(folder, case):
    results, trace = decode_case(case)
    check_expectations(case, trace)
    for kind, lines in case_files(case, results).items():
        with open(os.path.join(folder, f"{case.name}.{kind}.hex"), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))
    return trace


def main():
    parser = argparse.ArgumentParser(description="Write the decoder's test vectors.")
    parser.add_argument("--out", default=CASES_DIR, help="folder for the .hex files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for case in build_cases():
        trace = write_case(args.out, case)
        counts = " ".join(f"{key}={value}" for key, value in trace.counts.items() if value)
        print(f"{case.name}: {len(case.frames)} frames, {len(case.configs)} configurations, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
