#!/usr/bin/env python3
"""Bit-exact reference model of the Housefly-VCE precoder."""

import argparse
import dataclasses
import sys

PARTITIONS = 4
LANES_PER_PARTITION = 2
COLUMNS = 8
LINES = 8
GROUP_TONES = 32
BANK_WORDS = 1024
BASE_TABLE = 3

MAX_TONE_COUNT = {2: 3072, 1: 1536}
MIN_TONE_COUNT = 32
TONE_SPACING = {2: 8, 1: 16}

COEFFICIENT_BITS = 12
SYMBOL_BITS = 14
OUTPUT_BITS = 16
FRACTION_BITS = 10

IDLE_DROP = "idle"
SPACING_DROP = "spacing"
RESYNC_DROP = "resync"
FLAG_BITS = {SPACING_DROP: 0, IDLE_DROP: 1, RESYNC_DROP: 2}


# Fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_output(total):
    # Python's >> on a negative int is an arithmetic shift, as in the RTL.
    return saturate((total + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS, OUTPUT_BITS)


# Address map

def update_address(partition, table, word):
    return (partition << 12) | (table << 10) | word


def delta_location(index):
    return index // BANK_WORDS, index % BANK_WORDS


def base_word(index, column):
    return COLUMNS * (index // GROUP_TONES) + column


# Word layouts

def pack_base_word(lane_fields):
    """lane_fields[lane] = (exponent, re, im)."""
    word = 0
    for lane, (exponent, real, imag) in enumerate(lane_fields):
        field = (exponent << 24) | (to_unsigned(imag, 12) << 12) | to_unsigned(real, 12)
        word |= field << (32 * lane)
    return word


def unpack_base_word(word):
    lane_fields = []
    for lane in range(LANES_PER_PARTITION):
        field = word >> (32 * lane)
        real = to_signed(field, 12)
        imag = to_signed(field >> 12, 12)
        exponent = (field >> 24) & 0xF
        lane_fields.append((exponent, real, imag))
    return lane_fields


def pack_delta_word(deltas):
    """deltas[lane][column] = (re, im), each -2 to 1."""
    word = 0
    for lane in range(LANES_PER_PARTITION):
        for column in range(COLUMNS):
            real, imag = deltas[lane][column]
            nibble = (to_unsigned(imag, 2) << 2) | to_unsigned(real, 2)
            word |= nibble << (4 * (COLUMNS * lane + column))
    return word


def unpack_delta_word(word):
    deltas = []
    for lane in range(LANES_PER_PARTITION):
        row = []
        for column in range(COLUMNS):
            nibble = word >> (4 * (COLUMNS * lane + column))
            row.append((to_signed(nibble, 2), to_signed(nibble >> 2, 2)))
        deltas.append(row)
    return deltas


def pack_tone(symbols):
    """symbols[k] = (re, im) of x(k)."""
    word = 0
    for column, (real, imag) in enumerate(symbols):
        field = (to_unsigned(imag, SYMBOL_BITS) << SYMBOL_BITS) | to_unsigned(real, SYMBOL_BITS)
        word |= field << (2 * SYMBOL_BITS * column)
    return word


def unpack_tone(word):
    symbols = []
    for column in range(COLUMNS):
        field = word >> (2 * SYMBOL_BITS * column)
        symbols.append((to_signed(field, SYMBOL_BITS), to_signed(field >> SYMBOL_BITS, SYMBOL_BITS)))
    return symbols


def pack_output(outputs):
    """outputs[i] = (re, im) of y(i)."""
    word = 0
    for line, (real, imag) in enumerate(outputs):
        field = (to_unsigned(imag, OUTPUT_BITS) << OUTPUT_BITS) | to_unsigned(real, OUTPUT_BITS)
        word |= field << (2 * OUTPUT_BITS * line)
    return word


def unpack_output(word):
    outputs = []
    for line in range(LINES):
        field = word >> (2 * OUTPUT_BITS * line)
        outputs.append((to_signed(field, OUTPUT_BITS), to_signed(field >> OUTPUT_BITS, OUTPUT_BITS)))
    return outputs


# Coefficient memories

class UnwrittenWord(Exception):
    pass


class CoefficientMemory:
    """The 16 partition macros, addressed as the update port addresses them.

    Unwritten words read as zero, which is the state BIST leaves. In strict
    mode a read of a word that was never written raises UnwrittenWord, so a
    test that forgets a word fails instead of depending on macro contents.
    """

    def __init__(self, strict=False):
        self.strict = strict
        self.words = {}
        self.cleared = False

    def write(self, address, data):
        self.words[address & 0x3FFF] = data & ((1 << 64) - 1)

    def read(self, partition, table, word):
        address = update_address(partition, table, word)
        if address in self.words:
            return self.words[address]
        if self.strict and not self.cleared:
            raise UnwrittenWord(f"partition {partition} table {table} word {word}")
        return 0

    def clear(self):
        self.words = {}
        self.cleared = True

    def forget(self):
        self.words = {}
        self.cleared = False


# Decompression and multiply-accumulate

class Precoder:
    def __init__(self, memory):
        self.memory = memory
        self.reset()

    def reset(self):
        self.running = [[[(0, 0)] * COLUMNS for _ in range(LANES_PER_PARTITION)] for _ in range(PARTITIONS)]
        self.exponent = [[[0] * COLUMNS for _ in range(LANES_PER_PARTITION)] for _ in range(PARTITIONS)]

    def step_coefficients(self, partition, index):
        bank, word = delta_location(index)
        deltas = unpack_delta_word(self.memory.read(partition, bank, word))

        if index % GROUP_TONES == 0:
            for column in range(COLUMNS):
                fields = unpack_base_word(self.memory.read(partition, BASE_TABLE, base_word(index, column)))
                for lane in range(LANES_PER_PARTITION):
                    exponent, real, imag = fields[lane]
                    self.exponent[partition][lane][column] = exponent
                    self.running[partition][lane][column] = (real, imag)

        # The shifted delta is kept at full width (up to 18 bits) and only the sum saturates.
        for lane in range(LANES_PER_PARTITION):
            for column in range(COLUMNS):
                real, imag = self.running[partition][lane][column]
                delta_real, delta_imag = deltas[lane][column]
                shift = self.exponent[partition][lane][column]
                real = saturate(real + (delta_real << shift), COEFFICIENT_BITS)
                imag = saturate(imag + (delta_imag << shift), COEFFICIENT_BITS)
                self.running[partition][lane][column] = (real, imag)

    def process(self, index, tone_word):
        symbols = unpack_tone(tone_word)
        outputs = []
        for partition in range(PARTITIONS):
            self.step_coefficients(partition, index)
            for lane in range(LANES_PER_PARTITION):
                sum_real = 0
                sum_imag = 0
                for column in range(COLUMNS):
                    coef_real, coef_imag = self.running[partition][lane][column]
                    x_real, x_imag = symbols[column]
                    sum_real += coef_real * x_real - coef_imag * x_imag
                    sum_imag += coef_real * x_imag + coef_imag * x_real
                outputs.append((round_output(sum_real), round_output(sum_imag)))
        return pack_output(outputs)


# FULL_SCALE register

FULL_SCALE_CODES = (-(1 << (OUTPUT_BITS - 1)), (1 << (OUTPUT_BITS - 1)) - 1)


def full_scale_lines(output):
    """Bit l is set when line l's real or imaginary part is -32,768 or +32,767."""
    lines = 0
    for line, (real, imag) in enumerate(unpack_output(output)):
        if real in FULL_SCALE_CODES or imag in FULL_SCALE_CODES:
            lines |= 1 << line
    return lines


class FullScale:
    """FULL_SCALE, one clk cycle per step.

    A clear in cycle R removes the bits set before R, and an output in cycle R
    is recorded after it. Cycles without tone_out_valid set nothing.
    """

    def __init__(self):
        self.value = 0

    def step(self, valid, output=None, clear_mask=0):
        found = full_scale_lines(output) if valid else 0
        self.value = (self.value & ~clear_mask & 0xFF) | found
        return self.value

    def core_reset(self):
        self.value = 0


# Tone acceptance

class ToneAcceptance:
    """Index counter, spacing check and RESYNC of the top's tone input.

    Calls carry a cycle number and must come in cycle order. A register
    change or command given for cycle c applies to a tone in cycle c and later.
    """

    def __init__(self, lanes):
        self.lanes = lanes
        self.spacing = TONE_SPACING[lanes]
        self.max_tone_count = MAX_TONE_COUNT[lanes]
        self.cycle = None
        self.axi_reset(None)
        self.core_reset(None)

    def advance(self, cycle):
        if cycle is None:
            return
        if self.cycle is not None and cycle < self.cycle:
            raise ValueError(f"cycle {cycle} comes after cycle {self.cycle}")
        self.cycle = cycle

    # Register file (AXI domain)

    def axi_reset(self, cycle):
        self.advance(cycle)
        self.enable = 0
        self.tone_count = self.max_tone_count

    def set_enable(self, cycle, value):
        self.advance(cycle)
        self.enable = 1 if value else 0

    def write_tone_count(self, cycle, value):
        self.advance(cycle)
        if not MIN_TONE_COUNT <= value <= self.max_tone_count:
            return False
        self.tone_count = value
        return True

    # Core domain

    def core_reset(self, cycle):
        self.advance(cycle)
        self.index = 0
        self.working_count = None
        self.resync = False
        self.last_processed = None
        self.bist_running = False
        self.flags = 0
        self.drop_count = 0

    def restart(self, cycle):
        self.advance(cycle)
        self.index = 0
        self.working_count = None

    def set_bist(self, cycle, running):
        self.advance(cycle)
        # BIST rewrites every macro under the running values, so its start sets
        # RESYNC as a dropped tone does, even if no tone comes while it runs.
        if running:
            self.resync = True
        self.bist_running = bool(running)

    def clear_flags(self, cycle, mask):
        self.advance(cycle)
        self.flags &= ~mask

    def clear_drop_count(self, cycle):
        self.advance(cycle)
        self.drop_count = 0

    def accept(self, cycle):
        self.advance(cycle)
        index = self.index

        # N_work follows TONE_COUNT while the index is 0 and holds from the index-0 tone on.
        if index == 0:
            self.working_count = self.tone_count

        too_early = self.last_processed is not None and cycle - self.last_processed < self.spacing
        if not self.enable or self.bist_running:
            reason = IDLE_DROP
        elif too_early:
            reason = SPACING_DROP
        elif self.resync and index % GROUP_TONES != 0:
            reason = RESYNC_DROP
        else:
            reason = None

        if reason is None:
            self.last_processed = cycle
            self.resync = False
        else:
            self.resync = True
            self.flags |= 1 << FLAG_BITS[reason]
            self.drop_count = min(self.drop_count + 1, (1 << 32) - 1)

        if index >= self.working_count - 1:
            self.index = 0
            self.working_count = None
        else:
            self.index = index + 1
        return index, reason


# Whole engine

@dataclasses.dataclass(frozen=True)
class ToneResult:
    cycle: int
    index: int
    processed: bool
    reason: str
    output: int


class VceModel:
    def __init__(self, lanes=2, strict=False):
        self.lanes = lanes
        self.memory = CoefficientMemory(strict)
        self.precoder = Precoder(self.memory)
        self.acceptance = ToneAcceptance(lanes)

    def update(self, address, data):
        self.memory.write(address, data)

    def set_enable(self, cycle, value):
        self.acceptance.set_enable(cycle, value)

    def write_tone_count(self, cycle, value):
        return self.acceptance.write_tone_count(cycle, value)

    def restart(self, cycle):
        self.acceptance.restart(cycle)

    def bist_start(self, cycle):
        self.acceptance.set_bist(cycle, True)

    def bist_done(self, cycle):
        self.acceptance.set_bist(cycle, False)
        self.memory.clear()

    def core_reset(self, cycle):
        # A core reset in the middle of BIST leaves the macros undefined.
        if self.acceptance.bist_running:
            self.memory.forget()
        self.acceptance.core_reset(cycle)
        self.precoder.reset()

    def axi_reset(self, cycle):
        self.acceptance.axi_reset(cycle)

    def tone(self, cycle, tone_word):
        index, reason = self.acceptance.accept(cycle)
        output = None
        if reason is None:
            output = self.precoder.process(index, tone_word)
        return ToneResult(cycle, index, reason is None, reason, output)


# Self-test with hand-worked examples

class Checker:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def expect(self, name, got, wanted):
        self.checks += 1
        if got != wanted:
            self.failures += 1
            print(f"FAIL {name}: got {got!r}, expected {wanted!r}")


def zero_deltas():
    return [[(0, 0)] * COLUMNS for _ in range(LANES_PER_PARTITION)]


def load_group_zero(model, coefficients, deltas_by_index=None):
    """coefficients[(partition, lane, column)] = (exponent, re, im); others are 0."""
    for partition in range(PARTITIONS):
        for column in range(COLUMNS):
            lane_fields = [coefficients.get((partition, lane, column), (0, 0, 0)) for lane in range(LANES_PER_PARTITION)]
            model.update(update_address(partition, BASE_TABLE, column), pack_base_word(lane_fields))
        for index in range(GROUP_TONES):
            deltas = (deltas_by_index or {}).get((partition, index), zero_deltas())
            model.update(update_address(partition, 0, index), pack_delta_word(deltas))


def running_model():
    model = VceModel(lanes=2, strict=True)
    model.set_enable(0, 1)
    model.write_tone_count(0, 64)
    return model


def test_layouts(check):
    check.expect("delta bank of tone 1500", delta_location(1500), (1, 476))
    check.expect("base word of tone 1500 column 5", base_word(1500, 5), 373)
    check.expect("update address p2 base word 373", update_address(2, 3, 373), 0x2D75)

    # Lane 1 column 3 is nibble 11: re -2 (2'b10), im +1 (2'b01) gives 4'b0110.
    deltas = zero_deltas()
    deltas[1][3] = (-2, 1)
    check.expect("delta nibble 11", pack_delta_word(deltas), 0x0000_6000_0000_0000)

    # Lane 0 {e 15, im -5, re 100}, lane 1 {e 1, im 1, re -1}.
    check.expect("base word", pack_base_word([(15, 100, -5), (1, -1, 1)]), 0x0100_1FFF_0FFF_B064)


def test_diagonal(check):
    model = running_model()
    diagonal = {}
    for partition in range(PARTITIONS):
        for lane in range(LANES_PER_PARTITION):
            diagonal[(partition, lane, 2 * partition + lane)] = (0, 1024, 0)
    load_group_zero(model, diagonal)

    # x = 1234-5678i, -8192+8191i, -i, 1+2i, -3000+4000i, 8191-8192i, -1, 77-77i
    tone = 0xFECC04D_0003FFF_8001FFF_3E83448_0008001_FFFC000_7FFE000_A7484D2
    check.expect("tone layout", unpack_tone(tone)[0], (1234, -5678))
    check.expect("tone layout", unpack_tone(tone)[4], (-3000, 4000))
    result = model.tone(10, tone)
    wanted = 0xFFB3004D_0000FFFF_E0001FFF_0FA0F448_00020001_FFFF0000_1FFFE000_E9D204D2
    check.expect("diagonal 1024 passes x", hex(result.output), hex(wanted))


def test_coefficient_saturation(check):
    model = running_model()
    deltas = {}
    first = zero_deltas()
    first[1][3] = (-2, 1)
    second = zero_deltas()
    second[1][3] = (1, -1)
    deltas[(1, 0)] = first
    deltas[(1, 1)] = second
    load_group_zero(model, {(1, 1, 3): (15, 100, -5)}, deltas)

    # 100 + (-2 << 15) saturates to -2048, -5 + (1 << 15) to 2047. The next
    # deltas, +1 and -1, throw each part to the other end.
    tone = pack_tone([(0, 0), (0, 0), (0, 0), (1024, 0), (0, 0), (0, 0), (0, 0), (0, 0)])
    result = model.tone(10, tone)
    check.expect("e15 running value", model.precoder.running[1][1][3], (-2048, 2047))
    check.expect("e15 output y3", unpack_output(result.output)[3], (-2048, 2047))
    result = model.tone(18, tone)
    check.expect("e15 running value", model.precoder.running[1][1][3], (2047, -2048))
    check.expect("e15 output y3", unpack_output(result.output)[3], (2047, -2048))

    # Exponent 11 comes back from the rail: 2047 - 4096 -> -2048, then -2048 + 2048 -> 0.
    model = running_model()
    deltas = {(0, 0): zero_deltas(), (0, 1): zero_deltas()}
    deltas[(0, 0)][0][6] = (-2, 0)
    deltas[(0, 1)][0][6] = (1, 0)
    load_group_zero(model, {(0, 0, 6): (11, 2047, 0)}, deltas)
    model.tone(10, 0)
    check.expect("e11 to rail", model.precoder.running[0][0][6], (-2048, 0))
    model.tone(18, 0)
    check.expect("e11 back from rail", model.precoder.running[0][0][6], (0, 0))


def test_output_saturation(check):
    model = running_model()
    coefficients = {}
    for column in range(COLUMNS):
        coefficients[(0, 0, column)] = (0, 2047, 0)
    for column in range(4):
        coefficients[(0, 1, column)] = (0, 1024, 0)
    load_group_zero(model, coefficients)

    # Line 0: 8 * 2047 * 8191 = 134135816 -> 130992 -> 32767, and
    # 8 * 2047 * -8192 = -134152192 -> -131008 -> -32768.
    # Line 1: 4 * 8191 = 32764 and 4 * -8192 = -32768, both without saturation.
    result = model.tone(10, pack_tone([(8191, -8192)] * COLUMNS))
    outputs = unpack_output(result.output)
    check.expect("output saturation y0", outputs[0], (32767, -32768))
    check.expect("output edge y1", outputs[1], (32764, -32768))
    check.expect("output packing y0", result.output & 0xFFFFFFFF, 0x80007FFF)


def test_rounding(check):
    model = running_model()
    load_group_zero(model, {(2, 0, 0): (0, 1, 0), (2, 1, 0): (0, -1, 0)})

    # C = 1/1024 on line 4, -1/1024 on line 5; x(0) = -1536-512i.
    # Line 4: -1.5 -> -1 and -0.5 -> 0. Line 5: 1.5 -> 2 and 0.5 -> 1.
    result = model.tone(10, pack_tone([(-1536, -512)] + [(0, 0)] * 7))
    outputs = unpack_output(result.output)
    check.expect("negative half y4", outputs[4], (-1, 0))
    check.expect("positive half y5", outputs[5], (2, 1))
    check.expect("rounding -2.5", round_output(-2560), -2)
    check.expect("rounding just below -0.5", round_output(-513), -1)


def acceptance_sequence(acceptance, gaps):
    cycle = 0
    seen = []
    for gap in gaps:
        cycle += gap
        seen.append(acceptance.accept(cycle))
    return seen


def test_resync(check):
    acceptance = ToneAcceptance(2)
    acceptance.set_enable(0, 1)
    acceptance.write_tone_count(0, 64)

    # Tones 0-2 8 cycles apart, tone 3 after 7, then every 8 cycles.
    seen = acceptance_sequence(acceptance, [8, 8, 8, 7] + [8] * 30)
    check.expect("tones 0-2", seen[0:3], [(0, None), (1, None), (2, None)])
    check.expect("tone 3 spacing", seen[3], (3, SPACING_DROP))
    check.expect("tone 4 resync", seen[4], (4, RESYNC_DROP))
    check.expect("tone 31 resync", seen[31], (31, RESYNC_DROP))
    check.expect("tone 32 processed", seen[32], (32, None))
    check.expect("tone 33 processed", seen[33], (33, None))
    check.expect("resync cleared", acceptance.resync, False)
    check.expect("drop count", acceptance.drop_count, 29)
    check.expect("flags", acceptance.flags, 0b101)

    # Spacing counts from the last processed tone: 7 then 1 is 8 cycles.
    acceptance = ToneAcceptance(2)
    acceptance.set_enable(0, 1)
    acceptance.write_tone_count(0, 32)
    seen = acceptance_sequence(acceptance, [8] * 31 + [7, 1, 8])
    check.expect("index 31 early", seen[31], (31, SPACING_DROP))
    check.expect("index 0 after 7+1", seen[32], (0, None))
    check.expect("index 1 after resync", seen[33], (1, None))

    # One lane needs 16 cycles.
    acceptance = ToneAcceptance(1)
    acceptance.set_enable(0, 1)
    seen = acceptance_sequence(acceptance, [16, 16, 15])
    check.expect("one lane spacing", [reason for _, reason in seen], [None, None, SPACING_DROP])


def test_tone_count(check):
    acceptance = ToneAcceptance(2)
    acceptance.set_enable(0, 1)
    check.expect("N 31 refused", acceptance.write_tone_count(0, 31), False)
    check.expect("N 3073 refused", acceptance.write_tone_count(0, 3073), False)
    check.expect("N unchanged", acceptance.tone_count, 3072)
    check.expect("N 64 taken", acceptance.write_tone_count(0, 64), True)

    # Lower N to 40 at tone 10: the running symbol still ends at 63.
    cycle = 0
    indices = []
    for tone in range(64 + 40 + 2):
        cycle += 8
        if tone == 10:
            acceptance.write_tone_count(cycle, 40)
        indices.append(acceptance.accept(cycle)[0])
    check.expect("old N holds to wrap", indices[60:66], [60, 61, 62, 63, 0, 1])
    check.expect("new N after wrap", indices[64 + 38:], [38, 39, 0, 1])

    # Restart makes the next tone index 0 and takes the current N.
    acceptance.write_tone_count(cycle, 96)
    acceptance.restart(cycle + 1)
    indices = [acceptance.accept(cycle + 8 * step)[0] for step in range(1, 42)]
    check.expect("restart", indices[:2], [0, 1])
    check.expect("N taken at restart", indices[40], 40)

    # Disabled and BIST both drop with IDLE_DROP, and the index still advances.
    acceptance = ToneAcceptance(2)
    seen = acceptance_sequence(acceptance, [8, 8])
    check.expect("disabled", seen, [(0, IDLE_DROP), (1, IDLE_DROP)])
    acceptance.set_enable(100, 1)
    acceptance.set_bist(100, True)
    check.expect("bist", acceptance.accept(108), (2, IDLE_DROP))


def test_bist_pause(check):
    tone = pack_tone([(1000, -700), (-300, 250), (8191, 0), (0, -8192), (17, 19), (-5, 4000), (600, 600), (-1, 1)])
    coefficients = {}
    deltas = {}
    for partition in range(PARTITIONS):
        for lane in range(LANES_PER_PARTITION):
            for column in range(COLUMNS):
                coefficients[(partition, lane, column)] = (1, 200 - 30 * column, 50 * lane - 90)
        for index in range(GROUP_TONES):
            row = zero_deltas()
            row[index % 2][index % COLUMNS] = (1, -1)
            deltas[(partition, index)] = row

    # The framers stop after tone k-1 and resume with tone k after BIST. Tones
    # k to 31 are dropped by RESYNC, and from tone 32 on the outputs are zero.
    for pause in (10, 3, 28):
        model = running_model()
        load_group_zero(model, coefficients, deltas)
        cycle = 0
        seen = []
        for _ in range(pause):
            cycle += 8
            seen.append(model.tone(cycle, tone))
        check.expect(f"k {pause}: tones before BIST processed", all(result.processed for result in seen), True)
        check.expect(f"k {pause}: outputs before BIST", any(result.output for result in seen), True)

        start = cycle + 100
        model.bist_start(start)
        check.expect(f"k {pause}: RESYNC after BIST_START", model.acceptance.resync, True)
        model.bist_done(start + 41021)
        check.expect(f"k {pause}: RESYNC after BIST_DONE", model.acceptance.resync, True)
        check.expect(f"k {pause}: no drops during BIST", (model.acceptance.drop_count, model.acceptance.flags), (0, 0))

        cycle = start + 41040
        seen = []
        for _ in range(pause, 2 * GROUP_TONES):
            cycle += 8
            seen.append(model.tone(cycle, tone))
        dropped = GROUP_TONES - pause
        check.expect(f"k {pause}: tone k dropped", (seen[0].index, seen[0].reason), (pause, RESYNC_DROP))
        check.expect(f"k {pause}: tones k to 31", [result.reason for result in seen[:dropped]], [RESYNC_DROP] * dropped)
        check.expect(f"k {pause}: tone 32 processed", (seen[dropped].index, seen[dropped].processed), (32, True))
        check.expect(f"k {pause}: zero outputs", {result.output for result in seen if result.processed}, {0})
        check.expect(f"k {pause}: drop count", model.acceptance.drop_count, dropped)
        check.expect(f"k {pause}: flags", model.acceptance.flags, 1 << FLAG_BITS[RESYNC_DROP])
        check.expect(f"k {pause}: RESYNC cleared", model.acceptance.resync, False)

        # Coefficients loaded again give the outputs of a fresh engine
        load_group_zero(model, coefficients, deltas)
        fresh = running_model()
        load_group_zero(fresh, coefficients, deltas)
        for step in range(2):
            cycle += 8
            check.expect(f"k {pause}: reloaded tone {step}", model.tone(cycle, tone).output, fresh.tone(cycle, tone).output)

    # A tone in cycle R is dropped as idle
    acceptance = ToneAcceptance(2)
    acceptance.set_enable(0, 1)
    acceptance.accept(8)
    acceptance.set_bist(16, True)
    check.expect("tone in cycle R", acceptance.accept(16), (1, IDLE_DROP))


def test_full_scale(check):
    def line_output(line, real, imag):
        outputs = [(0, 0)] * LINES
        outputs[line] = (real, imag)
        return pack_output(outputs)

    for line in range(LINES):
        for value in (32767, -32768):
            check.expect(f"line {line} real {value}", full_scale_lines(line_output(line, value, 0)), 1 << line)
            check.expect(f"line {line} imag {value}", full_scale_lines(line_output(line, 0, value)), 1 << line)
        for value in (32766, -32767):
            check.expect(f"line {line} real {value}", full_scale_lines(line_output(line, value, 0)), 0)
            check.expect(f"line {line} imag {value}", full_scale_lines(line_output(line, 0, value)), 0)

    # With bit 3 set, a clear of 0x09 in the cycle of an output on line 0 leaves 0x01,
    # and the same output a cycle earlier is cleared.
    register = FullScale()
    register.step(True, line_output(3, 32767, 0))
    check.expect("bit 3 set", register.value, 0x08)
    check.expect("no valid sets nothing", register.step(False, line_output(5, -32768, 0)), 0x08)
    check.expect("output in cycle R", register.step(True, line_output(0, 0, 32767), 0x09), 0x01)
    register.step(False, None, 0xFF)
    register.step(True, line_output(3, 32767, 0))
    register.step(True, line_output(0, -32768, 0))
    check.expect("output before R", register.step(False, None, 0x09), 0x00)
    register.step(True, line_output(7, 0, -32768))
    register.core_reset()
    check.expect("core reset", register.value, 0)

    # The extremes case's saturating tones reach the register through the output.
    check.expect("saturated output y0", full_scale_lines(pack_output([(32767, -32768)] + [(1, 2)] * 7)), 0x01)


def self_test():
    check = Checker()
    test_layouts(check)
    test_diagonal(check)
    test_coefficient_saturation(check)
    test_output_saturation(check)
    test_rounding(check)
    test_resync(check)
    test_tone_count(check)
    test_bist_pause(check)
    test_full_scale(check)
    print(f"self-test: {check.checks} checks, {check.failures} failed")
    return 1 if check.failures else 0


def main():
    parser = argparse.ArgumentParser(description="Housefly-VCE reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked examples")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
