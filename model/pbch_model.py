"""Chindwin-PBCH reference model"""

import math
from dataclasses import dataclass

import numpy as np


@dataclass(frozen=True)
class Standard:
    mode: int
    payload_bits: int
    code_bits: int
    rate_matched_bits: int
    segments: int
    res_per_segment: int
    masks: int

    @property
    def segment_bits(self):
        return self.rate_matched_bits // self.segments


LTEM = Standard(mode=0, payload_bits=24, code_bits=40, rate_matched_bits=1920,
                segments=4, res_per_segment=240, masks=3)
NBIOT = Standard(mode=1, payload_bits=34, code_bits=50, rate_matched_bits=1600,
                 segments=8, res_per_segment=100, masks=2)
STANDARDS = {0: LTEM, 1: NBIOT}

BUFFER_RES = 1024
GENERATORS = (0o133, 0o171, 0o165)
METRIC_MASK = (1 << 14) - 1
PASSES = 3
FIRST_BRANCH_STEP = 6

SIDE_RE = 0
SIDE_SUBFRAME = 1
SIDE_RESTART = 1 << 13
SIDE_OVERWRITE = 1 << 12
COMMAND_END = 0xFFFF
COMMAND_SEARCH = 0xFFFE
COMMAND_IDLE = 0xFFFD

SINE = [round(2047 * math.sin(math.pi * i / 128)) for i in range(65)]


# Handle fixed widths

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


# Look up sine and cosine

def sine(p):
    quadrant = (p >> 6) & 3
    r = p & 63
    if quadrant == 0:
        return SINE[r]
    if quadrant == 1:
        return SINE[64 - r]
    if quadrant == 2:
        return -SINE[r]
    return -SINE[64 - r]


def cosine(p):
    return sine((p + 64) & 255)


def phase_index(theta):
    return (theta >> 8) & 255


def phase_angle(theta):
    return 2 * math.pi * phase_index(theta) / 256


# Rotate and round

def round_rotated(y):
    return saturate((y + 16384) >> 15, -2048, 2047)


def rotate(i, q, theta):
    p = phase_index(theta)
    c = cosine(p)
    s = sine(p)
    y_i = i * c - q * s
    y_q = i * s + q * c
    return round_rotated(y_i), round_rotated(y_q)


# Accumulate and choose the group

def add_sum(old, new):
    return saturate(old + new, -32768, 32767)


def group_of_hypothesis(standard, oldest, hypothesis):
    segments = standard.segments
    b0 = (oldest + hypothesis) % segments
    newer = b0 >= segments // 2
    ages = range(segments - b0, segments) if newer else range(segments - b0)
    slots = {(oldest + age) % segments for age in ages}
    return int(newer), slots


# Form LLRs

def llr(value, shift):
    magnitude = min(7, abs(value) >> shift)
    return magnitude if value >= 0 else -magnitude


# Generate the Gold sequence

_gold_cache = {}


def gold_sequence(c_init, length):
    key = (c_init, length)
    if key not in _gold_cache:
        total = 1600 + length
        x1 = [0] * (total + 31)
        x2 = [0] * (total + 31)
        x1[0] = 1
        for n in range(31):
            x2[n] = (c_init >> n) & 1
        for n in range(total):
            x1[n + 31] = x1[n + 3] ^ x1[n]
            x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
        _gold_cache[key] = [x1[e + 1600] ^ x2[e + 1600] for e in range(length)]
    return _gold_cache[key]


# Map ranks to trellis indices

def bitreverse5(c):
    return int(f"{c:05b}"[::-1], 2)


def column_permutation(c):
    return bitreverse5(c) ^ 1


_rank_cache = {}


def rank_entries(code_bits):
    """Stream and coded-bit index of each rank of the circular buffer."""
    if code_bits not in _rank_cache:
        dummies = 64 - code_bits
        entries = []
        for q in range(192):
            stream = q >> 6
            column = (q >> 1) & 31
            row = q & 1
            y = 32 * row + column_permutation(column)
            if y >= dummies:
                entries.append((stream, y - dummies))
        _rank_cache[code_bits] = entries
    return _rank_cache[code_bits]


def rank_to_index(code_bits):
    return [3 * i + stream for stream, i in rank_entries(code_bits)]


# An entry takes at most 16 LLRs of magnitude 7 or less, so its sum stays within 112
SOFT_BIT_BOUND = 112


def add_soft_bit(old, value):
    total = old + value
    if abs(total) > SOFT_BIT_BOUND:
        raise ValueError(f"soft bit {total} leaves [-{SOFT_BIT_BOUND}, {SOFT_BIT_BOUND}]")
    return total


# Dematch one hypothesis

def dematch(buffer, standard, oldest, hypothesis, shift, cell_id):
    """Soft bits in trellis order, TTI group and no-signal flag of one hypothesis."""
    segments = standard.segments
    segment_bits = standard.segment_bits
    tti, slots = group_of_hypothesis(standard, oldest, hypothesis)
    scrambling = gold_sequence(cell_id, standard.rate_matched_bits)
    index_of_rank = rank_to_index(standard.code_bits)
    ranks = len(index_of_rank)
    soft = [0] * ranks

    # Walk the positions of one TTI
    for e in range(standard.rate_matched_bits):
        segment = e // segment_bits
        offset = e % segment_bits
        slot = (segment - hypothesis) % segments
        if slot not in slots:
            continue
        re_index = slot * standard.res_per_segment + (offset >> 1)
        value = buffer.read(re_index, offset & 1)
        bit_llr = llr(value, shift)
        if scrambling[e]:
            bit_llr = -bit_llr
        index = index_of_rank[e % ranks]

        # Saturation is kept although at most 16 LLRs of 7 reach one entry
        soft[index] = add_soft_bit(soft[index], bit_llr)

    no_signal = all(v == 0 for v in soft)
    return soft, tti, no_signal


# Run the Viterbi passes

def branch_outputs(state, u):
    outputs = []
    for generator in GENERATORS:
        d = u & (generator >> 6)
        for l in range(1, 7):
            d ^= ((generator >> (6 - l)) & 1) & ((state >> (l - 1)) & 1)
        outputs.append(d)
    return outputs


STATES = np.arange(64)
PREDECESSOR_A = STATES >> 1
PREDECESSOR_B = (STATES >> 1) + 32
SIGN_A = np.array([[1 if d else -1 for d in branch_outputs(a, j & 1)]
                   for j, a in enumerate(PREDECESSOR_A)], dtype=np.int64)
SIGN_B = np.array([[1 if d else -1 for d in branch_outputs(b, j & 1)]
                   for j, b in enumerate(PREDECESSOR_B)], dtype=np.int64)


def signed14(values):
    values = values & METRIC_MASK
    return np.where(values >= 8192, values - 16384, values)


@dataclass
class Trellis:
    metrics: np.ndarray
    tags: np.ndarray
    decisions: np.ndarray
    deltas: np.ndarray


def viterbi(soft, code_bits):
    received = np.array(soft, dtype=np.int64).reshape(code_bits, 3)
    metrics = np.zeros(64, dtype=np.int64)
    decisions = np.zeros((code_bits, 64), dtype=np.int64)
    deltas = np.zeros((code_bits, 64), dtype=np.int64)
    for _ in range(PASSES):
        tags = STATES.copy()
        for k in range(code_bits):

            # Add, compare, select; a tie selects a
            candidate_a = (metrics[PREDECESSOR_A] + SIGN_A @ received[k]) & METRIC_MASK
            candidate_b = (metrics[PREDECESSOR_B] + SIGN_B @ received[k]) & METRIC_MASK
            decision = signed14(candidate_b - candidate_a) < 0
            metrics = np.where(decision, candidate_b, candidate_a)
            tags = np.where(decision, tags[PREDECESSOR_B], tags[PREDECESSOR_A])
            decisions[k] = decision
            deltas[k] = np.minimum(15, np.abs(signed14(candidate_a - candidate_b)))
    return Trellis(metrics, tags, decisions, deltas)


# Order the end states

def end_state_before(trellis, x, y):
    """True when end state x comes before end state y in the key order."""
    x_open = int(trellis.tags[x] != x)
    y_open = int(trellis.tags[y] != y)
    if x_open != y_open:
        return x_open < y_open
    difference = signed(int(trellis.metrics[x]) - int(trellis.metrics[y]), 14)
    if difference != 0:
        return difference < 0
    return x < y


def end_states(trellis):
    best = 0
    for state in range(1, 64):
        if end_state_before(trellis, state, best):
            best = state
    second = 1 if best == 0 else 0
    for state in range(64):
        if state != best and end_state_before(trellis, state, second):
            second = state
    return best, second


# Trace back four candidates

def traceback(trellis, end_state, code_bits, branch_step=None):
    bits = [0] * code_bits
    states = [0] * code_bits
    state = end_state
    for k in range(code_bits - 1, -1, -1):
        bits[k] = state & 1
        states[k] = state
        decision = int(trellis.decisions[k][state])
        if k == branch_step:
            decision ^= 1
        state = (state >> 1) | (decision << 5)
    return bits, states


def branch_steps(trellis, states, code_bits):
    steps = list(range(FIRST_BRANCH_STEP, code_bits))
    order = sorted(steps, key=lambda k: (int(trellis.deltas[k][states[k]]), -k))
    return order[0], order[1]


def candidates(trellis, code_bits):
    best, second = end_states(trellis)
    rank0, states = traceback(trellis, best, code_bits)
    rank1, _ = traceback(trellis, second, code_bits)
    step2, step3 = branch_steps(trellis, states, code_bits)
    rank2, _ = traceback(trellis, best, code_bits, step2)
    rank3, _ = traceback(trellis, best, code_bits, step3)
    return [rank0, rank1, rank2, rank3]


# Check CRC and masks

def crc16(bits):
    register = 0
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ bit
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return [(register >> (15 - i)) & 1 for i in range(16)]


def mask_bits(mask):
    if mask == 0:
        return [0] * 16
    if mask == 1:
        return [1] * 16
    return [i & 1 for i in range(16)]


def matching_mask(word, standard):
    payload = word[:standard.payload_bits]
    parity = crc16(payload)
    received = word[standard.payload_bits:]
    for mask in range(standard.masks):
        expected = [p ^ x for p, x in zip(parity, mask_bits(mask))]
        if received == expected:
            return mask
    return None


# Pack the result

def pack_payload(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def pack_result(payload, hypothesis, mask, rank, match, no_signal, tti, mode, last):
    return (payload
            | hypothesis << 34
            | mask << 37
            | rank << 39
            | match << 41
            | no_signal << 42
            | tti << 43
            | mode << 44
            | last << 45)


@dataclass
class Hypothesis:
    result: int
    rank: int
    mask: int
    match: int
    no_signal: int
    tti: int
    payload: int
    trellis: Trellis


def decode_hypothesis(buffer, config, cell_id, hypothesis, last=False):
    mode, oldest, shift = split_config(config)
    standard = STANDARDS[mode]
    soft, tti, no_signal = dematch(buffer, standard, oldest, hypothesis, shift, cell_id)
    trellis = viterbi(soft, standard.code_bits)
    words = candidates(trellis, standard.code_bits)

    # Try ranks, then masks
    rank, mask, match = 0, 0, 0
    if not no_signal:
        for candidate_rank, word in enumerate(words):
            found = matching_mask(word, standard)
            if found is not None:
                rank, mask, match = candidate_rank, found, 1
                break
    payload = pack_payload(words[rank][:standard.payload_bits])
    result = pack_result(payload, hypothesis, mask, rank, match, int(no_signal), tti, mode, int(last))
    return Hypothesis(result, rank, mask, match, int(no_signal), tti, payload, trellis)


def split_config(config):
    mode = config & 1
    oldest = ((config >> 1) & 7) % STANDARDS[mode].segments
    shift = (config >> 4) & 15
    return mode, oldest, shift


def make_config(mode, oldest, shift):
    return mode | oldest << 1 | shift << 4


def search(buffer, config, cell_id):
    mode, _, _ = split_config(config)
    segments = STANDARDS[mode].segments
    return [decode_hypothesis(buffer, config, cell_id, h, h == segments - 1).result
            for h in range(segments)]


# Take symbol beats

class SoftBuffer:
    """Soft-buffer sums; a word never written over has no defined value."""

    def __init__(self):
        self.sums = [[0, 0] for _ in range(BUFFER_RES)]
        self.written = [False] * (BUFFER_RES // 2)

    def write_word(self, word, even, odd, overwrite):
        if not overwrite and not self.written[word]:
            raise ValueError(f"add to soft-buffer word {word} before it was written over")
        for re_index, value in ((2 * word, even), (2 * word + 1, odd)):
            if overwrite:
                self.sums[re_index] = list(value)
            else:
                old = self.sums[re_index]
                self.sums[re_index] = [add_sum(old[0], value[0]), add_sum(old[1], value[1])]
        self.written[word] = True

    def read(self, re_index, component):
        if not self.written[re_index >> 1]:
            raise ValueError(f"dematch read of soft-buffer word {re_index >> 1} before it was written")
        return self.sums[re_index][component]


class SymbolUnit:
    def __init__(self):
        self.buffer = SoftBuffer()
        self.theta = 0

        # Start with no held half and adds; no generated stream depends on either
        self.overwrite = False
        self.held = (0, 0)

    def beat(self, side, iq):
        kind = (side >> 14) & 3
        if kind == SIDE_SUBFRAME:
            step = iq & 0xFFFF
            self.theta = step if side & SIDE_RESTART else (self.theta + step) & 0xFFFF
            self.overwrite = bool(side & SIDE_OVERWRITE)
        elif kind == SIDE_RE:
            re_index = side & 0x3FF
            rotated = rotate(signed(iq >> 16, 16), signed(iq, 16), self.theta)
            if re_index & 1:
                self.buffer.write_word(re_index >> 1, self.held, rotated, self.overwrite)
            else:
                self.held = rotated


class Block:
    """Symbol stream and searches, as the testbench drives the block."""

    def __init__(self):
        self.symbol = SymbolUnit()

    def run(self, words):
        results = []
        for word in words:
            side = (word >> 32) & 0xFFFF
            iq = word & 0xFFFFFFFF
            if side == COMMAND_END:
                break
            if side == COMMAND_SEARCH:
                results.extend(search(self.symbol.buffer, iq & 0xFF, (iq >> 16) & 0x1FF))
            elif side != COMMAND_IDLE:
                self.symbol.beat(side, iq)
        return results


# Encode the payload

def attach_crc(payload, mask):
    parity = crc16(payload)
    return list(payload) + [p ^ x for p, x in zip(parity, mask_bits(mask))]


def encode(word):
    """Tail-biting encoder; coded bit 3k+t is output t of step k."""
    code_bits = len(word)
    coded = []
    for k in range(code_bits):
        state = 0
        for l in range(6):
            state |= word[(k - 1 - l) % code_bits] << l
        coded.extend(branch_outputs(state, word[k]))
    return coded


# Rate match, scramble, modulate

def rate_match(coded, standard):
    entries = rank_entries(standard.code_bits)
    return [coded[3 * i + stream]
            for stream, i in (entries[e % len(entries)] for e in range(standard.rate_matched_bits))]


def scramble(bits, cell_id):
    sequence = gold_sequence(cell_id, len(bits))
    return [b ^ c for b, c in zip(bits, sequence)]


def qpsk(bits):
    return [complex(1 - 2 * bits[2 * j], 1 - 2 * bits[2 * j + 1]) for j in range(len(bits) // 2)]


def transmit_bits(payload, mask, standard, cell_id):
    return scramble(rate_match(encode(attach_crc(payload, mask)), standard), cell_id)


def segment_symbols(tti_bits, standard, segment):
    size = standard.segment_bits
    return qpsk(tti_bits[segment * size:(segment + 1) * size])


# Build the beat stream

def side_word(side, iq):
    return ((side & 0xFFFF) << 32) | (iq & 0xFFFFFFFF)


def quantize(value):
    return saturate(int(round(value)), -32768, 32767)


class Stream:
    """Beat stream with the phase the block will apply."""

    def __init__(self):
        self.words = []
        self.theta = 0
        self.beats = 0
        self.searches = 0

    def subframe(self, step, restart=False, overwrite=False, ignored=0):
        side = SIDE_SUBFRAME << 14 | (ignored & 0xC00)
        if restart:
            side |= SIDE_RESTART
        if overwrite:
            side |= SIDE_OVERWRITE
        self.theta = step & 0xFFFF if restart else (self.theta + step) & 0xFFFF
        self.words.append(side_word(side, step & 0xFFFF))
        self.beats += 1

    def resource_element(self, index, i, q, ignored=0):
        side = (ignored & 0x3C00) | (index & 0x3FF)
        self.words.append(side_word(side, (i & 0xFFFF) << 16 | (q & 0xFFFF)))
        self.beats += 1

    def ignored_beat(self, kind, payload):
        self.words.append(side_word(kind << 14 | (payload & 0x3FFF), payload))
        self.beats += 1

    def search(self, config, cell_id):
        self.words.append(side_word(COMMAND_SEARCH, (cell_id & 0x1FF) << 16 | (config & 0xFF)))
        self.searches += 1

    def idle(self, cycles):
        self.words.append(side_word(COMMAND_IDLE, cycles & 0xFFFF))

    def end(self):
        self.words.append(side_word(COMMAND_END, 0))


def send_segment(stream, standard, slot, symbols, repetitions, amplitude, noise, rng,
                 steps, restart=False, prerotate=True, disorder=False):
    """Repetitions of one segment into one slot, the first written over."""
    for repetition in range(repetitions):
        stream.subframe(steps(), restart=restart, overwrite=repetition == 0,
                        ignored=rng.getrandbits(16) if disorder else 0)
        turn = complex(math.cos(phase_angle(stream.theta)), -math.sin(phase_angle(stream.theta)))
        for j, symbol in enumerate(symbols):
            value = amplitude * symbol * (turn if prerotate else 1)
            if noise:
                value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            index = slot * standard.res_per_segment + j

            # Add ignored fields, beats of kind 10 and 11 and a replaced even half
            extra = 0
            if disorder:
                extra = rng.getrandbits(16)
                if rng.random() < 0.02:
                    stream.ignored_beat(rng.choice((2, 3)), rng.getrandbits(16))
                if index % 2 == 0 and rng.random() < 0.02:
                    stray = rng.randrange(0, BUFFER_RES, 2)
                    stream.resource_element(stray, rng.getrandbits(16), rng.getrandbits(16), extra)

            stream.resource_element(index, quantize(value.real), quantize(value.imag), extra)
