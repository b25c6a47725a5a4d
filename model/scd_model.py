# BAALBEK-SCD reference model

N = 1024
NODE_SIZE = 16
NODE_COUNT = N // NODE_SIZE
BEATS = 32
LLRS_PER_BEAT = 32
RESULT_BEATS = 8
RESULT_BITS = 128
LLR_LIMIT = 127
CHANNEL_LIMIT = 31

RATE0 = 0
RATE1 = 1
REPETITION = 2
SPC = 3
TYPE_NAMES = {RATE0: "rate-0", RATE1: "rate-1", REPETITION: "repetition", SPC: "spc"}


# Channel LLRs

def from_field(field):
    field &= 0x3F
    return field - 64 if field & 0x20 else field


def to_field(llr):
    if not -32 <= llr <= 31:
        raise ValueError(f"channel LLR {llr} is not a 6-bit value")
    return llr & 0x3F


def widen(llr):
    if not -32 <= llr <= 31:
        raise ValueError(f"channel LLR {llr} is not a 6-bit value")
    return -CHANNEL_LIMIT if llr == -32 else llr


# Node arithmetic

def sign(x):
    return -1 if x < 0 else 1


def saturate(x):
    return max(-LLR_LIMIT, min(LLR_LIMIT, x))


def f(a, b):
    return sign(a) * sign(b) * min(abs(a), abs(b))


def g(a, b, u):
    return saturate(b - a if u else b + a)


def hard_decision(x):
    return 1 if x < 0 else 0


# Constituent decoders

def decode_rate0(llrs):
    return [0] * len(llrs)


def decode_rate1(llrs):
    return [hard_decision(x) for x in llrs]


def decode_repetition(llrs):
    # The sum is exact (up to 16 x 127), never saturated.
    total = sum(llrs)
    bit = 1 if total < 0 else 0
    return [bit] * len(llrs)


def decode_spc(llrs):
    beta = [hard_decision(x) for x in llrs]
    parity = 0
    for bit in beta:
        parity ^= bit
    if parity:
        weakest = min(range(len(llrs)), key=lambda i: (abs(llrs[i]), i))
        beta[weakest] ^= 1
    return beta


def decode_node(node_type, llrs):
    if node_type == RATE0:
        return decode_rate0(llrs)
    if node_type == RATE1:
        return decode_rate1(llrs)
    if node_type == REPETITION:
        return decode_repetition(llrs)
    if node_type == SPC:
        return decode_spc(llrs)
    raise ValueError(f"node type {node_type} is not 0..3")


# Polar transform
#
# Bit i of a list is u index (or codeword position) i, with i = 0 first.
# The transform is x = u * F^(x)m with F = [[1,0],[1,1]], computed by the
# butterfly below: for s = 1, 2, 4, ... every pair (i, i + s) inside a block
# of 2s does x[i] ^= x[i + s].  The stages commute, and the transform is its
# own inverse, so it both encodes a message and recovers a 16-node's message
# from its decisions.

def polar_transform(bits):
    x = list(bits)
    size = len(x)
    step = 1
    while step < size:
        for block in range(0, size, 2 * step):
            for i in range(block, block + step):
                x[i] ^= x[i + step]
        step *= 2
    return x


def message_bits(beta, frozen):
    x = polar_transform(beta)
    return [0 if frozen_bit else bit for bit, frozen_bit in zip(x, frozen)]


def encode(message):
    return polar_transform(message)


# Frame decoding

class Trace:
    """Counts the corner cases that a decode passes through."""

    def __init__(self, keep_nodes=False):
        self.counts = {
            "clamped": 0,
            "g_high": 0,
            "g_low": 0,
            "repetition_zero_sum": 0,
            "repetition_cancel": 0,
            "spc_flip": 0,
            "spc_shared_minimum": 0,
            "spc_shared_later": 0,
        }
        self.types_seen = set()
        self.nodes = [] if keep_nodes else None

    def add(self, other):
        for key, value in other.counts.items():
            self.counts[key] += value
        self.types_seen |= other.types_seen

    def note_g(self, a, b, u):
        raw = b - a if u else b + a
        if raw > LLR_LIMIT:
            self.counts["g_high"] += 1
        elif raw < -LLR_LIMIT:
            self.counts["g_low"] += 1

    def note_leaf(self, node_type, llrs):
        self.types_seen.add(node_type)
        if node_type == REPETITION and sum(llrs) == 0:
            self.counts["repetition_zero_sum"] += 1
            if any(llrs):
                self.counts["repetition_cancel"] += 1
        if node_type == SPC:
            parity = 0
            for x in llrs:
                parity ^= hard_decision(x)
            if parity:
                self.counts["spc_flip"] += 1
                smallest = min(abs(x) for x in llrs)
                holders = [i for i, x in enumerate(llrs) if abs(x) == smallest]
                if len(holders) > 1:
                    self.counts["spc_shared_minimum"] += 1
                    if holders[0] > 0:
                        self.counts["spc_shared_later"] += 1


def _decode_subtree(alpha, first_node, frozen, types, message, trace):
    size = len(alpha)
    if trace is not None and trace.nodes is not None:
        trace.nodes.append((size, first_node, list(alpha)))

    if size == NODE_SIZE:
        node_type = types[first_node]
        if trace is not None:
            trace.note_leaf(node_type, alpha)
        beta = decode_node(node_type, alpha)
        base = first_node * NODE_SIZE
        message[base:base + NODE_SIZE] = message_bits(beta, frozen[base:base + NODE_SIZE])
        return beta

    half = size // 2
    left = [f(alpha[j], alpha[j + half]) for j in range(half)]
    beta_left = _decode_subtree(left, first_node, frozen, types, message, trace)

    if trace is not None:
        for j in range(half):
            trace.note_g(alpha[j], alpha[j + half], beta_left[j])
    right = [g(alpha[j], alpha[j + half], beta_left[j]) for j in range(half)]
    beta_right = _decode_subtree(right, first_node + half // NODE_SIZE, frozen, types, message, trace)

    return [l ^ r for l, r in zip(beta_left, beta_right)] + beta_right


def decode_frame(channel, frozen, types, trace=None):
    """Decode 1024 channel LLRs (-32..31) into the 1024 message bits u."""
    if len(channel) != N or len(frozen) != N or len(types) != NODE_COUNT:
        raise ValueError("a frame needs 1024 LLRs, 1024 frozen bits and 64 node types")
    if trace is not None:
        trace.counts["clamped"] += sum(1 for x in channel if x == -32)
    alpha = [widen(x) for x in channel]
    message = [0] * N
    _decode_subtree(alpha, 0, frozen, types, message, trace)
    return message


# Stream beats

def llr_beats(channel):
    beats = []
    for beat in range(BEATS):
        value = 0
        for i in range(LLRS_PER_BEAT):
            value |= to_field(channel[LLRS_PER_BEAT * beat + i]) << (6 * i)
        beats.append(value)
    return beats


def beats_to_channel(beats):
    channel = []
    for value in beats:
        for i in range(LLRS_PER_BEAT):
            channel.append(from_field(value >> (6 * i)))
    return channel


def result_beats(message):
    beats = []
    for beat in range(RESULT_BEATS):
        value = 0
        for j in range(RESULT_BITS):
            value |= (message[RESULT_BITS * beat + j] & 1) << j
        beats.append(value)
    return beats


def beats_to_message(beats):
    return [(beats[i // RESULT_BITS] >> (i % RESULT_BITS)) & 1 for i in range(N)]


# Configuration registers

def frozen_registers(frozen):
    return [sum((frozen[32 * k + j] & 1) << j for j in range(32)) for k in range(32)]


def nodetype_registers(types):
    return [sum((types[16 * k + j] & 3) << (2 * j) for j in range(16)) for k in range(4)]


def config_registers(frozen, types):
    return frozen_registers(frozen) + nodetype_registers(types)


def registers_to_config(words):
    frozen = [(words[i // 32] >> (i % 32)) & 1 for i in range(N)]
    types = [(words[32 + k // 16] >> (2 * (k % 16))) & 3 for k in range(NODE_COUNT)]
    return frozen, types


# Lane memory layout

LOADER_BEAT_ORDER = [b + half for b in range(16) for half in (0, 16)]


def level_layout(size):
    """Node-LLR index held at each position 0..31 of each word of a level buffer."""
    half = size // 2
    words = []
    for w in range(size // 32):
        low = [16 * w + p for p in range(16)]
        high = [half + 16 * w + p for p in range(16)]
        words.append(low + high)
    return words


def loader_layout():
    """Channel index at each root word position, as the loader builds it from beats."""
    held = {}
    words = [None] * 32
    for beat in LOADER_BEAT_ORDER:
        held[beat] = [LLRS_PER_BEAT * beat + i for i in range(LLRS_PER_BEAT)]
        if beat >= 16:
            first, second = held.pop(beat - 16), held.pop(beat)
            b = beat - 16
            words[2 * b] = first[:16] + second[:16]
            words[2 * b + 1] = first[16:] + second[16:]
    return words


def pack_word(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFF) << (8 * position)
    return word


def level_words(alpha):
    return [pack_word([alpha[i] for i in word]) for word in level_layout(len(alpha))]


def root_words(channel):
    widened = [widen(x) for x in channel]
    return [pack_word([widened[i] for i in word]) for word in loader_layout()]


def slice_word(word, m):
    low = (word >> (32 * m)) & 0xFFFFFFFF
    high = (word >> (128 + 32 * m)) & 0xFFFFFFFF
    return low | (high << 32)
