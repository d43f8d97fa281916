import math
from dataclasses import dataclass, field

STATES = 64
STACK_DEPTH = 32
SCORE_LIMIT = 4095
METRIC_MODULUS = 256
FORCED_STEPS = 6
TAIL_LENGTH = 6
CRC_LENGTH = 16
FRAME_OVERHEAD = CRC_LENGTH + TAIL_LENGTH
G1_TAPS = 0o171
G2_TAPS = 0o133
CRC_POLYNOMIAL = 0x1021
CRC_PRESET = 0xFFFF


# code

def parity(value):
    return bin(value).count("1") & 1


def code_bits(register):
    return parity(register & G1_TAPS), 1 - parity(register & G2_TAPS)


def encode(bits):
    register = 0
    code = []
    for bit in bits:
        register = (bit << 6) | (register >> 1)
        code.append(code_bits(register))
    return code


# crc

def crc_register(bits, register=CRC_PRESET):
    for bit in bits:
        feedback = bit ^ (register >> 15)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def crc_bits(data_bits):
    register = crc_register(data_bits)
    return [(register >> (CRC_LENGTH - 1 - index)) & 1 for index in range(CRC_LENGTH)]


def frame_bits(data_bits):
    return list(data_bits) + crc_bits(data_bits) + [0] * TAIL_LENGTH


def data_length(length):
    return length - FRAME_OVERHEAD


# soft symbols

def symbol_word(y1, y2):
    return (y2 << 3) | y1


def symbol_pair(word):
    return word & 7, (word >> 3) & 7


def distance(symbol, bit):
    return 7 - symbol if bit else symbol


def symbol_level(bit, bit_distance):
    return 7 - bit_distance if bit else bit_distance


def branch_metric(word, register):
    y1, y2 = symbol_pair(word)
    c1, c2 = code_bits(register)
    return distance(y1, c1) + distance(y2, c2)


BRANCH_METRICS = [[branch_metric(word, register) for register in range(128)] for word in range(64)]


def confident_symbols(code):
    return [symbol_word(7 * c1, 7 * c2) for c1, c2 in code]


def weak_symbols(code):
    return [symbol_word(symbol_level(c1, 3), symbol_level(c2, 3)) for c1, c2 in code]


def noisy_symbols(code, sigma, rng):
    def level(bit):
        value = math.floor(3.5 + (3.5 if bit else -3.5) + rng.gauss(0.0, sigma) + 0.5)
        return min(7, max(0, value))

    return [symbol_word(level(c1), level(c2)) for c1, c2 in code]


def random_symbols(length, rng):
    return [rng.randrange(64) for _ in range(length)]


# search

@dataclass
class Entry:
    score: int
    step: int
    state: int
    parent: int


@dataclass
class Candidate:
    rank: int
    start_step: int
    start_state: int
    excess: int
    parent: int | None
    crc_pass: bool | None = None


class ListDecoder:
    def __init__(self, symbols, stack_depth=STACK_DEPTH):
        self.symbols = list(symbols)
        self.length = len(self.symbols)
        self.stack_depth = stack_depth
        self.stack = []
        self.columns = []
        self.candidates = []
        self.forward_ties = 0
        self.stack_ties = 0
        self.lost_entries = 0
        self.rows = self.forward()

    def prefers_p1(self, sum0, sum1):
        return (sum1 - sum0) % METRIC_MODULUS >= METRIC_MODULUS // 2

    def sums(self, row, step, state):
        metrics = BRANCH_METRICS[self.symbols[step - 1]]
        predecessor = (state & 0x1F) << 1
        sum0 = (row[predecessor] + metrics[state << 1]) % METRIC_MODULUS
        sum1 = (row[predecessor | 1] + metrics[(state << 1) | 1]) % METRIC_MODULUS
        return sum0, sum1

    def decide(self, row, step, state):
        sum0, sum1 = self.sums(row, step, state)
        predecessor = (state & 0x1F) << 1
        if step > FORCED_STEPS and self.prefers_p1(sum0, sum1):
            return predecessor | 1, predecessor, sum1, (sum0 - sum1) % METRIC_MODULUS
        return predecessor, predecessor | 1, sum0, (sum1 - sum0) % METRIC_MODULUS

    def forward(self):
        # row L is kept for the tie count only, the walk reads rows 0 to L - 1
        rows = [[0] * STATES]
        for step in range(1, self.length + 1):
            row = rows[-1]
            next_row = []
            for state in range(STATES):
                _, _, metric, difference = self.decide(row, step, state)
                if step > FORCED_STEPS and difference == 0:
                    self.forward_ties += 1
                next_row.append(metric)
            rows.append(next_row)
        return rows

    def insert(self, entry):
        position = len(self.stack)
        while position > 0 and self.stack[position - 1].score > entry.score:
            position -= 1
        if position > 0 and self.stack[position - 1].score == entry.score:
            self.stack_ties += 1
        self.stack.insert(position, entry)
        if len(self.stack) > self.stack_depth:
            self.stack.pop()
            self.lost_entries += 1

    def pop(self):
        return self.stack.pop(0)

    def walk(self, rank, start_step, state, excess):
        column = [0] * self.length
        self.columns.append(column)
        for step in range(start_step, 0, -1):
            column[step - 1] = state >> 5
            survivor, rejected, _, difference = self.decide(self.rows[step - 1], step, state)
            if step > FORCED_STEPS:
                score = min(excess + difference, SCORE_LIMIT)
                self.insert(Entry(score, step - 1, rejected, rank))
            state = survivor
        assert state == 0

    def next_candidate(self):
        rank = len(self.candidates)
        if rank == 0:
            candidate = Candidate(0, self.length, 0, 0, None)
        elif self.stack:
            entry = self.pop()
            candidate = Candidate(rank, entry.step, entry.state, entry.score, entry.parent)
        else:
            return None
        self.candidates.append(candidate)
        self.walk(rank, candidate.start_step, candidate.start_state, candidate.excess)
        return candidate

    def read_back(self, rank, last_step):
        bits = []
        owner = rank
        for step in range(1, last_step + 1):
            while step > self.candidates[owner].start_step:
                owner = self.candidates[owner].parent
            bits.append(self.columns[owner][step - 1])
        return bits


# list control and output

@dataclass
class Beat:
    data: int
    user: int
    last: int

    def word(self):
        return (self.user << 9) | (self.last << 8) | self.data


@dataclass
class FrameResult:
    length: int
    list_size: int
    candidates: list
    emitted_rank: int
    passed: bool
    beats: list
    forward_ties: int
    stack_ties: int
    lost_entries: int
    decoder: object = field(repr=False, default=None)

    @property
    def checked(self):
        return len(self.candidates)


def output_beats(data_bits, rank, passed):
    count = (len(data_bits) + 7) // 8
    beats = []
    for index in range(count):
        byte = 0
        for position, bit in enumerate(data_bits[8 * index:8 * index + 8]):
            byte |= bit << (7 - position)
        first = 1 if index == 0 else 0
        user = (first << 6) | (rank << 1) | (1 if passed else 0)
        beats.append(Beat(byte, user, 1 if index == count - 1 else 0))
    return beats


def decode_frame(symbols, list_size, stack_depth=STACK_DEPTH):
    decoder = ListDecoder(symbols, stack_depth)
    length = decoder.length
    emitted = None
    while len(decoder.candidates) < list_size:
        candidate = decoder.next_candidate()
        if candidate is None:
            break
        bits = decoder.read_back(candidate.rank, length - TAIL_LENGTH)
        candidate.crc_pass = crc_register(bits) == 0
        if candidate.crc_pass:
            emitted = candidate
            break

    passed = emitted is not None
    rank = emitted.rank if passed else 0
    data_bits = decoder.read_back(rank, data_length(length))
    beats = output_beats(data_bits, rank, passed)
    return FrameResult(length, list_size, list(decoder.candidates), rank, passed, beats,
                       decoder.forward_ties, decoder.stack_ties, decoder.lost_entries, decoder)
