#!/usr/bin/env python3
"""Writes the testbench's case files from the reference model.

Run from anywhere: python3 tests/cases/generate.py. The files it writes are committed beside it.

Each run NAME of the testbench reads three files, as $readmemh text with one word per line:

NAME.commands.hex, 64-bit words. Bits 63:56 of the first word of a command give its operation:

  01 frame      [14:0] s_axis_tuser, [22:15] length in beats (tlast on the last), [30:23] data set,
                [39:31] frame of the set, [43:40] corruption, [47:44] gap mode, [51:48] gap length,
                [52] data is random (erased slots)
  02 set        [7:0] set, [14:8] n, [19:16] p, [51:20] key; then p*(n-p) bytes of the encode matrix, eight to a
                word, row by row; then 1+8p CRC-32 digests, two to a word: data frame 0, then parity frame r of
                codeword c at 1+c*p+r
  03 config     CONFIG write: [31:0] data, [35:32] strobes, [36] pslverr expected, [37] wait until
                STATUS.update_pending is low, [51:40] CONFIG value read back afterwards
  04 apb        [11:0] address, [12] write, [13] pslverr expected, [17:14] strobes, [18] compare read data,
                [19] no wait states; next word [31:0] write data, [63:32] expected read data
  05 check      wait until the egress has caught up, then read the nine counters and compare with the
                next five words (two counters to a word, FRAMES_RECEIVED in the low half of the first)
  06 reset      [1:0] rst_n (1), presetn (2) or both (3), [2] fire during the next [17:8] frame commands,
                [19] fire 0 to 8 cycles after the last beat of one of them rather than at a random beat,
                [18] hold rst_n long and write CONFIG [31:20] while it is held
  07 sweep      one reset in each cycle of a transfer: [1:0] reset, [2] CONFIG write (1) or counter read (0),
                [19:8] first offset, [31:20] last offset, [39:32] step, in clk cycles from the transfer's
                setup phase; next word [31:0] CONFIG value or counter address before the reset, [63:32] after it;
                next word [31:0] counter value before, [63:32] counter value after
  08 egress     m_axis_tready: [1:0] always (0), random (1), held until the ingress stalls (2); [15:8] percent
  09 wait       [31:0] clk cycles
  0A measure    [0] start (1) or stop (0) of an ingress rate window, [1] print the FIGURE lines, [2] fail below
                one word per cycle
  0B arm        [23:8] clk cycles after beat 0 of the next frame command is accepted, write CONFIG ([0] = 0) or
                pulse presetn alone ([0] = 1) while the frame command goes on, then wait until
                STATUS.update_pending is low and fail if the frame has ended by then; next word [31:0] CONFIG
                value written, [63:32] CONFIG value read back afterwards
  0F end

Gap modes are 0 for none, 2 for random gaps before every beat, and 3 for one gap of the given length before
beat 8 with beats 8 to 63 measured.

NAME.expected.hex, 64-bit words: the record count, then two words for each egress frame in order:
[14:0] m_axis_tuser, [15] data from NAME.frames.hex, [23:16] data set, [32:24] frame of the set,
[44:33] frame in NAME.frames.hex, [48:45] positions in E of its codeword, [49] first and [50] last frame of
its group, [51] recovery latency bound applies, [63:52] reset segment (rst_n count); then [31:0] CRC-32 of all
1024 bytes, [47:32] address of the frame command that closed the group.

NAME.frames.hex, 128-bit words: 64 words for each frame whose recovered data differs from its data set.
"""

import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import kfec_model as model  # noqa: E402

OP_FRAME = 0x01
OP_SET = 0x02
OP_CONFIG = 0x03
OP_APB = 0x04
OP_CHECK = 0x05
OP_RESET = 0x06
OP_SWEEP = 0x07
OP_EGRESS = 0x08
OP_WAIT = 0x09
OP_MEASURE = 0x0A
OP_ARM = 0x0B
OP_END = 0x0F

GAP_NONE = 0
GAP_RANDOM = 2
GAP_MEASURED = 3

READY_RANDOM = 1
READY_HOLD = 2

ADDRESS_ID = 0x000
ADDRESS_CONFIG = 0x004
ADDRESS_STATUS = 0x008
BLOCK_ID = 0x4B464543

FILLER_TUSER = (3, 0x1FF, True)
DISCARD_TUSER = (0, 5, False)


def pack(*fields):
    """Fields as (value, low bit, width)."""
    word = 0
    for value, low, width in fields:
        if value < 0 or value >= 1 << width:
            raise ValueError(f"{value} does not fit in {width} bits")
        word |= value << low
    return word


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = model.Block()
        self.words = []
        self.sets = []
        self.explicit = []
        self.bounded = False
        self.reset_window = None
        self.quiet_frames = 0
        self.armed = None

    def emit(self, opcode, value=0, extra=()):
        address = len(self.words)
        self.words.append((opcode << 56) | value)
        self.words.extend(extra)
        return address

    # data sets
    def define_set(self, n, p):
        key = self.rng.getrandbits(32)
        dataset = model.DataSet(key, n, p)
        number = len(self.sets)
        self.sets.append(dataset)
        matrix = [value for row in dataset.matrix for value in row]
        extra = []
        for start in range(0, len(matrix), 8):
            chunk = matrix[start:start + 8]
            extra.append(sum(value << 8 * k for k, value in enumerate(chunk)))
        digests = [model.digest(dataset.frame(0))]
        for codeword in range(8):
            for r in range(p):
                digests.append(model.digest(dataset.frame(8 * (n - p + r) + codeword)))
        for start in range(0, len(digests), 2):
            chunk = digests[start:start + 2]
            extra.append(sum(value << 32 * k for k, value in enumerate(chunk)))
        self.emit(OP_SET, pack((number, 0, 8), (n, 8, 7), (p, 16, 4), (key, 20, 32)), extra)
        return number

    # ingress
    def frame(self, group, index, dataset=0, number=None, erased=False, length=64, codeword=None, corruption=0,
              gap=(GAP_NONE, 0)):
        number = index if number is None else number
        codeword = index % 8 if codeword is None else codeword
        data = None
        if not erased:
            data = model.corrupt(self.sets[dataset].frame(number), corruption)
        slot = model.Slot(group, index, codeword, erased, length, data, dataset)
        mode, gap_length = gap
        address = self.emit(OP_FRAME, pack((slot.tuser, 0, 15), (length, 15, 8), (dataset, 23, 8), (number, 31, 9),
                                           (corruption, 40, 4), (mode, 44, 4), (gap_length, 48, 4),
                                           (int(erased), 52, 1)))
        had_group = self.block.group is not None
        outcome = self.block.frame(slot, tag=address)
        self._after_frame(had_group)
        return outcome

    def _after_frame(self, had_group):
        if self.armed:
            self.armed()
            self.armed = None
        if self.quiet_frames:
            if self.block.group is not None and not had_group:
                raise AssertionError(f"{self.name}: a group opens too close to a presetn")
            self.quiet_frames -= 1
        if self.reset_window:
            kind, remaining = self.reset_window
            remaining -= 1
            self.reset_window = (kind, remaining) if remaining else None
            if not remaining:
                self.block.reset(kind)

    def filler(self):
        group, index, erased = FILLER_TUSER
        if self.frame(group, index, erased=erased) != "filler":
            raise AssertionError(f"{self.name}: the block does not expect a filler frame here")

    def group(self, number, dataset, erased=(), lengths=None, corruption=None, gaps=None, stop=None):
        lengths = lengths or {}
        corruption = corruption or {}
        gaps = gaps or {}
        count = 8 * self.sets[dataset].n
        for index in range(count if stop is None else stop):
            self.frame(number, index, dataset, erased=index in erased, length=lengths.get(index, 64),
                       corruption=corruption.get(index, 0), gap=gaps.get(index, gaps.get("default", (GAP_NONE, 0))))

    def random_erasures(self, dataset, low, high, codewords=range(8)):
        n = self.sets[dataset].n
        erased = set()
        for codeword in codewords:
            for position in self.rng.sample(range(n), self.rng.randint(low, high)):
                erased.add(8 * position + codeword)
        return erased

    # registers
    def config(self, n=None, p=None, value=None, strobe=0xF, wait=True):
        value = model.config_word(n, p) if value is None else value
        accepted = self.block.write_config(value, strobe)
        readback = self.block.config_register()
        self.emit(OP_CONFIG, pack((value, 0, 32), (strobe, 32, 4), (int(not accepted), 36, 1), (int(wait), 37, 1),
                                  (readback, 40, 12)))
        return accepted

    def apb(self, address, write=False, data=0, strobe=0xF, error=False, expected=None, no_wait=False):
        self.emit(OP_APB, pack((address, 0, 12), (int(write), 12, 1), (int(error), 13, 1), (strobe, 14, 4),
                               (int(expected is not None), 18, 1), (int(no_wait), 19, 1)),
                  [pack((data, 0, 32), (expected or 0, 32, 32))])

    def check(self):
        values = [self.block.counters[name] for name in model.COUNTER_NAMES] + [0]
        self.emit(OP_CHECK, 0, [values[k] | values[k + 1] << 32 for k in range(0, 10, 2)])

    # resets
    def reset(self, kind, window=0, boundary=False):
        self.emit(OP_RESET, pack((kind, 0, 2), (int(window > 0), 2, 1), (window, 8, 10), (int(boundary), 19, 1)))
        if window and kind & model.RESET_CLOCK:
            self.reset_window = (kind, window)
            return
        self.block.reset(kind)
        if window:
            self.quiet_frames = window + 8

    def reset_with_write(self, n, p):
        value = model.config_word(n, p)
        self.emit(OP_RESET, pack((model.RESET_CLOCK, 0, 2), (1, 18, 1), (value, 20, 12)))
        self.block.write_config(value)
        self.block.reset(model.RESET_CLOCK)

    def arm_config(self, n, p, delay):
        value = model.config_word(n, p)
        if not model.config_valid(n, p):
            raise AssertionError(f"{self.name}: an armed CONFIG write must be valid")
        self.armed = lambda: self.block.write_config(value)
        self.emit(OP_ARM, pack((0, 0, 1), (delay, 8, 16)), [pack((value, 0, 32), (value, 32, 32))])

    def arm_reset(self, delay):
        default = model.config_word(model.DEFAULT_N, model.DEFAULT_P)
        self.armed = lambda: self.block.reset(model.RESET_APB)
        self.emit(OP_ARM, pack((1, 0, 1), (delay, 8, 16)), [pack((0, 0, 32), (default, 32, 32))])

    def sweep(self, kind, config_write, first, last, step, before, after):
        if self.block.group is not None:
            raise AssertionError(f"{self.name}: sweeps need every group closed")
        if config_write:
            before_values = (0, 0)
        else:
            before_values = (self.block.counters[before], None)
            before = model.COUNTER_ADDRESSES[before]
            after_name = after
            after = model.COUNTER_ADDRESSES[after]
        offsets = range(first, last + 1, step)
        for _ in offsets:
            if config_write:
                self.block.write_config(before)
            self.block.reset(kind)
            if config_write:
                self.block.write_config(after)
            group, index, erased = FILLER_TUSER if kind & model.RESET_CLOCK else DISCARD_TUSER
            slot = model.Slot(group, index, index % 8, erased, 64, None, 0)
            outcome = self.block.frame(slot)
            if outcome not in ("filler", "discarded"):
                raise AssertionError(f"{self.name}: sweep frame was {outcome}")
        after_value = 0 if config_write else self.block.counters[after_name]
        head = pack((kind, 0, 2), (int(config_write), 2, 1), (first, 8, 12), (last, 20, 12), (step, 32, 8))
        self.emit(OP_SWEEP, head,
                  [pack((before, 0, 32), (after, 32, 32)), pack((before_values[0], 0, 32), (after_value, 32, 32))])

    # bench controls
    def egress(self, mode, percent=100):
        self.emit(OP_EGRESS, pack((mode, 0, 2), (percent, 8, 8)))

    def wait(self, cycles):
        self.emit(OP_WAIT, pack((cycles, 0, 32)))

    def measure(self, start, figures=False, strict=True):
        self.emit(OP_MEASURE, pack((int(start), 0, 1), (int(figures), 1, 1), (int(strict), 2, 1)))

    def end(self):
        if self.reset_window:
            raise AssertionError(f"{self.name}: ends inside a reset window")
        if self.armed:
            raise AssertionError(f"{self.name}: ends with an armed action")
        self.emit(OP_END)

    # files
    def records(self):
        words = []
        for frame in self.block.egress:
            dataset = self.sets[frame.group_source]
            explicit = 0
            regenerated = None
            if frame.index < 8 * dataset.n:
                regenerated = dataset.frame(frame.index)
            if regenerated is None or not (regenerated == frame.data).all():
                explicit = 1
                self.explicit.append(frame.data)
            bounded = self.bounded and frame.closed_at_end
            words.append(pack((frame.tuser, 0, 15), (explicit, 15, 1), (frame.group_source, 16, 8),
                              (frame.index, 24, 9), (len(self.explicit) - 1 if explicit else 0, 33, 12),
                              (frame.erasures, 45, 4), (int(frame.first_of_group), 49, 1),
                              (int(frame.last_of_group), 50, 1), (int(bounded), 51, 1), (frame.segment, 52, 12)))
            words.append(pack((model.digest(frame.data), 0, 32), (frame.closed_by, 32, 16)))
        return [len(self.block.egress)] + words

    def write(self, folder):
        note = "// generated by tests/cases/generate.py from the reference model; do not edit\n"
        (folder / f"{self.name}.commands.hex").write_text(note + "".join(f"{word:016x}\n" for word in self.words))
        (folder / f"{self.name}.expected.hex").write_text(note + "".join(f"{word:016x}\n" for word in self.records()))
        lines = []
        for frame in self.explicit:
            raw = bytes(frame)
            for word in range(64):
                lines.append(raw[16 * word:16 * word + 16][::-1].hex() + "\n")
        if not lines:
            lines.append("0" * 32 + "\n")
        (folder / f"{self.name}.frames.hex").write_text(note + "".join(lines))


# runs
def workload():
    case = Case("workload", 101)
    case.filler()
    case.bounded = True
    sets = [case.define_set(64, 8) for _ in range(3)]
    case.measure(True)
    for number, (dataset, burst) in enumerate(zip(sets, (0, 200, 448))):
        case.group(number, dataset, erased=set(range(burst, burst + 64)))
    case.measure(False, figures=True)
    case.check()
    case.end()
    return case


def encode():
    case = Case("encode", 102)
    case.filler()
    case.bounded = True
    for number, (n, p) in enumerate(((16, 4), (24, 8))):
        case.config(n, p)
        dataset = case.define_set(n, p)
        case.group(number, dataset, erased=set(range(8 * (n - p), 8 * n)))
        case.check()
    case.end()
    return case


def uncorrectable():
    case = Case("uncorrectable", 103)
    case.filler()
    case.bounded = True
    case.config(12, 4)
    first = case.define_set(12, 4)
    positions = {0: (0, 2, 4, 6, 8), 1: (0, 1, 7, 11), 2: (0, 5, 10), 3: range(12), 5: (11,), 6: (3, 8, 9, 10, 11),
                 7: (0, 1, 2, 3)}
    erased = {8 * position + codeword for codeword, chosen in positions.items() for position in chosen}
    case.group(0, first, erased=erased, corruption={8 * 3 + 2: 1})
    case.check()
    second = case.define_set(12, 4)
    erased = case.random_erasures(second, 1, 4, codewords=(0, 3, 5, 7)) | {8 * 1 + 4, 8 * 9 + 4}
    erased |= {8 * position + codeword for codeword in (1, 2, 6) for position in (0, 2, 4, 9)}
    corruption = {8 * 6 + 4: 2, 8 * 7 + 1: 1, 8 * 5 + 2: 2, 8 * 1 + 6: 1}
    case.group(1, second, erased=erased, corruption=corruption)
    case.check()
    third = case.define_set(12, 4)
    case.group(2, third, erased=case.random_erasures(third, 1, 1))
    case.check()
    case.end()
    return case


def backpressure():
    case = Case("backpressure", 104)
    case.filler()
    case.config(10, 3)
    case.egress(READY_HOLD, 60)
    for number in range(5):
        dataset = case.define_set(10, 3)
        case.group(number % 4, dataset, erased=case.random_erasures(dataset, 3, 3))
    case.check()
    case.egress(READY_RANDOM, 30)
    dataset = case.define_set(10, 3)
    case.group(1, dataset, erased=case.random_erasures(dataset, 1, 3))
    case.check()
    case.end()
    return case


def bubbles():
    case = Case("bubbles", 105)
    case.filler()
    case.config(10, 4)
    measured = {10: 1, 11: 1, 20: 2, 21: 3, 30: 1, 40: 4, 50: 1, 60: 7, 61: 1, 70: 1}
    for number in range(3):
        dataset = case.define_set(10, 4)
        gaps = {"default": (GAP_RANDOM, 0)}
        if number == 1:
            gaps.update({index: (GAP_MEASURED, length) for index, length in measured.items()})
        case.group(number, dataset, erased=case.random_erasures(dataset, 1, 4), gaps=gaps)
        case.check()
    case.end()
    return case


def framing():
    case = Case("framing", 106)
    case.filler()
    case.config(12, 4)
    first = case.define_set(12, 4)
    erased = {24, 88, 17, 42, 4, 14, 94, 7}
    lengths = {0: 1, 9: 63, 18: 70, 65: 65}
    for index in range(96):
        if index == 27:
            case.frame(0, index, first, codeword=5)
            continue
        if index in (36, 37):
            continue
        if index == 41:
            case.frame(0, 39, first)
        if index == 61:
            case.frame(0, 59, first, length=10)
        if index == 50:
            case.frame(0, index, first, erased=True, length=20)
            continue
        case.frame(0, index, first, erased=index in erased, length=lengths.get(index, 64))
    case.check()

    second = case.define_set(12, 4)
    case.group(1, second, erased={43, 21}, lengths={3: 30}, stop=88)
    third = case.define_set(12, 4)
    case.group(2, third, erased=set(), stop=41)
    case.frame(3, 5, third)
    case.check()

    fourth = case.define_set(12, 4)
    case.group(3, fourth, erased={0, 9, 34, 50, 63, 95}, lengths={10: 128, 20: 1})
    case.check()

    fifth = case.define_set(12, 4)
    erased = {42, 52, 87}
    lengths = {index: 1 + index % 8 for index in range(16, 24)}
    lengths.update({index: 63 for index in range(40, 48)})
    for index in range(96):
        if 3 <= index < 10:
            continue
        if index == 30:
            case.frame(0, index, fifth, length=1)
        if index == 60:
            case.frame(0, index, fifth, codeword=2)
        case.frame(0, index, fifth, erased=index in erased, length=lengths.get(index, 64))
        if index == 80:
            for _ in range(24):
                case.frame(0, 80, fifth, length=1)
    case.check()
    case.end()
    return case


def resets():
    case = Case("resets", 107)
    case.filler()
    case.config(12, 4)
    first = case.define_set(12, 4)
    case.group(0, first, erased=case.random_erasures(first, 1, 4))
    case.check()

    second = case.define_set(12, 4)
    case.reset(model.RESET_CLOCK, window=40)
    case.group(1, second, erased=case.random_erasures(second, 1, 4), stop=40)
    case.filler()
    case.frame(2, 3, second)
    third = case.define_set(12, 4)
    case.group(2, third, erased=case.random_erasures(third, 1, 4))
    case.check()

    fourth = case.define_set(12, 4)
    erased = case.random_erasures(fourth, 1, 4)
    case.group(3, fourth, erased=erased, stop=30)
    case.reset(model.RESET_APB, window=20)
    for index in range(30, 96):
        case.frame(3, index, fourth, erased=index in erased)
    probe = case.define_set(64, 8)
    for index in list(range(8)) + list(range(504, 512)):
        case.frame(0, index, probe)
    case.check()

    case.config(12, 4)
    fifth = case.define_set(12, 4)
    case.reset(model.RESET_CLOCK | model.RESET_APB, window=50)
    case.group(1, fifth, erased=case.random_erasures(fifth, 1, 4), stop=50)
    case.filler()
    case.frame(2, 9, fifth)
    for index in list(range(8)) + list(range(504, 512)):
        case.frame(2, index, probe)
    case.check()

    case.reset_with_write(10, 2)
    case.filler()
    sixth = case.define_set(10, 2)
    case.group(3, sixth, erased=case.random_erasures(sixth, 1, 2))
    case.check()

    seventh = case.define_set(10, 2)
    for number in range(2):
        case.reset(model.RESET_CLOCK, window=6, boundary=True)
        case.group(number, seventh, stop=6)
        case.filler()
        for _ in range(8):
            case.apb(ADDRESS_STATUS, expected=0, no_wait=True)
    case.group(2, seventh, erased=case.random_erasures(seventh, 1, 2))
    case.check()
    case.end()
    return case


def reset_sweep():
    case = Case("reset_sweep", 108)
    case.filler()
    case.config(2, 1)
    start = case.define_set(2, 1)
    case.group(0, start, erased={0, 1, 2})
    case.check()

    for kind, step in ((model.RESET_APB, 5), (model.RESET_CLOCK, 1), (model.RESET_CLOCK | model.RESET_APB, 3)):
        case.sweep(kind, False, 0, 179, step, "FRAMES_ERASED", "FRAMES_RECEIVED")
        case.check()

    probe_number = 1
    for kind, step in ((model.RESET_APB, 3), (model.RESET_CLOCK, 1), (model.RESET_CLOCK | model.RESET_APB, 2)):
        case.sweep(kind, True, 0, 59, step, model.config_word(3, 2), model.config_word(2, 1))
        probe = case.define_set(2, 1)
        case.group(probe_number, probe, erased={0, 1, 9})
        case.check()
        probe_number += 1
    case.end()
    return case


def registers():
    case = Case("registers", 109)
    case.filler()
    case.apb(ADDRESS_ID, expected=BLOCK_ID, no_wait=True)
    case.apb(ADDRESS_CONFIG, expected=0x840, no_wait=True)
    case.apb(ADDRESS_STATUS, expected=0, no_wait=True)
    for address in model.COUNTER_ADDRESSES.values():
        case.apb(address, expected=0)
    case.apb(0x001, expected=BLOCK_ID, no_wait=True)
    case.apb(0x006, expected=0x840, no_wait=True)
    case.apb(0x00B, expected=0, no_wait=True)
    case.apb(0x013, expected=0)

    for address in (0x00C, 0x034, 0x040, 0x100, 0x800, 0xFFC):
        case.apb(address, error=True)
        case.apb(address, write=True, data=0xFFFFFFFF, error=True)
    for address in [ADDRESS_ID, ADDRESS_STATUS] + list(model.COUNTER_ADDRESSES.values()):
        case.apb(address, write=True, data=0x00000A03, error=True)
    case.apb(ADDRESS_ID, expected=BLOCK_ID, no_wait=True)
    case.apb(ADDRESS_STATUS, expected=0, no_wait=True)
    case.apb(0x010, expected=0)

    for n, p in ((10, 0), (10, 9), (4, 4), (3, 4), (65, 8), (0x7F, 8), (0, 1), (64, 15), (1, 1)):
        if case.config(value=model.config_word(n, p), wait=False):
            raise AssertionError("an invalid CONFIG value was taken")
    for n, p in ((2, 1), (64, 8), (9, 8)):
        case.config(n, p)
    case.config(value=0xFFFFF38A)
    case.config(value=0x00000014, strobe=0x1)
    case.config(value=0x00000500, strobe=0x2)
    case.config(value=0x00000900, strobe=0x2)
    case.config(value=0x00000003, strobe=0x1)
    case.config(value=0xFFFFFFFF, strobe=0x0)
    case.config(value=0xFFFF0000, strobe=0xC)
    case.apb(ADDRESS_CONFIG, expected=0x514, no_wait=True)

    case.config(3, 1, wait=False)
    case.config(2, 1)
    probe = case.define_set(2, 1)
    case.group(0, probe, erased={0, 1, 9})
    case.check()

    case.config(12, 8)
    first = case.define_set(12, 8)
    erased = {8 * position + 1 for position in range(6)} | {8 * position + 2 for position in (0, 2, 3, 5, 7, 8, 10, 11)}
    erased |= {8 * 11 + 6}
    case.group(1, first, erased=erased, stop=48)
    case.config(10, 4)
    case.apb(ADDRESS_CONFIG, expected=0x40A, no_wait=True)
    for index in range(48, 96):
        case.frame(1, index, first, erased=index in erased)
    case.check()

    second = case.define_set(10, 4)
    erased = {8 * position for position in (0, 3, 4, 6, 9)} | {8 * position + 3 for position in (1, 2, 5, 8)}
    erased |= {8 * 7 + 5}
    case.group(2, second, erased=erased, stop=40)
    case.config(12, 8)
    for index in range(40, 80):
        case.frame(2, index, second, erased=index in erased)
    case.check()

    third = case.define_set(12, 8)
    case.group(3, third, erased={8 * position + 4 for position in range(1, 8)} | {95})
    case.check()
    case.end()
    return case


def fullrate():
    case = Case("fullrate", 110)
    case.filler()
    case.bounded = True
    case.config(10, 8)
    sets = [case.define_set(10, 8) for _ in range(4)]
    case.measure(True)
    for number, dataset in enumerate(sets):
        case.group(number, dataset, erased=case.random_erasures(dataset, 8, 8))
    case.measure(False)
    case.check()
    case.end()
    return case


def turnover():
    case = Case("turnover", 111)
    case.filler()
    case.bounded = True

    # slow solves in both sets
    # framing errors fill E, so every codeword takes a full solve while W and the latency bound stay small
    case.config(10, 8)
    drained = {0: 2, 1: 5, 3: 0, 4: 7, 5: 1, 6: 4, 7: 6}
    erased = {8 * position + codeword for codeword, position in drained.items()}
    lengths = {}
    for codeword in range(8):
        for position in range(8):
            index = 8 * position + codeword
            if index not in erased:
                lengths[index] = 65 + codeword if position == 3 else 1 + (7 * index) % 63
    for number in range(2):
        paced = case.define_set(10, 8)
        case.group(number, paced, erased=erased, lengths=lengths)
    case.check()

    # discards between groups
    # index 0 of the next group takes the predicted packet. it is intact and codeword 0 has erasures behind it,
    # so a wrong set or first flag shows in the recovered frames
    case.config(10, 4)
    turns = ((2, [(1, 80)]), (3, [(3, 5)]), (0, [(3, 3)]), (1, [(1, 9), (0, 79)]), (2, [(2, 1)]))
    for number, discards in turns:
        dataset = case.define_set(10, 4)
        for group, index in discards:
            case.frame(group, index, dataset, number=0)
        erased = case.random_erasures(dataset, 0, 3, codewords=range(1, 8)) | {8, 40}
        case.group(number, dataset, erased=erased)

    # a late frame of the group before, with the index that comes next, closes the group and is discarded
    last = case.define_set(10, 4)
    case.group(3, last, erased=case.random_erasures(last, 1, 3), stop=76)
    case.frame(3, 70, last)
    case.frame(2, 76, last)
    case.check()
    case.end()
    return case


def late_configuration(case, arm):
    # group 0 leaves a long drain, so the frame of index 0 of group 2 is accepted and then waits for its set
    case.config(9, 8)
    drained = case.define_set(9, 8)
    erased = {8 * position + codeword for codeword in range(8) for position in range(9) if position != codeword}
    case.group(0, drained, erased=erased)
    short = case.define_set(9, 8)
    case.group(1, short, stop=3)
    kept = case.define_set(9, 8)
    arm()
    case.group(2, kept)
    case.check()


def config_midgroup():
    case = Case("config_midgroup", 112)
    case.filler()

    # CONFIG write after beat 0 of the opening frame
    late_configuration(case, lambda: case.arm_config(5, 2, delay=20))
    written = case.define_set(5, 2)
    case.group(3, written, erased={0, 8, 1, 9, 17})
    case.check()

    # presetn alone after beat 0 of the opening frame
    case.reset(model.RESET_CLOCK | model.RESET_APB)
    case.filler()
    late_configuration(case, lambda: case.arm_reset(delay=40))
    default = case.define_set(model.DEFAULT_N, model.DEFAULT_P)
    case.group(3, default, stop=16)
    case.frame(0, 5, default)
    case.check()
    case.end()
    return case


RUNS = (workload, encode, uncorrectable, backpressure, bubbles, framing, resets, reset_sweep, registers, fullrate,
        turnover, config_midgroup)


def main():
    for build in RUNS:
        case = build()
        case.write(HERE)
        print(f"{case.name}: {len(case.words)} command words, {len(case.block.egress)} egress frames, "
              f"{len(case.explicit)} explicit")


if __name__ == "__main__":
    main()
