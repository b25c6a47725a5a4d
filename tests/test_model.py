#!/usr/bin/env python3
# Reference model tests

import io
import os
import random
import sys
import tempfile
import traceback
from contextlib import redirect_stdout

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import gen_vectors
from model import schedule
from model import scd_model as m

CASES = os.path.join(ROOT, "tests", "cases")
KINDS = ("len", "cfg", "llr", "out", "map")
TIMING = schedule.Timing

TESTS = {}


def test(function):
    TESTS[function.__name__] = function
    return function


# Arithmetic

@test
def clamp_and_fields():
    assert m.widen(-32) == -31
    for value in range(-31, 32):
        assert m.widen(value) == value
    assert m.from_field(0x20) == -32
    assert m.from_field(0x1F) == 31
    assert m.from_field(0x3F) == -1
    assert m.to_field(-32) == 0x20
    for value in range(-32, 32):
        assert m.from_field(m.to_field(value)) == value


@test
def f_corners():
    table = [
        (0, 5, 0), (5, 0, 0), (0, -5, 0), (-5, 0, 0), (0, 0, 0),
        (7, -3, -3), (-3, 7, -3), (-3, -7, 3), (-7, -3, 3), (4, 4, 4),
        (-127, -127, 127), (-127, 127, -127), (127, -1, -1), (1, -127, -1), (-1, -1, 1),
    ]
    for a, b, expected in table:
        assert m.f(a, b) == expected, (a, b, m.f(a, b), expected)
    for a in range(-127, 128, 3):
        for b in range(-127, 128, 5):
            result = m.f(a, b)
            assert abs(result) == min(abs(a), abs(b))
            assert -127 <= result <= 127


@test
def g_corners():
    table = [
        (0, 0, 0, 0), (0, 0, 1, 0), (5, 3, 0, 8), (5, 3, 1, -2), (-5, 3, 1, 8),
        (100, 27, 0, 127), (100, 28, 0, 127), (99, 27, 0, 126),
        (127, 127, 0, 127), (-127, -127, 0, -127), (127, -127, 1, -127), (-127, 127, 1, 127),
        (-100, -27, 0, -127), (-100, -26, 0, -126), (-100, -28, 0, -127), (28, -100, 1, -127),
    ]
    for a, b, u, expected in table:
        assert m.g(a, b, u) == expected, (a, b, u, m.g(a, b, u), expected)


@test
def hard_decision():
    assert m.hard_decision(0) == 0
    assert m.hard_decision(1) == 0
    assert m.hard_decision(-1) == 1
    assert m.hard_decision(-127) == 1
    assert m.hard_decision(127) == 0


# Constituent decoders

@test
def node_types():
    llrs = [3, -4, 0, -1, 5, 6, -7, 8, 9, -10, 11, 12, -13, 14, 15, 16]
    assert m.decode_node(m.RATE0, llrs) == [0] * 16
    assert m.decode_node(m.RATE1, llrs) == [1 if x < 0 else 0 for x in llrs]
    assert m.decode_node(m.REPETITION, llrs) == [0] * 16
    assert m.decode_node(m.REPETITION, [-x for x in llrs]) == [1] * 16
    spc = m.decode_node(m.SPC, llrs)
    assert sum(spc) % 2 == 0
    assert spc == [0, 1, 1, 1, 0, 0, 1, 0, 0, 1, 0, 0, 1, 0, 0, 0]


@test
def repetition_ties():
    assert m.decode_repetition([1, -1] * 8) == [0] * 16
    assert m.decode_repetition([0] * 16) == [0] * 16
    assert m.decode_repetition([1, -1] * 7 + [0, -1]) == [1] * 16
    assert m.decode_repetition([1, -1] * 7 + [1, 0]) == [0] * 16

    # A sum saturated as it runs would end negative here, the exact sum is +1.
    llrs = [127, 127, 127, -127, -127, -127, 1] + [0] * 9
    assert m.decode_repetition(llrs) == [0] * 16
    assert m.decode_repetition([-127] * 16) == [1] * 16


@test
def spc_ties():
    # Odd parity, minimum 3 shared by positions 2 and 5
    llrs = [9, 8, 3, -6, 7, -3, 5, 6, 7, 8, 9, 10, -11, 12, 13, 14]
    expected = [m.hard_decision(x) for x in llrs]
    expected[2] ^= 1
    assert m.decode_spc(llrs) == expected

    # Odd parity, minimum 0 shared by positions 1 and 4
    llrs = [9, 0, 4, -6, 0, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15]
    expected = [m.hard_decision(x) for x in llrs]
    expected[1] = 1
    assert m.decode_spc(llrs) == expected

    # Odd parity, every magnitude equal
    llrs = [-4] + [4] * 15
    assert m.decode_spc(llrs) == [0] * 16

    # Even parity leaves the decisions alone
    llrs = [-2, -2] + [2] * 14
    assert m.decode_spc(llrs) == [1, 1] + [0] * 14

    # Unique minimum at the last position
    llrs = [-9] + [8] * 14 + [1]
    assert m.decode_spc(llrs) == [1] + [0] * 14 + [1]


# Transform and frame decode

@test
def transform():
    g16 = [[1]]
    for _ in range(4):
        g16 = [row + [0] * len(row) for row in g16] + [row + row for row in g16]
    for i in range(16):
        unit = [1 if j == i else 0 for j in range(16)]
        assert m.polar_transform(unit) == g16[i], i

    for value in range(1 << 16):
        bits = [(value >> i) & 1 for i in range(16)]
        once = m.polar_transform(bits)
        assert m.polar_transform(once) == bits

    rng = random.Random(11)
    for _ in range(20):
        bits = [rng.getrandbits(1) for _ in range(m.N)]
        assert m.polar_transform(m.polar_transform(bits)) == bits


@test
def frozen_masking():
    beta = [1] * 16
    x = m.polar_transform(beta)
    frozen = [1, 0] * 8
    assert m.message_bits(beta, frozen) == [0 if f else b for b, f in zip(x, frozen)]
    assert m.message_bits(beta, [1] * 16) == [0] * 16
    assert m.message_bits(beta, [0] * 16) == x


def test_tables():
    tables = {
        "pw512": gen_vectors.built_config(gen_vectors.polarization_weight_order(), 512),
        "bh256": gen_vectors.built_config(gen_vectors.bhattacharyya_order(0.8), 256),
        "alternating": gen_vectors.pattern_config((m.REPETITION, m.SPC)),
    }
    for node_type, name in m.TYPE_NAMES.items():
        tables[name] = gen_vectors.uniform_config(node_type)
    return tables


@test
def noiseless_decode():
    rng = random.Random(21)
    for name, (frozen, types) in test_tables().items():
        for amplitude, negative in ((31, -31), (31, -32), (1, -1), (17, -5)):
            message = gen_vectors.random_message(rng, frozen)
            channel = [negative if bit else amplitude for bit in m.encode(message)]
            assert m.decode_frame(channel, frozen, types) == message, (name, amplitude)


@test
def table_fitting():
    frozen, types = test_tables()["pw512"]
    assert sum(1 for bit in frozen if not bit) == 512
    assert set(types) == {m.RATE0, m.RATE1, m.REPETITION, m.SPC}
    for k, node_type in enumerate(types):
        flags = frozen[16 * k:16 * k + 16]
        expected = [gen_vectors.node_frozen(node_type, i) for i in range(16)]
        assert flags == expected, k


# Beats, registers and loader layout

@test
def stream_beats():
    channel = [((i * 5) % 64) - 32 for i in range(m.N)]
    beats = m.llr_beats(channel)
    assert len(beats) == 32
    for index in (0, 1, 31, 32, 33, 500, 1023):
        beat, i = divmod(index, 32)
        assert (beats[beat] >> (6 * i)) & 0x3F == channel[index] & 0x3F, index
    assert all(beat < (1 << 192) for beat in beats)
    assert m.beats_to_channel(beats) == channel

    message = [0] * m.N
    message[300] = 1
    message[1023] = 1
    result = m.result_beats(message)
    assert result[2] == 1 << 44
    assert result[7] == 1 << 127
    assert m.beats_to_message(result) == message


@test
def config_registers():
    frozen = [0] * m.N
    frozen[32 * 5 + 7] = 1
    types = [0] * m.NODE_COUNT
    types[16 * 2 + 9] = m.SPC
    types[63] = m.REPETITION
    words = m.config_registers(frozen, types)
    assert len(words) == 36
    assert words[5] == 1 << 7
    assert words[32 + 2] == 3 << 18
    assert words[35] == 2 << 30
    assert m.registers_to_config(words) == (frozen, types)


@test
def loader_layout():
    words = m.loader_layout()
    assert words == m.level_layout(m.N)
    assert m.LOADER_BEAT_ORDER[:4] == [0, 16, 1, 17]
    assert m.LOADER_BEAT_ORDER[-2:] == [15, 31]
    assert words[0][0] == 0 and words[0][15] == 15
    assert words[0][16] == 512 and words[0][31] == 527
    assert words[1][0] == 16 and words[1][16] == 528
    assert words[2][0] == 32 and words[2][16] == 544
    assert words[31][31] == 1023

    # Follow a ramp of values through the packed words and the macro slices.
    channel = [(i % 63) - 31 for i in range(m.N)]
    packed = m.root_words(channel)
    for w in range(32):
        for p in range(32):
            index = 16 * w + p if p < 16 else 512 + 16 * w + p - 16
            assert (packed[w] >> (8 * p)) & 0xFF == m.widen(channel[index]) & 0xFF, (w, p)
        for s in range(4):
            macro = m.slice_word(packed[w], s)
            for q in range(4):
                assert (macro >> (8 * q)) & 0xFF == (packed[w] >> (8 * (4 * s + q))) & 0xFF
                assert (macro >> (32 + 8 * q)) & 0xFF == (packed[w] >> (8 * (16 + 4 * s + q))) & 0xFF


def wrong_layouts():
    right = m.level_layout(m.N)
    return {
        "beat b as word b": [[32 * w + p for p in range(32)] for w in range(32)],
        "halves swapped": [word[16:] + word[:16] for word in right],
        "word pairs swapped": [right[w ^ 1] for w in range(32)],
    }


def seen_through(channel, layout):
    right = m.level_layout(m.N)
    seen = [0] * m.N
    for w in range(32):
        for p in range(32):
            seen[right[w][p]] = channel[layout[w][p]]
    return seen


def load_case(name):
    files = {}
    for kind in KINDS:
        with open(os.path.join(CASES, f"{name}.{kind}.hex")) as handle:
            files[kind] = handle.read().splitlines()
    return files


@test
def ramp_case_catches_layout_faults():
    files = load_case("ramp")
    frames, _ = (int(line, 16) for line in files["len"])
    frozen, types = m.registers_to_config([int(line, 16) for line in files["cfg"][:36]])
    for frame in range(frames):
        beats = [int(line, 16) for line in files["llr"][32 * frame:32 * frame + 32]]
        expected = [int(line, 16) for line in files["out"][8 * frame:8 * frame + 8]]
        channel = m.beats_to_channel(beats)
        assert m.result_beats(m.decode_frame(channel, frozen, types)) == expected, frame
        for name, layout in wrong_layouts().items():
            decoded = m.decode_frame(seen_through(channel, layout), frozen, types)
            assert m.result_beats(decoded) != expected, f"frame {frame} hides the fault {name}"


# Vector files

COVERAGE = {
    "mixed_types": {"types": 4, "clamped": 1},
    "rate0": {"types": 1},
    "rate1": {"types": 1},
    "repetition": {"types": 1},
    "spc": {"types": 1},
    "llr_limits": {"clamped": 100, "repetition_zero_sum": 1, "spc_shared_minimum": 1},
    "ties": {"repetition_cancel": 10, "spc_shared_later": 10},
    "saturation": {"g_high": 100, "g_low": 100},
    "ramp": {"clamped": 1},
    "two_configs": {"types": 4},
    "frozen_mask": {"types": 4},
    "sustained": {"types": 4, "clamped": 1},
}


@test
def vector_files():
    hex_files = sorted(name for name in os.listdir(CASES) if name.endswith(".hex"))
    assert hex_files == sorted(f"{case}.{kind}.hex" for case in COVERAGE for kind in KINDS), hex_files

    for case, expect in COVERAGE.items():
        files = load_case(case)
        widths = {"len": 8, "cfg": 8, "llr": 48, "out": 32, "map": 8}
        for kind, lines in files.items():
            for line in lines:
                assert len(line) == widths[kind] and line == line.lower(), (case, kind, line)
                int(line, 16)
        frames, configs = (int(line, 16) for line in files["len"])
        assert len(files["cfg"]) == 36 * configs
        assert len(files["llr"]) == 32 * frames
        assert len(files["out"]) == 8 * frames
        assert len(files["map"]) == frames
        assert 1 <= frames <= 60
        if case == "sustained":
            assert frames >= 48 and configs == 1
        if case == "two_configs":
            assert configs == 2

        # Decode every frame again from the files alone.
        words = [int(line, 16) for line in files["cfg"]]
        tables = [m.registers_to_config(words[36 * c:36 * c + 36]) for c in range(configs)]
        trace = m.Trace()
        for frame in range(frames):
            index = int(files["map"][frame], 16)
            assert index < configs
            beats = [int(line, 16) for line in files["llr"][32 * frame:32 * frame + 32]]
            expected = [int(line, 16) for line in files["out"][8 * frame:8 * frame + 8]]
            frozen, types = tables[index]
            decoded = m.decode_frame(m.beats_to_channel(beats), frozen, types, trace)
            assert m.result_beats(decoded) == expected, (case, frame)
        for key, least in expect.items():
            seen = len(trace.types_seen) if key == "types" else trace.counts[key]
            assert seen >= least, f"{case}: {key} seen {seen} times, needs {least}"


@test
def vectors_match_generator():
    with tempfile.TemporaryDirectory() as folder:
        with redirect_stdout(io.StringIO()):
            for case in gen_vectors.build_cases():
                gen_vectors.write_case(folder, case)
        written = sorted(os.listdir(folder))
        committed = sorted(name for name in os.listdir(CASES) if name.endswith(".hex"))
        assert written == committed, (written, committed)
        for name in written:
            with open(os.path.join(folder, name), "rb") as new, open(os.path.join(CASES, name), "rb") as old:
                assert new.read() == old.read(), f"{name} differs from the generator's output"


# Schedule

@test
def schedule_counts():
    slow = [m.SPC] * m.NODE_COUNT
    fast = [m.RATE1] * m.NODE_COUNT
    assert schedule.frame_cycles(slow) == 616
    assert schedule.frame_cycles([m.REPETITION] * m.NODE_COUNT) == 616
    assert schedule.frame_cycles(fast) == 552
    assert schedule.frame_cycles([m.RATE0] * m.NODE_COUNT) == 552
    bubble = schedule.Timing(g_select=1)
    assert schedule.frame_cycles(slow, bubble) == 647
    assert schedule.frame_cycles(fast, bubble) == 583

    # Every slow node adds exactly one cycle, so the all-slow table is the worst.
    rng = random.Random(31)
    for _ in range(20):
        types = [rng.randrange(4) for _ in range(m.NODE_COUNT)]
        slow_nodes = sum(1 for t in types if t in (m.REPETITION, m.SPC))
        assert schedule.frame_cycles(types) == 552 + slow_nodes

    lane = schedule.LaneSchedule(slow)
    lane.run()
    assert lane.reads == 320
    assert lane.write_waits == 32
    assert lane.finish <= schedule.BUDGET

    # Show that the write-order guards fire.
    lane = schedule.LaneSchedule(slow)
    lane.last_read[(512, 0)] = 1000
    assert raises(RuntimeError, lambda: lane.row_step(1024, "f", 36))
    lane = schedule.LaneSchedule(slow)
    lane.row_step(1024, "f", 36)
    lane.next_read = 36
    assert raises(RuntimeError, lambda: lane.row_step(1024, "g", 36))


def raises(kind, action):
    try:
        action()
    except kind:
        return True
    return False


# Mutants
#
# Each mutant breaks one rule of the model, and the named test must then
# fail. This shows that every test can fail.

def mutant(module, name, replacement):
    return (module, name, replacement)


def spc_highest_index(llrs):
    beta = [m.hard_decision(x) for x in llrs]
    if sum(beta) % 2:
        weakest = max(range(len(llrs)), key=lambda i: (-abs(llrs[i]), i))
        beta[weakest] ^= 1
    return beta


def repetition_running_saturation(llrs):
    total = 0
    for x in llrs:
        total = m.saturate(total + x)
    return [1 if total < 0 else 0] * len(llrs)


def g_wrapping(a, b, u):
    value = (b - a if u else b + a) & 0xFF
    return value - 256 if value & 0x80 else value


def transform_reversed(bits):
    x = list(bits)
    step = len(x) // 2
    while step >= 1:
        for block in range(0, len(x), 2 * step):
            for i in range(block, block + step):
                x[i + step] ^= x[i]
        step //= 2
    return x


def beat_per_word():
    return [[32 * w + p for p in range(32)] for w in range(32)]


def constant_ramp_case(name, reader=load_case):
    files = reader(name)
    frames = len(files["llr"]) // 32
    frozen, types = m.registers_to_config([int(line, 16) for line in files["cfg"][:36]])
    decoded = m.result_beats(m.decode_frame([31] * m.N, frozen, types))
    files["llr"] = [f"{beat:048x}" for beat in m.llr_beats([31] * m.N)] * frames
    files["out"] = [f"{beat:032x}" for beat in decoded] * frames
    return files


MUTANTS = {
    "clamp_and_fields": mutant(m, "widen", lambda llr: llr),
    "f_corners": mutant(m, "f", lambda a, b: m.sign(a) * min(abs(a), abs(b))),
    "g_corners": mutant(m, "g", g_wrapping),
    "hard_decision": mutant(m, "hard_decision", lambda x: 1 if x <= 0 else 0),
    "node_types": mutant(m, "decode_spc", lambda llrs: [m.hard_decision(x) for x in llrs]),
    "repetition_ties": mutant(m, "decode_repetition", repetition_running_saturation),
    "spc_ties": mutant(m, "decode_spc", spc_highest_index),
    "transform": mutant(m, "polar_transform", transform_reversed),
    "frozen_masking": mutant(m, "message_bits", lambda beta, frozen: m.polar_transform(beta)),
    "noiseless_decode": mutant(m, "g", lambda a, b, u: m.saturate(b + a)),
    "table_fitting": mutant(gen_vectors, "node_frozen", lambda node_type, position: 1 if position == 0 else 0),
    "stream_beats": mutant(m, "to_field", lambda llr: llr & 0x1F),
    "config_registers": mutant(m, "nodetype_registers",
                               lambda types: [sum(t << j for j, t in enumerate(types[16 * k:16 * k + 16]))
                                              for k in range(4)]),
    "loader_layout": mutant(m, "loader_layout", beat_per_word),
    "ramp_case_catches_layout_faults": mutant(sys.modules[__name__], "load_case", constant_ramp_case),
    "vector_files": mutant(m, "decode_spc", spc_highest_index),
    "vectors_match_generator": mutant(m, "decode_repetition",
                                      lambda llrs: [1 if sum(llrs) <= 0 else 0] * len(llrs)),
    "schedule_counts": mutant(schedule, "Timing", lambda g_select=0: TIMING(write=2, g_select=g_select)),
}


def main():
    passed = 0
    failed = 0

    for name, function in TESTS.items():
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(file=sys.stdout)
        else:
            passed += 1
            print(f"ok   {name}")
        sys.stdout.flush()

    for name, (module, attribute, replacement) in MUTANTS.items():
        saved = getattr(module, attribute)
        setattr(module, attribute, replacement)
        try:
            TESTS[name]()
        except AssertionError:
            passed += 1
            print(f"ok   mutant {module.__name__}.{attribute} fails {name}")
        except Exception:
            failed += 1
            print(f"FAIL mutant {module.__name__}.{attribute} crashes {name}")
            traceback.print_exc(file=sys.stdout)
        else:
            failed += 1
            print(f"FAIL mutant {module.__name__}.{attribute} passes {name}")
        finally:
            setattr(module, attribute, saved)
        sys.stdout.flush()

    missing = sorted(set(TESTS) - set(MUTANTS))
    for name in missing:
        failed += 1
        print(f"FAIL {name} has no mutant")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
