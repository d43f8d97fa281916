import random
import sys
import tempfile
import unittest
from itertools import combinations
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from lvd_model import (  # noqa: E402
    ListDecoder,
    confident_symbols,
    crc_register,
    decode_frame,
    encode,
    frame_bits,
    noisy_symbols,
    random_symbols,
    symbol_level,
    symbol_pair,
    symbol_word,
)

CASES_DIRECTORY = ROOT / "tests" / "cases"
CASE_NAMES = ["workload", "list8", "first_fail", "lengths", "ties", "list32", "config", "shortframes", "late_pass"]
G1 = int("171", 8)
G2 = int("133", 8)


# reference trellis, written apart from the model

def reference_code_bits(register):
    c1 = bin(register & G1).count("1") % 2
    c2 = 1 - bin(register & G2).count("1") % 2
    return c1, c2


def reference_branch_metric(word, register):
    y1 = word & 7
    y2 = (word >> 3) & 7
    c1, c2 = reference_code_bits(register)
    return (7 - y1 if c1 else y1) + (7 - y2 if c2 else y2)


def reference_path_metric(symbols, bits):
    register = 0
    total = 0
    for word, bit in zip(symbols, bits):
        register = (bit << 6) | (register >> 1)
        total += reference_branch_metric(word, register)
    return total


def exhaustive_metrics(symbols):
    length = len(symbols)
    free = length - 6
    metrics = []
    for value in range(2 ** free):
        bits = [(value >> (free - 1 - index)) & 1 for index in range(free)] + [0] * 6
        metrics.append(reference_path_metric(symbols, bits))
    return sorted(metrics)


def list_viterbi(symbols, count):
    """Return, per step, the sorted metrics of the best paths from state 0 into each state."""
    length = len(symbols)
    lists = {0: [0]}
    history = [lists]
    for step, word in enumerate(symbols, 1):
        inputs = (0,) if step > length - 6 else (0, 1)
        extended = {}
        for state, metrics in lists.items():
            for bit in inputs:
                register = (bit << 6) | state
                branch = reference_branch_metric(word, register)
                extended.setdefault(register >> 1, []).extend(metric + branch for metric in metrics)
        lists = {state: sorted(metrics)[:count] for state, metrics in extended.items()}
        history.append(lists)
    return history


def best_metrics(symbols, count):
    return list_viterbi(symbols, count)[-1][0]


def unbounded_forward(symbols):
    """Per step, the lowest metric into each state, with the tail left open."""
    history = [{0: 0}]
    for word in symbols:
        extended = {}
        for state, metric in history[-1].items():
            for bit in (0, 1):
                register = (bit << 6) | state
                total = metric + reference_branch_metric(word, register)
                extended[register >> 1] = min(total, extended.get(register >> 1, total))
        history.append(extended)
    return history


# broken decoders

class UnsignedCompare(ListDecoder):
    def prefers_p1(self, sum0, sum1):
        return sum1 < sum0


class TiesBeforeEquals(ListDecoder):
    def insert(self, entry):
        position = 0
        while position < len(self.stack) and self.stack[position].score < entry.score:
            position += 1
        self.stack.insert(position, entry)
        del self.stack[self.stack_depth:]


class ScoreWithoutExcess(ListDecoder):
    def walk(self, rank, start_step, state, excess):
        super().walk(rank, start_step, state, 0)


# checks

def list_candidates(decoder_class, symbols, count, stack_depth=32):
    decoder = decoder_class(symbols, stack_depth)
    listed = []
    while len(listed) < count:
        candidate = decoder.next_candidate()
        if candidate is None:
            break
        listed.append((candidate, decoder.read_back(candidate.rank, len(symbols))))
    return listed


def check_exact(decoder_class, symbols, count, reference, stack_depth=32):
    listed = list_candidates(decoder_class, symbols, count, stack_depth)
    metrics = [reference_path_metric(symbols, bits) for _, bits in listed]
    assert len(metrics) == min(count, len(reference)), (len(metrics), count, len(reference))
    assert metrics == reference[:len(metrics)], (metrics, reference[:len(metrics)])
    assert len({tuple(bits) for _, bits in listed}) == len(listed), "a path is listed twice"
    for candidate, bits in listed:
        assert bits[-6:] == [0] * 6
        assert candidate.excess == reference_path_metric(symbols, bits) - metrics[0]


def check_forward(decoder_class, symbols):
    rows = decoder_class(symbols).rows
    for step, metrics in enumerate(unbounded_forward(symbols)):
        for state, metric in metrics.items():
            assert rows[step][state] == metric % 256, (step, state, rows[step][state], metric)


def check_tie_order(decoder_class, symbols, count):
    """Equal scores leave the stack in insertion order, that is by parent rank and falling step."""
    listed = [candidate for candidate, _ in list_candidates(decoder_class, symbols, count)]
    assert all(before.excess <= after.excess for before, after in zip(listed, listed[1:]))
    equal_pairs = 0
    for first, second in combinations(listed[1:], 2):
        if first.excess == second.excess:
            equal_pairs += 1
            assert (first.parent, -first.start_step) < (second.parent, -second.start_step), (first, second)
    assert equal_pairs > 0, "no equal scores in the list"


def check_crc(function):
    message = [int(bit) for byte in b"123456789" for bit in format(byte, "08b")]
    assert function(message) == 0x29B1


def check_encoder(function):
    impulse = function([1] + [0] * 9)
    g1_bits = [int(bit) for bit in format(G1, "07b")]
    g2_bits = [1 - int(bit) for bit in format(G2, "07b")]
    assert impulse[:7] == list(zip(g1_bits, g2_bits)), impulse
    assert impulse[7:] == [(0, 1)] * 3
    assert function([0] * 8) == [(0, 1)] * 8
    assert function([1, 1, 0, 1]) == [(1, 0), (0, 0), (0, 0), (1, 0)]


def pack_bytes(bits):
    padded = bits + [0] * (-len(bits) % 8)
    return [int("".join(str(bit) for bit in padded[index:index + 8]), 2) for index in range(0, len(padded), 8)]


def check_frame(result, rank, passed, checked, data_bits):
    assert result.emitted_rank == rank and result.passed == passed and result.checked == checked
    assert [beat.data for beat in result.beats] == pack_bytes(data_bits)
    user = (rank << 1) | int(passed)
    assert [beat.user for beat in result.beats] == [user | 0x40] + [user] * (len(result.beats) - 1)
    assert [beat.last for beat in result.beats] == [0] * (len(result.beats) - 1) + [1]


def read_case(path):
    lines = path.read_text().splitlines()
    assert lines[0] == f"// generated by model/gen_cases.py, case {path.stem}"
    words = []
    for line in lines[1:]:
        assert not line.startswith("//"), line
        words.append(int(line, 16))
    return words


def check_case(words):
    position = 1
    for _ in range(words[0]):
        header = words[position]
        length = header >> 16
        list_size = ((header >> 8) & 0xFF) + 1
        symbols = words[position + 1:position + 1 + length]
        assert 24 <= length <= 512 and 1 <= list_size <= 32 and header & 0xFE == 0
        assert all(word < 64 for word in symbols)
        position += 1 + length

        result = decode_frame(symbols, list_size)
        beat_count = words[position]
        beats = words[position + 1:position + 1 + beat_count]
        position += 1 + beat_count
        assert beat_count == (length - 22 + 7) // 8
        assert header & 1 == int(result.passed)
        assert beats == [beat.word() for beat in result.beats]
        assert words[position] == result.checked
        position += 1
    assert position == len(words)


def check_same_cases(generated, committed):
    for name in CASE_NAMES:
        for suffix in (".hex", ".txt"):
            path = f"{name}{suffix}"
            assert (generated / path).read_text() == (committed / path).read_text(), path


def nudge_single_event(symbols, code, step, delta):
    """Move the symbols of the detour whose input differs at one step toward it."""
    levels = [list(symbol_pair(word)) for word in symbols]
    impulse = encode([1] + [0] * 6)
    moved = 0
    for offset, (d1, d2) in enumerate(impulse):
        for which, differs in enumerate((d1, 1 - d2)):
            if differs:
                distance = 4 if moved < (10 - delta) // 2 else 3
                levels[step - 1 + offset][which] = symbol_level(code[step - 1 + offset][which], distance)
                moved += 1
    assert moved == 10
    return [symbol_word(y1, y2) for y1, y2 in levels]


def short_frames():
    rng = random.Random(7)
    frames = []
    for length in range(8, 17):
        for _ in range(3):
            frames.append(random_symbols(length, rng))
        frames.append([symbol_word(rng.choice((3, 4)), rng.choice((3, 4))) for _ in range(length)])
        bits = [rng.randrange(2) for _ in range(length - 6)] + [0] * 6
        frames.append(noisy_symbols(encode(bits), 2.5, rng))
    return frames


def run_short_frames(decoder_class):
    for symbols in short_frames():
        reference = exhaustive_metrics(symbols)
        for count in (1, 2, 5, 17, 32):
            check_exact(decoder_class, symbols, count, reference)


def long_frames():
    rng = random.Random(11)
    frames = [random_symbols(512, rng), random_symbols(200, rng)]
    bits = frame_bits([rng.randrange(2) for _ in range(490)])
    frames.append(noisy_symbols(encode(bits), 3.0, rng))
    return frames


def run_long_frames(decoder_class, count=32, stack_depth=32):
    for symbols in long_frames():
        check_exact(decoder_class, symbols, count, best_metrics(symbols, count), stack_depth)


def tie_frames():
    rng = random.Random(13)
    return [[symbol_word(rng.choice((3, 4)), rng.choice((3, 4))) for _ in range(length)] for length in (60, 512)]


class CodeTest(unittest.TestCase):
    def test_crc_check_value(self):
        check_crc(crc_register)

    def test_crc_check_sees_wrong_preset(self):
        with self.assertRaises(AssertionError):
            check_crc(lambda bits: crc_register(bits, 0))

    def test_frame_bits_leave_zero_register(self):
        rng = random.Random(3)
        for length in (24, 100, 512):
            bits = frame_bits([rng.randrange(2) for _ in range(length - 22)])
            self.assertEqual(len(bits), length)
            self.assertEqual(bits[-6:], [0] * 6)
            self.assertEqual(crc_register(bits[:-6]), 0)
            bits[rng.randrange(length - 6)] ^= 1
            self.assertNotEqual(crc_register(bits[:-6]), 0)

    def test_encoder_first_outputs(self):
        check_encoder(encode)

    def test_encoder_check_sees_uninverted_g2(self):
        with self.assertRaises(AssertionError):
            check_encoder(lambda bits: [(c1, 1 - c2) for c1, c2 in encode(bits)])


class SearchTest(unittest.TestCase):
    def test_short_frames_match_exhaustive_enumeration(self):
        run_short_frames(ListDecoder)

    def test_exhaustive_check_sees_score_without_excess(self):
        with self.assertRaises(AssertionError):
            run_short_frames(ScoreWithoutExcess)

    def test_long_frames_match_list_viterbi(self):
        run_long_frames(ListDecoder)

    def test_list_viterbi_check_sees_unsigned_compare(self):
        with self.assertRaises(AssertionError):
            run_long_frames(UnsignedCompare)

    def test_stack_of_16_is_exact_for_16(self):
        run_long_frames(ListDecoder, count=16, stack_depth=16)

    def test_forward_matches_unbounded_viterbi(self):
        for symbols in long_frames():
            check_forward(ListDecoder, symbols)

    def test_forward_check_sees_unsigned_compare(self):
        with self.assertRaises(AssertionError):
            check_forward(UnsignedCompare, long_frames()[0])

    def test_equal_scores_keep_insertion_order(self):
        for symbols in tie_frames():
            check_tie_order(ListDecoder, symbols, 32)

    def test_tie_order_check_sees_ties_before_equals(self):
        with self.assertRaises(AssertionError):
            check_tie_order(TiesBeforeEquals, tie_frames()[1], 32)


class FrameTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(17)
        self.data = [rng.randrange(2) for _ in range(490)]
        self.code = encode(frame_bits(self.data))
        self.symbols = nudge_single_event(confident_symbols(self.code), self.code, 200, -4)
        self.random = random_symbols(512, rng)

    def test_event_frame_passes_at_rank_1(self):
        check_frame(decode_frame(self.symbols, 4), 1, True, 2, self.data)

    def test_single_candidate_fails_and_leaves_with_rank_0(self):
        flipped = list(self.data)
        flipped[199] ^= 1
        check_frame(decode_frame(self.symbols, 1), 0, False, 1, flipped)

    def test_random_frame_fails_after_the_list(self):
        result = decode_frame(self.random, 3)
        check_frame(result, 0, False, 3, result.decoder.read_back(0, 490))

    def test_frame_check_sees_wrong_data(self):
        flipped = list(self.data)
        flipped[0] ^= 1
        with self.assertRaises(AssertionError):
            check_frame(decode_frame(self.symbols, 4), 1, True, 2, flipped)


class CaseTest(unittest.TestCase):
    def test_cases_match_model(self):
        for name in CASE_NAMES:
            with self.subTest(case=name):
                check_case(read_case(CASES_DIRECTORY / f"{name}.hex"))

    def test_case_check_sees_a_changed_beat(self):
        words = read_case(CASES_DIRECTORY / "shortframes.hex")
        length = words[1] >> 16
        words[1 + 1 + length + 1] ^= 0x80
        with self.assertRaises(AssertionError):
            check_case(words)

    def test_generator_is_deterministic(self):
        with tempfile.TemporaryDirectory() as directory:
            counts = gen_cases.write_cases(Path(directory))
            self.assertEqual(sorted(counts), sorted(CASE_NAMES))
            check_same_cases(Path(directory), CASES_DIRECTORY)

            # the same comparison must notice one changed symbol
            changed = Path(directory) / "lengths.hex"
            lines = changed.read_text().splitlines()
            lines[3] = f"{int(lines[3], 16) ^ 1:08x}"
            changed.write_text("\n".join(lines) + "\n")
            with self.assertRaises(AssertionError):
                check_same_cases(Path(directory), CASES_DIRECTORY)


if __name__ == "__main__":
    unittest.main()
