import zlib
from dataclasses import dataclass, field

import numpy as np

FRAME_BYTES = 1024
FRAME_WORDS = 64
CODEWORDS = 8
SYNDROMES = 8
DEFAULT_N = 64
DEFAULT_P = 8
MASK32 = 0xFFFFFFFF

# field tables
POLYNOMIAL = 0x11D
EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLYNOMIAL
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def gf_pow(a, exponent):
    if exponent == 0:
        return 1
    if a == 0:
        return 0
    return EXP[(LOG[a] * exponent) % 255]


def alpha_power(exponent):
    return EXP[exponent % 255]


MUL = np.zeros((256, 256), dtype=np.uint8)
for _a in range(256):
    for _b in range(256):
        MUL[_a, _b] = gf_mul(_a, _b)


def scale(coefficient, frame):
    return MUL[coefficient][frame]


# crc-32 of ieee 802.3
CRC_TABLE = []
for _byte in range(256):
    _crc = _byte
    for _ in range(8):
        _crc = (_crc >> 1) ^ (0xEDB88320 if _crc & 1 else 0)
    CRC_TABLE.append(_crc)


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in bytes(data):
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def fast_crc32(data):
    return zlib.crc32(bytes(data)) & MASK32


def frame_crc_ok(frame):
    return fast_crc32(frame[:1020]) == int.from_bytes(bytes(frame[1020:]), "little")


def digest(frame):
    return fast_crc32(frame)


# frame payloads
def prng_seed(key, number):
    state = ((key * 0x01000193) ^ (number * 0x9E3779B1) ^ 0x6A09E667) & MASK32
    return state if state else 1


def data_frame(key, number):
    """Bytes 0..1019 from a xorshift32 stream, then their CRC-32, least significant byte first."""
    state = prng_seed(key, number)
    words = np.empty(255, dtype="<u4")
    for k in range(255):
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        words[k] = state
    frame = np.empty(FRAME_BYTES, dtype=np.uint8)
    frame[:1020] = words.view(np.uint8)
    frame[1020:] = np.frombuffer(fast_crc32(frame[:1020]).to_bytes(4, "little"), dtype=np.uint8)
    return frame


def corrupt(frame, kind):
    """Corruption 1 flips every byte of word 7 with 0x3C; corruption 2 flips byte 0 with 0x01."""
    damaged = frame.copy()
    if kind == 1:
        damaged[112:128] ^= 0x3C
    elif kind == 2:
        damaged[0] ^= 0x01
    elif kind:
        raise ValueError(f"unknown corruption {kind}")
    return damaged


# code
def vandermonde(positions, rows):
    return [[alpha_power(position * row) for position in positions] for row in range(rows)]


def invert(matrix):
    """Gauss-Jordan elimination without row swaps; a zero pivot is an error."""
    size = len(matrix)
    work = [list(row) + [1 if column == index else 0 for column in range(size)] for index, row in enumerate(matrix)]
    for pivot_index in range(size):
        pivot = work[pivot_index][pivot_index]
        if pivot == 0:
            raise ArithmeticError(f"zero pivot in row {pivot_index}")
        factor = gf_inv(pivot)
        work[pivot_index] = [gf_mul(factor, value) for value in work[pivot_index]]
        pivot_row = work[pivot_index]
        for row in range(size):
            if row != pivot_index and work[row][pivot_index]:
                multiplier = work[row][pivot_index]
                work[row] = [value ^ gf_mul(multiplier, entry) for value, entry in zip(work[row], pivot_row)]
    return [row[size:] for row in work]


def syndromes(frames):
    """frames maps position to bytes; returns S[j], j = 0..7."""
    result = np.zeros((SYNDROMES, FRAME_BYTES), dtype=np.uint8)
    for position, frame in frames.items():
        for row in range(SYNDROMES):
            result[row] ^= scale(alpha_power(position * row), frame)
    return result


def solve(syndrome_rows, erased):
    """Frames at the sorted positions erased from the first len(erased) syndromes."""
    positions = sorted(erased)
    count = len(positions)
    inverse = invert(vandermonde(positions, count))
    recovered = {}
    for m, position in enumerate(positions):
        frame = np.zeros(FRAME_BYTES, dtype=np.uint8)
        for row in range(count):
            frame ^= scale(inverse[m][row], syndrome_rows[row])
        recovered[position] = frame
    return recovered


def recover(frames, erased):
    """Erased frames of one codeword from the frames that were received."""
    received = {position: frame for position, frame in frames.items() if position not in erased}
    return solve(syndromes(received), erased)


def encode_matrix(n, p):
    """A[r][i] such that parity frame r (position n-p+r) is the sum of A[r][i] times data frame i."""
    parity_positions = list(range(n - p, n))
    inverse = invert(vandermonde(parity_positions, p))
    matrix = []
    for r in range(p):
        row = []
        for position in range(n - p):
            value = 0
            for j in range(p):
                value ^= gf_mul(inverse[r][j], alpha_power(position * j))
            row.append(value)
        matrix.append(row)
    return matrix


def encode(data_frames, n, p):
    matrix = encode_matrix(n, p)
    parity = []
    for r in range(p):
        frame = np.zeros(FRAME_BYTES, dtype=np.uint8)
        for position, data in enumerate(data_frames):
            frame ^= scale(matrix[r][position], data)
        parity.append(frame)
    return parity


def check_codeword(frames, p):
    """True when the first p syndromes of a whole codeword are zero."""
    return not syndromes(dict(enumerate(frames)))[:p].any()


class DataSet:
    """A valid group of 8n frames: data frames from the generator, parity frames by encoding."""

    def __init__(self, key, n, p):
        if not (1 <= p <= 8 and p < n <= 64):
            raise ValueError(f"no code with n={n}, p={p}")
        self.key = key
        self.n = n
        self.p = p
        self.matrix = encode_matrix(n, p)
        self._parity = {}

    def frame(self, number):
        codeword = number % CODEWORDS
        position = number // CODEWORDS
        if position >= self.n:
            raise ValueError(f"frame {number} is outside a set with n={self.n}")
        if position < self.n - self.p:
            return data_frame(self.key, number)
        if codeword not in self._parity:
            data = [data_frame(self.key, CODEWORDS * i + codeword) for i in range(self.n - self.p)]
            self._parity[codeword] = encode(data, self.n, self.p)
        return self._parity[codeword][position - (self.n - self.p)]


# stream model
COUNTER_NAMES = ("FRAMES_RECEIVED", "FRAMES_ERASED", "FRAMING_ERRORS", "FRAMES_DISCARDED", "FRAMES_RECOVERED",
                 "FRAMES_UNRECOVERED", "CODEWORDS_UNCORRECTABLE", "CRC_ERRORS", "GROUPS_COMPLETED")
COUNTER_ADDRESSES = dict(zip(COUNTER_NAMES, range(0x010, 0x034, 4)))

RESET_CLOCK = 1
RESET_APB = 2


def config_valid(n, p):
    return 1 <= p <= 8 and p < n <= 64


def config_word(n, p):
    return (p << 8) | n


@dataclass
class Slot:
    """One ingress frame as delimited by tlast."""
    group: int
    index: int
    codeword: int
    erased: bool
    length: int
    data: object = None
    source: object = None

    @property
    def tuser(self):
        return (self.group << 13) | (int(self.erased) << 12) | (self.codeword << 9) | self.index


@dataclass
class EgressFrame:
    group: int
    crc_error: bool
    codeword: int
    index: int
    data: object
    erasures: int
    segment: int
    closed_by: object = None
    closed_at_end: bool = False
    group_source: object = None
    first_of_group: bool = False
    last_of_group: bool = False

    @property
    def tuser(self):
        return (self.group << 13) | (int(self.crc_error) << 12) | (self.codeword << 9) | self.index


@dataclass
class Group:
    number: int
    n: int
    p: int
    last_index: int = -1
    source: object = None
    state: dict = field(default_factory=dict)
    first: list = field(default_factory=lambda: [True] * CODEWORDS)
    syndromes: object = None
    written: object = None

    def __post_init__(self):
        self.syndromes = np.zeros((CODEWORDS, SYNDROMES, FRAME_BYTES), dtype=np.uint8)
        self.written = np.zeros((CODEWORDS, FRAME_WORDS), dtype=bool)


class Block:
    """Stream-level behaviour of the block at its ports, one event at a time."""

    def __init__(self):
        self.apb_config = (DEFAULT_N, DEFAULT_P)
        self.clock_config = (DEFAULT_N, DEFAULT_P)
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.group = None
        self.segment = 0
        self.filler_pending = True
        self.egress = []

    # resets and configuration
    def reset(self, kind):
        if kind & RESET_APB:
            self.apb_config = (DEFAULT_N, DEFAULT_P)
            self.clock_config = self.apb_config
        if kind & RESET_CLOCK:
            self.counters = dict.fromkeys(COUNTER_NAMES, 0)
            self.group = None
            self.segment += 1
            self.filler_pending = True
            self.clock_config = self.apb_config

    def write_config(self, value, strobe=0xF):
        old = config_word(*self.apb_config)
        merged = 0
        for lane in range(4):
            chosen = value if strobe >> lane & 1 else old
            merged |= chosen & (0xFF << 8 * lane)
        n = merged & 0x7F
        p = (merged >> 8) & 0xF
        if not config_valid(n, p):
            return False
        self.apb_config = (n, p)
        self.clock_config = self.apb_config
        return True

    def config_register(self):
        return config_word(*self.apb_config)

    # ingress
    def frame(self, slot, tag=None):
        if self.filler_pending:
            self.filler_pending = False
            return "filler"
        if slot.length != FRAME_WORDS:
            self.counters["FRAMING_ERRORS"] += 1
        if slot.codeword != slot.index % CODEWORDS:
            return self._discard()
        if self.group is not None and slot.group != self.group.number:
            self._close(tag, at_end=False)
        if self.group is None:
            if slot.index != 0:
                return self._discard()
            n, p = self.clock_config
            self.group = Group(slot.group, n, p, source=slot.source)
        group = self.group
        if slot.index <= group.last_index or slot.index >= CODEWORDS * group.n:
            return self._discard()
        self._accept(slot)
        if slot.index == CODEWORDS * group.n - 1:
            self._close(tag, at_end=True)
        return "accepted"

    def _discard(self):
        self.counters["FRAMES_DISCARDED"] += 1
        return "discarded"

    def _accept(self, slot):
        group = self.group
        group.last_index = slot.index
        codeword = slot.index % CODEWORDS
        position = slot.index // CODEWORDS
        framing = slot.length != FRAME_WORDS
        if slot.erased:
            self.counters["FRAMES_ERASED"] += 1
            group.state[slot.index] = "erased"
            return
        words = min(slot.length, FRAME_WORDS)
        self._accumulate(codeword, position, slot.data, words)
        if framing:
            group.state[slot.index] = "framing"
        else:
            group.state[slot.index] = "intact"
            group.first[codeword] = False
            self.counters["FRAMES_RECEIVED"] += 1

    def _accumulate(self, codeword, position, data, words):
        group = self.group
        span = slice(0, 16 * words)
        for row in range(SYNDROMES):
            product = scale(alpha_power(position * row), data[span])
            if group.first[codeword]:
                group.syndromes[codeword, row, span] = product
            else:
                group.syndromes[codeword, row, span] ^= product
        group.written[codeword, :words] = True

    def _close(self, tag, at_end):
        group = self.group
        self.group = None
        sent = []
        for codeword in range(CODEWORDS):
            indices = [CODEWORDS * position + codeword for position in range(group.n)]
            missing = [index for index in indices if group.state.get(index) != "intact"]
            if not missing:
                continue
            if len(missing) > group.p:
                self.counters["CODEWORDS_UNCORRECTABLE"] += 1
                continue
            if not group.written[codeword].all():
                raise AssertionError(f"codeword {codeword} of group {group.number} has unwritten syndrome words")
            positions = [index // CODEWORDS for index in missing]
            recovered = solve(group.syndromes[codeword], positions)
            for index in missing:
                position = index // CODEWORDS
                if group.state.get(index) == "framing":
                    self.counters["FRAMES_UNRECOVERED"] += 1
                    continue
                frame = recovered[position]
                crc_error = position < group.n - group.p and not frame_crc_ok(frame)
                sent.append(EgressFrame(group.number, crc_error, codeword, index, frame, len(missing), self.segment,
                                        tag, at_end, group.source))
                self.counters["FRAMES_RECOVERED"] += 1
                self.counters["CRC_ERRORS"] += int(crc_error)
        if sent:
            sent[0].first_of_group = True
            sent[-1].last_of_group = True
        self.egress.extend(sent)
        self.counters["GROUPS_COMPLETED"] += 1
        return sent
