#!/usr/bin/env python3
# ============================================================================
# chn_model.py  Hintonia-CHN bit-exact reference model
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter
from dataclasses import dataclass, field

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
PACKAGE_FILE = os.path.join(MODEL_DIR, "..", "rtl", "chn_pkg.sv")

BANDS = 8
BLOCK_SAMPLES = 32
TURN_CONSTANT = 23170
LINE_LEN_RESET = 12288
BUDGET_RESET = 4
COUNTER_MAX = 65535
LINE_NUMBERS = 256
REPLICA_WORDS = 256

# Register addresses
ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_LINE_LEN = 0x02
ADDR_RSET = 0x03
ADDR_RSHIFT = 0x04
ADDR_QUANT = 0x05
ADDR_CHAN_SHIFT = 0x06
ADDR_STATUS = 0x08
ADDR_IRQ_ENABLE = 0x09
ADDR_SETS_BUSY = 0x0A
ADDR_LINES_ACCEPTED = 0x0B
ADDR_LINES_DROPPED = 0x0C
ADDR_LINES_IGNORED = 0x0D
ADDR_SAMPLES_DROPPED = 0x0E
ADDR_STRAY_SAMPLES = 0x0F
ADDR_LINES_SHORT = 0x10
ADDR_QUEUE = 0x11
ADDR_REPLICA_ADDR = 0x18
ADDR_REPLICA_DATA = 0x19
ADDR_COEF_FIRST = 0x20
ADDR_COEF_LAST = 0x3F
ADDR_END = 0xFF

COUNTER_ADDRESSES = (
    ADDR_LINES_ACCEPTED,
    ADDR_LINES_DROPPED,
    ADDR_LINES_IGNORED,
    ADDR_SAMPLES_DROPPED,
    ADDR_STRAY_SAMPLES,
    ADDR_LINES_SHORT,
)

# STATUS bits
OVERFLOW = 1 << 0
QUEUE_FULL = 1 << 1
SHORT_LINE = 1 << 2
STRAY = 1 << 3
CFG_ERROR = 1 << 4
SET_CONFLICT = 1 << 5
SET_FREE = 1 << 6
STATUS_MASK = 0x7F

ID_VERSION = 0x02


class TimingDependent(Exception):
    pass


# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------

def read_taps(path=PACKAGE_FILE):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{path}: no TAPS parameter")
    taps = int(match.group(1))
    if taps % 2 or not 4 <= taps <= 20:
        raise ValueError(f"{path}: TAPS = {taps} is not even and within 4 to 20")
    return taps


# ----------------------------------------------------------------------------
# Notation
# ----------------------------------------------------------------------------

def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def saturate(value, bits, tally=None, label=None):
    high = (1 << (bits - 1)) - 1
    low = -high - 1
    if value > high:
        value = high
    elif value < low:
        value = low
    else:
        return value
    if tally is not None:
        tally[label] += 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def add(a, b):
    return a[0] + b[0], a[1] + b[1]


def turn(value, quarter_turns):
    # multiply by (-j)^quarter_turns
    i, q = value
    for _ in range(quarter_turns % 4):
        i, q = q, -i
    return i, q


# ----------------------------------------------------------------------------
# Polyphase filter
# ----------------------------------------------------------------------------

def polyphase(samples, coefficients):
    frames = []
    for m in range(len(samples) // 8):
        branches = []
        for p in range(8):
            total_i = 0
            total_q = 0
            for k in range(8):
                n = 8 * m + 7 - p - 8 * k
                if n < 0:
                    break
                h = coefficients[8 * k + p]
                total_i += h * samples[n][0]
                total_q += h * samples[n][1]
            branches.append((total_i, total_q))
        frames.append(branches)
    return frames


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

def fft8(branches, chan_shift, tally=None):
    subbands = []
    for b in range(8):
        even = (0, 0)
        odd = (0, 0)
        for r in range(4):
            even = add(even, turn(branches[2 * r], r * b))
            odd = add(odd, turn(branches[2 * r + 1], r * b))

        if b % 2 == 0:
            twiddled = turn(odd, b // 2)
        else:
            rotated = (rne(TURN_CONSTANT * (odd[0] + odd[1]), 15),
                       rne(TURN_CONSTANT * (odd[1] - odd[0]), 15))
            twiddled = turn(rotated, (b - 1) // 2)

        total = add(even, twiddled)
        subbands.append((saturate(rne(total[0], chan_shift), 16, tally, "channelizer"),
                         saturate(rne(total[1], chan_shift), 16, tally, "channelizer")))
    return subbands


def channelize(samples, coefficients, chan_shift, tally=None):
    lines = [[] for _ in range(BANDS)]
    for branches in polyphase(samples, coefficients):
        for b, value in enumerate(fft8(branches, chan_shift, tally)):
            lines[b].append(value)
    return lines


# ----------------------------------------------------------------------------
# Range compressor
# ----------------------------------------------------------------------------

def compress(subband, stored, coefficients, rshift, length, tally=None):
    # Samples at or beyond the stored count read as zero, as do those before 0.
    def sample(i):
        return subband[i] if 0 <= i < stored else (0, 0)

    compressed = []
    for i in range(length):
        total_i = 0
        total_q = 0
        for k, (c_i, c_q) in enumerate(coefficients):
            z_i, z_q = sample(i - k)
            total_i += c_i * z_i - c_q * z_q
            total_q += c_i * z_q + c_q * z_i
        compressed.append((saturate(rne(total_i, rshift), 16, tally, "compressor"),
                           saturate(rne(total_q, rshift), 16, tally, "compressor")))
    return compressed


def replica_coefficients(store, taps, replica_set, band):
    base = replica_set * 4 * taps + band * taps // 2
    coefficients = []
    for t in range(taps // 2):
        word = store[base + t]
        for half in (word & 0xFFFF, word >> 16):
            coefficients.append((signed(half, 8), signed(half >> 8, 8)))
    return coefficients


# ----------------------------------------------------------------------------
# Quantizer
# ----------------------------------------------------------------------------

@dataclass
class Block:
    width: int
    exponent: int
    codes: list


def quantize(samples, budget, gain, tally=None):
    blocks = []
    credit = 0
    for start in range(0, len(samples), BLOCK_SAMPLES):
        block = samples[start:start + BLOCK_SAMPLES]
        total = sum(abs(i) + abs(q) for i, q in block)
        magnitude_bits = (total // 64).bit_length()

        requested = min(6, max(2, magnitude_bits - gain))
        width = requested if credit >= 0 else min(requested, budget)
        credit = saturate(credit + budget - width, 8, tally, "credit")
        exponent = min(15, max(0, magnitude_bits - width + 2))
        if tally is not None and exponent != magnitude_bits - width + 2:
            tally["exponent"] += 1

        codes = [(saturate(rne(i, exponent), width, tally, "quantizer"),
                  saturate(rne(q, exponent), width, tally, "quantizer"))
                 for i, q in block]
        blocks.append(Block(width, exponent, codes))
    return blocks


# ----------------------------------------------------------------------------
# Packer
# ----------------------------------------------------------------------------

def header_word(width, exponent, band, stored, line, block):
    return width << 29 | exponent << 25 | band << 22 | stored << 16 | line << 8 | block


def code_words(codes, width):
    mask = (1 << width) - 1
    payload = 0
    position = 0
    for code_i, code_q in codes:
        payload |= (code_i & mask) << position
        position += width
        payload |= (code_q & mask) << position
        position += width
    return [(payload >> (32 * j)) & 0xFFFFFFFF for j in range(2 * width)]


# ----------------------------------------------------------------------------
# One line, end to end
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    length: int
    replica_set: int
    rshift: int
    budget: int
    gain: int
    line: int


def line_words(descriptor, samples, coefficients, chan_shift, store, taps,
               stored_override=None, tally=None):
    # stored_override maps a subband to the count that survived the drop rule
    subband_length = descriptor.length // BANDS
    subbands = channelize(samples, coefficients, chan_shift, tally)

    words = []
    dropped = 0
    for band in range(BANDS):
        written = min(len(subbands[band]), subband_length)
        stored = written
        if stored_override and band in stored_override:
            stored = min(written, stored_override[band])
        dropped += written - stored

        replica = replica_coefficients(store, taps, descriptor.replica_set, band)
        compressed = compress(subbands[band], stored, replica, descriptor.rshift,
                              subband_length, tally)
        blocks = quantize(compressed, descriptor.budget, descriptor.gain, tally)

        for index, block in enumerate(blocks):
            block_stored = min(BLOCK_SAMPLES, max(0, stored - BLOCK_SAMPLES * index))
            words.append(header_word(block.width, block.exponent, band, block_stored,
                                     descriptor.line, index))
            words.extend(code_words(block.codes, block.width))
    return words, dropped


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

class Registers:
    def __init__(self, taps, store):
        self.taps = taps
        self.store = store
        self.reset()

    def reset(self):
        self.enable = 0
        self.line_len = LINE_LEN_RESET
        self.replica_set = 0
        self.rshift = 0
        self.budget = BUDGET_RESET
        self.gain = 0
        self.chan_shift = 0
        self.status = 0
        self.irq_enable = 0
        self.replica_addr = 0
        self.sets_busy = 0
        self.coefficients = [0] * 64
        self.counters = {address: 0 for address in COUNTER_ADDRESSES}

    def count(self, address, amount=1):
        self.counters[address] = min(COUNTER_MAX, self.counters[address] + amount)

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            self.enable = data & 1
        elif address == ADDR_LINE_LEN:
            if data % 256 == 0 and 256 <= data <= LINE_LEN_RESET:
                self.line_len = data
            else:
                self.status |= CFG_ERROR
        elif address == ADDR_RSET:
            self.replica_set = data & 1
        elif address == ADDR_RSHIFT:
            self.rshift = data & 0x1F
        elif address == ADDR_QUANT:
            budget = data & 0x7
            if 2 <= budget <= 6:
                self.budget = budget
                self.gain = (data >> 4) & 0xF
            else:
                self.status |= CFG_ERROR
        elif address == ADDR_CHAN_SHIFT:
            self.chan_shift = data & 0x1F
        elif address == ADDR_STATUS:
            self.status = status_update(self.status, data, 0)
        elif address == ADDR_IRQ_ENABLE:
            self.irq_enable = data & STATUS_MASK
        elif address in self.counters:
            self.counters[address] = 0
        elif address == ADDR_REPLICA_ADDR:
            self.replica_addr = data & 0xFF
        elif address == ADDR_REPLICA_DATA:
            self.store[self.replica_addr] = data
            self.replica_addr = (self.replica_addr + 1) % REPLICA_WORDS
        elif ADDR_COEF_FIRST <= address <= ADDR_COEF_LAST:
            k = address - ADDR_COEF_FIRST
            self.coefficients[2 * k] = signed(data, 16)
            self.coefficients[2 * k + 1] = signed(data >> 16, 16)

    def read(self, address):
        if address == ADDR_ID:
            return 0x4348 << 16 | self.taps << 8 | ID_VERSION
        if address == ADDR_CTRL:
            return self.enable
        if address == ADDR_LINE_LEN:
            return self.line_len
        if address == ADDR_RSET:
            return self.replica_set
        if address == ADDR_RSHIFT:
            return self.rshift
        if address == ADDR_QUANT:
            return self.gain << 4 | self.budget
        if address == ADDR_CHAN_SHIFT:
            return self.chan_shift
        if address == ADDR_STATUS:
            return self.status
        if address == ADDR_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDR_SETS_BUSY:
            return self.sets_busy
        if address == ADDR_QUEUE:
            return 0
        if address in self.counters:
            return self.counters[address]
        if address == ADDR_REPLICA_ADDR:
            return self.replica_addr
        if address == ADDR_REPLICA_DATA:
            data = self.store[self.replica_addr]
            self.replica_addr = (self.replica_addr + 1) % REPLICA_WORDS
            return data
        if ADDR_COEF_FIRST <= address <= ADDR_COEF_LAST:
            k = address - ADDR_COEF_FIRST
            return (self.coefficients[2 * k + 1] & 0xFFFF) << 16 | self.coefficients[2 * k] & 0xFFFF
        return 0

    def irq(self):
        return int(self.status & self.irq_enable != 0)

    def final_counts(self):
        return [self.counters[address] for address in COUNTER_ADDRESSES] + [self.status]


def status_update(status, clear, events):
    # A STATUS write that meets an event in the same cycle leaves the event's bit set.
    return (status & ~clear | events) & STATUS_MASK


# ----------------------------------------------------------------------------
# Line framing and the whole chain
# ----------------------------------------------------------------------------

@dataclass
class OpenLine:
    outcome: str
    length: int
    tag: int
    count: int = 0
    samples: list = field(default_factory=list)
    descriptor: Descriptor = None
    chan_shift: int = 0
    coefficients: list = None


class Chain:
    def __init__(self, taps, stored=None):
        self.taps = taps
        self.store = [0] * REPLICA_WORDS
        self.registers = Registers(taps, self.store)
        self.stored = stored or {}
        self.tally = Counter()
        self.words = []
        self.line_number = 0
        self.open_line = None
        self.checkpoints = []

    def reset(self):
        # A line cut by the reset is lost. Its complete blocks may or may not
        # have left before the reset, so such a cut cannot be predicted here.
        line = self.open_line
        if line is not None and line.outcome == "accepted" and line.count >= BANDS * BLOCK_SAMPLES:
            raise TimingDependent(f"line {line.tag} is cut by a core reset after a complete block")
        self.open_line = None
        self.registers.reset()
        self.line_number = 0

    def drain(self):
        # Every line in flight leaves, and the busy sets fall as one event
        registers = self.registers
        line = self.open_line
        if line is not None and line.outcome == "accepted":
            raise ValueError(f"line {line.tag} is still open where every line must have left")
        if registers.sets_busy:
            registers.status = status_update(registers.status, 0, SET_FREE)
        registers.sets_busy = 0

    def checkpoint(self):
        # The testbench compares STATUS and SETS_BUSY with every line out, then
        # writes 1 to SET_FREE.
        self.drain()
        registers = self.registers
        self.checkpoints.append(registers.status | registers.sets_busy << 16)
        registers.write(ADDR_STATUS, SET_FREE)

    def configure(self, entries):
        for address, data in entries:
            if address == ADDR_END:
                break
            self.registers.write(address, data)

    def start_line(self, tag, queue_full):
        registers = self.registers
        line = OpenLine("accepted", registers.line_len, tag)
        if not registers.enable:
            line.outcome = "ignored"
            registers.count(ADDR_LINES_IGNORED)
        elif queue_full:
            line.outcome = "dropped"
            registers.count(ADDR_LINES_DROPPED)
            registers.status |= QUEUE_FULL
        else:
            registers.count(ADDR_LINES_ACCEPTED)
            line.descriptor = Descriptor(registers.line_len, registers.replica_set,
                                         registers.rshift, registers.budget,
                                         registers.gain, self.line_number)
            line.chan_shift = registers.chan_shift
            line.coefficients = list(registers.coefficients)
            registers.sets_busy |= 1 << registers.replica_set
            self.line_number = (self.line_number + 1) % LINE_NUMBERS
        self.open_line = line

    def close_line(self):
        line = self.open_line
        self.open_line = None
        if line.outcome != "accepted":
            return
        override = {band: count for (tag, band), count in self.stored.items() if tag == line.tag}
        words, dropped = line_words(line.descriptor, line.samples, line.coefficients,
                                    line.chan_shift, self.store, self.taps, override, self.tally)
        self.words.extend(words)
        if dropped:
            self.registers.count(ADDR_SAMPLES_DROPPED, dropped)
            self.registers.status |= OVERFLOW

    def sample(self, i, q, sol, tag=0, queue_full=False):
        registers = self.registers
        if sol:
            # An ignored or dropped line is framed like an accepted one, but
            # only an accepted line counts as short when it is cut.
            if self.open_line is not None:
                if self.open_line.outcome == "accepted":
                    registers.count(ADDR_LINES_SHORT)
                    registers.status |= SHORT_LINE
                self.close_line()
            self.start_line(tag, queue_full)

        line = self.open_line
        if line is None:
            registers.count(ADDR_STRAY_SAMPLES)
            registers.status |= STRAY
            return

        line.count += 1
        if line.outcome == "accepted":
            line.samples.append((i, q))
        if line.count == line.length:
            self.close_line()

    def finish(self):
        line = self.open_line
        if line is not None and line.outcome == "accepted":
            raise ValueError(f"line {line.tag} is still open at the end of the run")
        self.drain()
        return self.words, self.registers.final_counts()


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

@dataclass
class LineEntry:
    length: int
    replica_set: int = 0
    rshift: int = 0
    budget: int = BUDGET_RESET
    gain: int = 0
    chan_shift: int = 0
    count: int = None
    no_sol: bool = False
    reset_before: bool = False
    unconfigured: bool = False
    disabled: bool = False
    checkpoint: bool = False
    trial: bool = False
    gap: int = 0

    def encode(self):
        return (self.length
                | self.replica_set << 14
                | self.rshift << 15
                | self.budget << 20
                | self.gain << 23
                | self.chan_shift << 27
                | self.count << 32
                | int(self.no_sol) << 46
                | int(self.reset_before) << 47
                | int(self.unconfigured) << 48
                | int(self.disabled) << 49
                | int(self.checkpoint) << 50
                | int(self.trial) << 51
                | self.gap << 64)

    @classmethod
    def decode(cls, value):
        return cls(length=value & 0x3FFF,
                   replica_set=value >> 14 & 0x1,
                   rshift=value >> 15 & 0x1F,
                   budget=value >> 20 & 0x7,
                   gain=value >> 23 & 0xF,
                   chan_shift=value >> 27 & 0x1F,
                   count=value >> 32 & 0x3FFF,
                   no_sol=bool(value >> 46 & 1),
                   reset_before=bool(value >> 47 & 1),
                   unconfigured=bool(value >> 48 & 1),
                   disabled=bool(value >> 49 & 1),
                   checkpoint=bool(value >> 50 & 1),
                   trial=bool(value >> 51 & 1),
                   gap=value >> 64 & 0xFFFF)

    def settings(self):
        return [(ADDR_LINE_LEN, self.length),
                (ADDR_RSET, self.replica_set),
                (ADDR_RSHIFT, self.rshift),
                (ADDR_QUANT, self.gain << 4 | self.budget),
                (ADDR_CHAN_SHIFT, self.chan_shift),
                (ADDR_CTRL, 0 if self.disabled else 1)]


LINES_END = (1 << 80) - 1


def run_case(registers, lines, samples, taps, queue_full=(), stored=None):
    chain = Chain(taps, stored)
    chain.configure(registers)
    position = 0
    for index, line in enumerate(lines):
        if line.unconfigured and not line.reset_before:
            raise ValueError(f"line {index} is unconfigured without a reset")

        if line.reset_before:
            chain.reset()
            if not line.unconfigured:
                chain.configure(registers)

        # The testbench writes only the settings that differ, which leaves the
        # same register values as writing them all.
        if not line.unconfigured:
            chain.configure(line.settings())

        for k in range(line.count):
            i, q = samples[position]
            position += 1
            chain.sample(i, q, sol=(k == 0 and not line.no_sol), tag=index,
                         queue_full=index in queue_full)

        if line.unconfigured:
            chain.configure(registers)

        # After a timed stray sample the testbench writes 1 to STRAY
        if line.trial and line.no_sol:
            chain.registers.write(ADDR_STATUS, STRAY)

        if line.checkpoint:
            chain.checkpoint()

    if position != len(samples):
        raise ValueError(f"{len(samples) - position} samples left over after the last line")
    words, counts = chain.finish()
    return words, counts, chain.tally, chain.checkpoints


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if len(text) != digits or re.fullmatch(r"[0-9a-fA-F]+", text) is None:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
            values.append(int(text, 16))
    return values


def load_case(folder):
    registers = []
    for value in read_hex(os.path.join(folder, "regs.hex"), 10):
        registers.append((value >> 32, value & 0xFFFFFFFF))
    if not registers or registers[-1][0] != ADDR_END:
        raise ValueError(f"{folder}/regs.hex does not end with FF00000000")

    lines = []
    for value in read_hex(os.path.join(folder, "lines.hex"), 20):
        if value == LINES_END:
            break
        lines.append(LineEntry.decode(value))
    else:
        raise ValueError(f"{folder}/lines.hex does not end with an all-ones entry")

    samples = [(signed(value >> 12, 12), signed(value, 12))
               for value in read_hex(os.path.join(folder, "samples.hex"), 6)]
    expected = read_hex(os.path.join(folder, "expected.hex"), 8)
    counts = read_hex(os.path.join(folder, "counts.hex"), 8)
    status_path = os.path.join(folder, "status.hex")
    status = read_hex(status_path, 8) if os.path.exists(status_path) else []
    return registers, lines, samples, expected, counts, status


def check_case(folder, taps, queue_full):
    registers, lines, samples, expected, counts, status = load_case(folder)
    words, model_counts, _, checkpoints = run_case(registers, lines, samples, taps, queue_full)
    failures = 0
    if len(words) != len(expected):
        print(f"FAIL {folder}: {len(expected)} expected words, model gives {len(words)}")
        failures += 1
    for index, (want, got) in enumerate(zip(expected, words)):
        if want != got:
            print(f"FAIL {folder}: word {index} is {want:08x}, model gives {got:08x}")
            failures += 1
            break
    if counts != model_counts:
        print(f"FAIL {folder}: counts {counts}, model gives {model_counts}")
        failures += 1
    if status != checkpoints:
        print(f"FAIL {folder}: checkpoint STATUS {status}, model gives {checkpoints}")
        failures += 1
    if not failures:
        print(f"PASS {folder}: {len(words)} words, counts {model_counts}")
    return failures


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def self_test(taps):
    results = []

    def check(name, got, want):
        results.append((name, got == want))
        if got != want:
            print(f"FAIL {name}: got {got}, expected {want}")

    # Rounding and saturation
    check("rne 2.5 to 2", rne(5, 1), 2)
    check("rne 3.5 to 4", rne(7, 1), 4)
    check("rne -2.5 to -2", rne(-5, 1), -2)
    check("rne -3.5 to -4", rne(-7, 1), -4)
    check("rne -2.25 to -2", rne(-9, 2), -2)
    check("rne -2.75 to -3", rne(-11, 2), -3)
    check("rne shift 0", rne(-3, 0), -3)
    check("sat_16 high", saturate(40000, 16), 32767)
    check("sat_16 low", saturate(-40000, 16), -32768)
    check("sat_8 credit", saturate(130, 8), 127)

    # FFT
    dc_frame = [(1000, 0)] * 8
    check("fft8 dc", fft8(dc_frame, 0)[0], (8000, 0))
    check("fft8 dc elsewhere", fft8(dc_frame, 0)[3], (0, 0))
    odd_frame = [(0, 0), (1000, 0)] + [(0, 0)] * 6
    check("fft8 eighth turn", fft8(odd_frame, 0)[1], (707, -707))
    check("fft8 three eighths", fft8(odd_frame, 0)[3], (-707, -707))
    check("fft8 shift ties", fft8([(3, 0)] + [(0, 0)] * 7, 1)[0], (2, 0))

    # One-tap and two-tap compressor
    line = [(100, -50), (10, 0)]
    one_tap = [(3, 2)] + [(0, 0)] * (taps - 1)
    check("one tap", compress(line, 2, one_tap, 1, 3), [(200, 25), (15, 10), (0, 0)])
    two_tap = [(3, 2), (0, -1)] + [(0, 0)] * (taps - 2)
    check("two taps, one stored", compress(line, 1, two_tap, 1, 3), [(200, 25), (-25, -50), (0, 0)])
    check("compressor saturation", compress([(32767, 0)], 1, [(127, 127)], 0, 1), [(32767, 32767)])

    # Quantizer blocks of known width
    blocks = quantize([(1000, -1000)] * 64, budget=4, gain=5)
    check("width with credit 0", blocks[0].width, 5)
    check("exponent with credit 0", blocks[0].exponent, 7)
    check("codes with credit 0", blocks[0].codes[0], (8, -8))
    check("width with credit -1", blocks[1].width, 4)
    check("codes with credit -1", blocks[1].codes[0], (4, -4))
    check("quiet block", quantize([(0, 0)] * 32, 4, 0)[0], Block(2, 0, [(0, 0)] * 32))

    # Drop rule and framing counts
    chain = Chain(taps, stored={(0, 3): 20})
    chain.configure([(ADDR_LINE_LEN, 256), (ADDR_CTRL, 1)])
    for n in range(256 + 5):
        chain.sample(100, -100, sol=(n == 0))
    words, counts = chain.finish()
    check("block words with zero replica", len(words), 8 * 5)
    check("stored after a drop", words[3 * 5] >> 16 & 0x3F, 20)
    check("stored without a drop", words[4 * 5] >> 16 & 0x3F, 32)
    check("counts after a drop", counts, [1, 0, 0, 12, 5, 0, OVERFLOW | STRAY | SET_FREE])

    # Register writes
    registers = Registers(taps, [0] * REPLICA_WORDS)
    registers.write(ADDR_LINE_LEN, 0x10000100)
    registers.write(ADDR_QUANT, 0x57)
    check("illegal writes ignored", (registers.line_len, registers.budget), (LINE_LEN_RESET, BUDGET_RESET))
    check("illegal writes flagged", registers.status, CFG_ERROR)
    registers.write(ADDR_STATUS, CFG_ERROR)
    check("status write one to clear", registers.status, 0)

    # SET_FREE
    check("id version", registers.read(ADDR_ID), 0x4348 << 16 | taps << 8 | 0x02)
    registers.write(ADDR_IRQ_ENABLE, 0xFFFFFFFF)
    check("irq enable upper bits", registers.read(ADDR_IRQ_ENABLE), 0x7F)
    check("write meets event", status_update(SET_FREE, SET_FREE, SET_FREE), SET_FREE)
    check("write clears only its bits", status_update(SET_FREE | STRAY, STRAY, 0), SET_FREE)

    chain = Chain(taps)
    chain.configure([(ADDR_LINE_LEN, 256), (ADDR_IRQ_ENABLE, SET_FREE), (ADDR_CTRL, 1)])
    for n in range(256):
        chain.sample(0, 0, sol=(n == 0))
    check("set 0 busy, no SET_FREE on the rise", (chain.registers.read(ADDR_SETS_BUSY),
                                                  chain.registers.status), (1, 0))
    chain.configure([(ADDR_RSET, 1)])
    for n in range(256):
        chain.sample(0, 0, sol=(n == 0))
    check("both sets busy", chain.registers.read(ADDR_SETS_BUSY), 3)
    chain.drain()
    check("both sets fall, one event", (chain.registers.read(ADDR_SETS_BUSY), chain.registers.status),
          (0, SET_FREE))
    check("SET_FREE enabled onto the interrupt", chain.registers.irq(), 1)
    chain.configure([(ADDR_IRQ_ENABLE, 0x3F)])
    check("SET_FREE not enabled", chain.registers.irq(), 0)
    chain.checkpoint()
    check("checkpoint clears SET_FREE", (chain.checkpoints, chain.registers.status), ([SET_FREE], 0))

    chain.configure([(ADDR_QUANT, 0x4)])
    for n in range(100):
        chain.sample(0, 0, sol=(n == 0))
    chain.reset()
    check("core reset clears a busy set without SET_FREE", (chain.registers.read(ADDR_SETS_BUSY),
                                                            chain.registers.status), (0, 0))
    chain.drain()
    check("no fall after a core reset", chain.registers.status, 0)

    # Words
    check("header", header_word(5, 7, 3, 32, 0x12, 4), 0xAEE01204)
    check("code word 0", code_words(blocks[0].codes, 5)[0], 0x308C2308)
    check("code word count", len(code_words(blocks[0].codes, 5)), 10)

    failed = sum(1 for _, passed in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return failed


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hintonia-CHN reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--check", metavar="CASE", nargs="+", default=[],
                        help="recompute a case folder and compare")
    parser.add_argument("--queue-full", metavar="LINE", type=int, action="append", default=[],
                        help="line (in order sent) that finds the queue full")
    parser.add_argument("--taps", type=int, default=None)
    arguments = parser.parse_args()

    taps = arguments.taps or read_taps()
    if not arguments.self_test and not arguments.check:
        parser.error("nothing to do")

    failures = 0
    if arguments.self_test:
        failures += self_test(taps)
    for folder in arguments.check:
        failures += check_case(folder, taps, set(arguments.queue_full))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
