"""Chindwin-PBCH reference model tests"""

import random
import sys
import time
from pathlib import Path

import pytest

import pbch_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# TS 36.212 Table 5.1.4-2, inter-column permutation for convolutional codes
STANDARD_PERMUTATION = [1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31,
                        0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30]


# Build windows

def random_payload(standard, rng):
    return [rng.getrandbits(1) for _ in range(standard.payload_bits)]


def window_stream(standard, b0, slot_offset, payloads, cell_id, mask, rng, repetitions=1, noise=300):
    """Window of S segments starting at segment b0 of TTI 0, slot of segment g at (g + offset) mod S."""
    segments = standard.segments
    bits = [model.transmit_bits(payload, mask, standard, cell_id) for payload in payloads]
    stream = model.Stream()
    stream.subframe(rng.getrandbits(16), restart=True)
    for segment in range(b0, b0 + segments):
        symbols = model.segment_symbols(bits[segment // segments], standard, segment % segments)
        model.send_segment(stream, standard, (segment + slot_offset) % segments, symbols, repetitions,
                           4000, noise, rng, lambda: rng.getrandbits(16))
    oldest = (b0 + slot_offset) % segments
    return stream, oldest, (-slot_offset) % segments


def buffer_of(stream):
    unit = model.SymbolUnit()
    for word in stream.words:
        unit.beat((word >> 32) & 0xFFFF, word & 0xFFFFFFFF)
    return unit.buffer


def field(result, low, width):
    return (result >> low) & ((1 << width) - 1)


def standard_rank_entries(code_bits):
    """Circular buffer of TS 36.212 section 5.1.4.2, NULLs removed."""
    dummies = 64 - code_bits
    buffer = []
    for stream in range(3):
        y = [None] * dummies + [(stream, i) for i in range(code_bits)]
        buffer.extend(y[STANDARD_PERMUTATION[k // 2] + 32 * (k % 2)] for k in range(64))
    return [entry for entry in buffer if entry is not None]


# Decode round trips

def test_round_trip_every_offset():
    rng = random.Random(1)
    for standard in (model.LTEM, model.NBIOT):
        segments = standard.segments
        for slot_offset in range(segments):
            for b0 in range(segments):
                payloads = [random_payload(standard, rng) for _ in range(2)]
                cell_id = rng.randrange(504)
                mask = rng.randrange(standard.masks)
                stream, oldest, hypothesis = window_stream(standard, b0, slot_offset, payloads, cell_id, mask, rng)
                config = model.make_config(standard.mode, oldest, 6)
                decoded = model.decode_hypothesis(buffer_of(stream), config, cell_id, hypothesis)
                newer = b0 >= segments // 2
                wanted = model.pack_payload(payloads[1] if newer else payloads[0])
                assert decoded.match == 1, (standard.mode, slot_offset, b0)
                assert decoded.payload == wanted, (standard.mode, slot_offset, b0)
                assert decoded.mask == mask and decoded.tti == int(newer)


def test_search_results_in_order():
    rng = random.Random(2)
    for standard in (model.LTEM, model.NBIOT):
        payloads = [random_payload(standard, rng)]
        stream, oldest, hypothesis = window_stream(standard, 0, 3, payloads, 17, 0, rng)
        results = model.search(buffer_of(stream), model.make_config(standard.mode, oldest, 6), 17)
        assert len(results) == standard.segments
        for h, result in enumerate(results):
            assert field(result, 34, 3) == h
            assert field(result, 44, 1) == standard.mode
            assert field(result, 45, 1) == int(h == standard.segments - 1)
            assert field(result, 46, 2) == 0
            assert field(result, standard.payload_bits, 34 - standard.payload_bits) == 0
        assert field(results[hypothesis], 41, 1) == 1
        assert field(results[hypothesis], 0, 34) == model.pack_payload(payloads[0])


# Check widths and saturation

def test_sine_table():
    assert model.SINE[0] == 0 and model.SINE[32] == 1447 and model.SINE[64] == 2047
    for p in range(256):
        s = model.sine(p)
        c = model.cosine(p)
        assert -2047 <= s <= 2047 and -2047 <= c <= 2047
        assert abs(s * s + c * c - 2047 * 2047) < 2 * 2047


def test_rotation_saturates_at_45_degrees():
    assert model.rotate(32767, 32767, 0x2000) == (0, 2047)
    assert model.rotate(-32768, -32768, 0x2000) == (0, -2048)
    assert model.rotate(32767, 0, 0) == (2047, 0)
    assert model.rotate(16384, 0, 0) == (1024, 0)


def test_accumulation_saturates():
    unit = model.SymbolUnit()
    for repetition in range(17):
        unit.beat(model.SIDE_SUBFRAME << 14 | model.SIDE_RESTART | (model.SIDE_OVERWRITE if repetition == 0 else 0),
                  0x2000)
        unit.beat(0, (32767 << 16 | 32767) & 0xFFFFFFFF)
        unit.beat(1, ((-32768 & 0xFFFF) << 16) | (-32768 & 0xFFFF))
    assert unit.buffer.sums[0] == [0, 32767]
    assert unit.buffer.sums[1] == [0, -32768]


def test_overwrite_sign_extends_and_clears():
    unit = model.SymbolUnit()
    unit.beat(model.SIDE_SUBFRAME << 14 | model.SIDE_RESTART | model.SIDE_OVERWRITE, 0)
    unit.beat(4, (32767 << 16) & 0xFFFFFFFF)
    unit.beat(5, ((-32768 & 0xFFFF) << 16))
    unit.beat(model.SIDE_SUBFRAME << 14 | model.SIDE_OVERWRITE, 0)
    unit.beat(4, (100 * 16) << 16)
    unit.beat(5, ((-100 * 16) & 0xFFFF) << 16)
    assert unit.buffer.sums[4] == [100, 0] and unit.buffer.sums[5] == [-100, 0]


def test_pairing_rule():
    unit = model.SymbolUnit()
    unit.beat(model.SIDE_SUBFRAME << 14 | model.SIDE_RESTART | model.SIDE_OVERWRITE, 0)
    unit.beat(4, (16 * 10) << 16)
    unit.beat(2 << 14, 0x12345678)
    unit.beat(10, (16 * 20) << 16)
    unit.beat(7, (16 * 30) << 16)
    assert unit.buffer.sums[6] == [20, 0] and unit.buffer.sums[7] == [30, 0]
    assert not unit.buffer.written[2] and not unit.buffer.written[5]


def test_add_before_overwrite_is_refused():
    unit = model.SymbolUnit()
    unit.beat(model.SIDE_SUBFRAME << 14, 0)
    unit.beat(0, 0)
    try:
        unit.beat(1, 0)
    except ValueError:
        return
    raise AssertionError("add to an unwritten word was accepted")


def test_llr_limits():
    for shift in range(16):
        for value in range(-32768, 32768, 7):
            bit_llr = model.llr(value, shift)
            assert -7 <= bit_llr <= 7
            assert bit_llr == 0 or (bit_llr > 0) == (value > 0)
            if abs(value) < (1 << shift):
                assert bit_llr == 0
    assert model.llr(-32768, 15) == -1
    assert model.llr(32767, 15) == 0
    assert model.llr(-32768, 0) == -7


def test_soft_bits_add_within_bound():
    assert model.add_soft_bit(105, 7) == 112
    assert model.add_soft_bit(-105, -7) == -112
    assert model.add_soft_bit(112, -7) == 105
    with pytest.raises(ValueError):
        model.add_soft_bit(106, 7)
    with pytest.raises(ValueError):
        model.add_soft_bit(-106, -7)


def test_soft_bit_entries_take_at_most_16_llrs():
    for standard, most in ((model.LTEM, 16), (model.NBIOT, 11)):
        ranks = 3 * standard.code_bits
        adds = [0] * ranks
        for e in range(standard.rate_matched_bits):
            adds[e % ranks] += 1
        assert max(adds) == most
        assert most * 7 <= model.SOFT_BIT_BOUND


def test_metrics_compare_wrapped():
    trellis = model.Trellis(metrics=[0] * 64, tags=list(range(64)), decisions=None, deltas=None)
    trellis.metrics[3] = 16380
    trellis.metrics[4] = 5
    assert model.end_state_before(trellis, 3, 4)
    trellis.tags[3] = 0
    assert model.end_state_before(trellis, 4, 3)


# Check rate matching

def test_rank_map_is_bijection():
    for standard in (model.LTEM, model.NBIOT):
        indices = model.rank_to_index(standard.code_bits)
        assert sorted(indices) == list(range(3 * standard.code_bits))


def test_rank_map_matches_standard():
    assert [model.column_permutation(c) for c in range(32)] == STANDARD_PERMUTATION
    rng = random.Random(3)
    for standard in (model.LTEM, model.NBIOT):
        entries = standard_rank_entries(standard.code_bits)
        assert model.rank_entries(standard.code_bits) == entries
        coded = [rng.getrandbits(1) for _ in range(3 * standard.code_bits)]
        expected = [coded[3 * i + s] for s, i in (entries[e % len(entries)]
                                                  for e in range(standard.rate_matched_bits))]
        assert model.rate_match(coded, standard) == expected


def test_encoder_impulse_response():
    for code_bits in (40, 50):
        word = [1] + [0] * (code_bits - 1)
        coded = model.encode(word)
        taps = [[1, 0, 1, 1, 0, 1, 1], [1, 1, 1, 1, 0, 0, 1], [1, 1, 1, 0, 1, 0, 1]]
        for k in range(code_bits):
            for t in range(3):
                assert coded[3 * k + t] == (taps[t][k] if k < 7 else 0)


# Check CRC

def test_crc_known_vector():
    bits = [(byte >> (7 - n)) & 1 for byte in b"123456789" for n in range(8)]
    assert model.pack_payload(model.crc16(bits)) == 0x31C3
    rng = random.Random(4)
    payload = [rng.getrandbits(1) for _ in range(34)]
    assert model.crc16(model.attach_crc(payload, 0)) == [0] * 16


def test_masks():
    rng = random.Random(5)
    for standard in (model.LTEM, model.NBIOT):
        for mask in range(standard.masks):
            word = model.attach_crc(random_payload(standard, rng), mask)
            assert model.matching_mask(word, standard) == mask
    assert model.mask_bits(2) == [0, 1] * 8
    word = model.attach_crc([0] * 34, 2)
    assert model.matching_mask(word, model.NBIOT) is None


# Check the window rule

def test_equal_split_rule():
    for standard in (model.LTEM, model.NBIOT):
        segments = standard.segments
        for oldest in range(segments):
            for hypothesis in range(segments):
                b0 = (oldest + hypothesis) % segments
                tti, slots = model.group_of_hypothesis(standard, oldest, hypothesis)
                assert tti == int(b0 >= segments // 2)
                assert len(slots) == (b0 if tti else segments - b0)
                assert (oldest in slots) == (not tti)
    rng = random.Random(6)
    for standard in (model.LTEM, model.NBIOT):
        half = standard.segments // 2
        payloads = [random_payload(standard, rng) for _ in range(2)]
        stream, oldest, hypothesis = window_stream(standard, half, 1, payloads, 99, 0, rng)
        decoded = model.decode_hypothesis(buffer_of(stream), model.make_config(standard.mode, oldest, 6), 99,
                                          hypothesis)
        assert decoded.match and decoded.tti == 1
        assert decoded.payload == model.pack_payload(payloads[1])


# Check the no-signal flag

def test_no_signal():
    assert model.matching_mask([0] * 50, model.NBIOT) == 0
    rng = random.Random(7)
    for standard, amplitude, shift in ((model.NBIOT, 0, 0), (model.LTEM, 200, 6)):
        stream = model.Stream()
        stream.subframe(0, restart=True)
        for slot in range(standard.segments):
            symbols = [complex(1, -1)] * standard.res_per_segment
            model.send_segment(stream, standard, slot, symbols, 1, amplitude, 0, rng, lambda: rng.getrandbits(16))
        results = model.search(buffer_of(stream), model.make_config(standard.mode, 0, shift), 5)
        for result in results:
            assert field(result, 42, 1) == 1 and field(result, 41, 1) == 0
            assert field(result, 39, 2) == 0 and field(result, 37, 2) == 0 and field(result, 0, 34) == 0


# Check the list unit

def test_rank_one_match():
    """Tail soft bits favour the word with its last bit flipped, so the right path ends second."""
    rng = random.Random(8)
    for standard in (model.LTEM, model.NBIOT):
        code_bits = standard.code_bits
        word = model.attach_crc(random_payload(standard, rng), 0)
        other = list(word)
        other[code_bits - 1] ^= 1
        coded = model.encode(word)
        other_coded = model.encode(other)
        soft = [(-1 if a != c else 20) * (1 - 2 * c) for c, a in zip(coded, other_coded)]
        trellis = model.viterbi(soft, code_bits)
        words = model.candidates(trellis, code_bits)
        assert model.matching_mask(words[0], standard) is None
        assert words[1] == word and model.matching_mask(words[1], standard) == 0


def test_branch_steps_prefer_later_ties():
    code_bits = 40
    deltas = [[15] * 64 for _ in range(code_bits)]
    deltas[10][0] = 3
    deltas[20][0] = 3
    deltas[30][0] = 5
    deltas[3][0] = 0
    trellis = model.Trellis(metrics=None, tags=None, decisions=None, deltas=deltas)
    assert model.branch_steps(trellis, [0] * code_bits, code_bits) == (20, 10)


# Compare generated cases

def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]


def test_cases_match_model():
    names = sorted(path.name[:-len(".stream.hex")] for path in CASES.glob("*.stream.hex"))
    assert len(names) == 10, names
    for name in names:
        words = read_hex(CASES / f"{name}.stream.hex")
        expected = read_hex(CASES / f"{name}.expect.hex")
        results = model.Block().run(words)
        assert expected[-1] == 0xFFFFFFFFFFFF
        assert results == expected[:-1], name
        configs = [word & 0xFF for word in words if (word >> 32) & 0xFFFF == model.COMMAND_SEARCH]
        truths = [line for line in (CASES / f"{name}.truth.hex").read_text().splitlines()
                  if not line.startswith("//")]
        assert len(truths) == len(configs)
        position = 0
        ranks = []
        for config, truth in zip(configs, truths):
            mode, oldest, _ = model.split_config(config)
            standard = model.STANDARDS[mode]
            group = results[position:position + standard.segments]
            position += standard.segments
            if truth == "none":
                continue
            hypothesis, mask, older, newer = (int(value, 16) for value in truth.split())
            result = group[hypothesis]
            assert field(result, 41, 1) == 1 and field(result, 37, 2) == mask, (name, truth)
            assert field(result, 0, 34) == (newer if field(result, 43, 1) else older), (name, truth)
            ranks.append(field(result, 39, 2))
        if name == "second_best":
            assert ranks[:6] == [1, 1, 2, 2, 3, 3] and ranks[6] in (2, 3), ranks


def test_mutant_hunt_tells_faults_apart():
    """Each search of mutant_hunt must give another result under the fault it was chosen for."""
    sys.path.insert(0, str(CASES.parent))
    import gen_cases
    words = read_hex(CASES / "mutant_hunt.stream.hex")
    faults = [0, 0, 1, 1, 2, 2]
    end = 0
    for fault in faults:
        begin = end
        end = next(index for index in range(begin, len(words))
                   if (words[index] >> 32) & 0xFFFF == model.COMMAND_SEARCH) + 1
        right = model.Block().run(words[begin:end])
        with gen_cases.Patched(viterbi=gen_cases.FAULTS[fault][1]):
            faulty = model.Block().run(words[begin:end])
        assert right != faulty, (fault, begin)
    assert (words[end] >> 32) & 0xFFFF == model.COMMAND_END


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        start = time.time()
        try:
            function()
            print(f"PASS {name} ({time.time() - start:.1f} s)", flush=True)
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}", flush=True)
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
