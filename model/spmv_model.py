"""Bit-exact reference model of loden-spmv at its stream ports."""

import math
from fractions import Fraction

BEAT_X = 0
BEAT_INDEX = 1
BEAT_VALUE = 2
BEAT_RESERVED = 3

X_ENTRIES = 4096
X_BEATS = 256
MAX_ROW_BLOCKS = 2048

ENTRY_END = 1 << 11
ENTRY_EMPTY = 1 << 12
ENTRY_RESERVED = 0x7 << 13

# exact sum field, LSB at 2^-48
FIELD_W = 93
FIELD_LSB = 48

FP32_QNAN = 0x7FC00000
FP32_INF = 0x7F800000
FP16_QNAN = 0x7E00
FP16_INF = 0x7C00

MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1


class UndefinedXEntry(Exception):
    """A block read an x entry that no pass has written since power-up."""


# floating-point formats

def _round_binary(value, mant_bits, exp_bits):
    """Round an exact rational to an IEEE binary format with round-to-nearest-even."""
    value = Fraction(value)
    bias = (1 << (exp_bits - 1)) - 1
    inf = ((1 << exp_bits) - 1) << mant_bits
    if value == 0:
        return 0
    sign = 1 << (mant_bits + exp_bits) if value < 0 else 0
    magnitude = abs(value)

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    ulp = max(exponent, 1 - bias) - mant_bits

    scaled = magnitude / Fraction(2) ** ulp
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    if whole >= 1 << (mant_bits + 1):
        whole >>= 1
        ulp += 1

    if whole < 1 << mant_bits:
        return sign | whole
    biased = ulp + mant_bits + bias
    if biased >= (1 << exp_bits) - 1:
        return sign | inf
    return sign | (biased << mant_bits) | (whole - (1 << mant_bits))


def _decode_binary(bits, mant_bits, exp_bits):
    """Exact value of an IEEE binary pattern, or None for NaN and infinity."""
    bias = (1 << (exp_bits - 1)) - 1
    exponent = (bits >> mant_bits) & ((1 << exp_bits) - 1)
    fraction = bits & ((1 << mant_bits) - 1)
    negative = (bits >> (mant_bits + exp_bits)) & 1
    if exponent == (1 << exp_bits) - 1:
        return None
    if exponent == 0:
        value = Fraction(fraction) * Fraction(2) ** (1 - bias - mant_bits)
    else:
        value = Fraction(fraction | (1 << mant_bits)) * Fraction(2) ** (exponent - bias - mant_bits)
    return -value if negative else value


def fp16_encode(value):
    """FP16 bits of a number (int, Fraction, float), rounded to nearest even."""
    if isinstance(value, float):
        if value != value:
            return FP16_QNAN
        if value in (float("inf"), float("-inf")):
            return FP16_INF | (0x8000 if value < 0 else 0)
        if value == 0:
            return 0x8000 if math.copysign(1.0, value) < 0 else 0
    return _round_binary(value, 10, 5)


def fp16_decode(bits):
    return _decode_binary(bits & MASK16, 10, 5)


def fp16_special(bits):
    return (bits >> 10) & 0x1F == 0x1F


def fp32_round(value):
    """FP32 bits of an exact rational, round-to-nearest-even; zero gives +0.0."""
    return _round_binary(value, 23, 8)


def fp32_decode(bits):
    return _decode_binary(bits & 0xFFFFFFFF, 23, 8)


# exact arithmetic

def fp16_fields(bits):
    """Sign, 11-bit significand and exponent (at least 1) of a finite FP16 pattern."""
    exponent = (bits >> 10) & 0x1F
    significand = (bits & 0x3FF) | ((exponent != 0) << 10)
    return (bits >> 15) & 1, significand, max(exponent, 1)


def product_fixed(a, b):
    """Exact product of two finite FP16 patterns in units of 2^-48."""
    sign_a, sig_a, exp_a = fp16_fields(a)
    sign_b, sig_b, exp_b = fp16_fields(b)
    product = (sig_a * sig_b) << (exp_a + exp_b - 2)
    return -product if sign_a ^ sign_b else product


def wrap_field(total):
    """Two's-complement value of a sum taken modulo 2^FIELD_W."""
    half = 1 << (FIELD_W - 1)
    return ((total + half) % (1 << FIELD_W)) - half


def fixed_to_fp32(total, special=False):
    if special:
        return FP32_QNAN
    return fp32_round(Fraction(wrap_field(total), 1 << FIELD_LSB))


def row_sum_fp32(pairs):
    """One y entry from its (a, x) FP16 operand pairs: exact sum, one rounding."""
    total = 0
    special = False
    for a, x in pairs:
        if fp16_special(a) or fp16_special(x):
            special = True
        else:
            total += product_fixed(a, x)
    return fixed_to_fp32(total, special)


# stream beats

def index_entry(column=0, end=False, empty=False, reserved=0):
    return (column & 0x7FF) | (ENTRY_END if end else 0) | (ENTRY_EMPTY if empty else 0) | ((reserved & 7) << 13)


def pack(fields, width):
    data = 0
    for position, field in enumerate(fields):
        data |= (field & ((1 << width) - 1)) << (width * position)
    return data


def unpack(data, width, count):
    return [(data >> (width * position)) & ((1 << width) - 1) for position in range(count)]


def pack_block(a00, a01, a10, a11):
    return pack([a00, a01, a10, a11], 16)


def pass_beats(rows, x_values=()):
    """Beats of one well-formed pass as (tuser, data, last).

    rows holds one list of (column, block) per block row, an empty list for an empty row.
    x_values are FP16 patterns loaded from x entry 0 upward.
    """
    beats = []
    for start in range(0, len(x_values), 16):
        chunk = list(x_values[start:start + 16])
        chunk += [0] * (16 - len(chunk))
        beats.append((BEAT_X, pack(chunk, 16), False))

    slots = []
    for row in rows:
        if not row:
            slots.append((index_entry(0, end=True, empty=True), 0))
        for position, (column, block) in enumerate(row):
            slots.append((index_entry(column, end=position == len(row) - 1), block))
    while len(slots) % 16:
        slots.append((index_entry(0, empty=True), 0))

    for start in range(0, len(slots), 16):
        group = slots[start:start + 16]
        beats.append((BEAT_INDEX, pack([entry for entry, _ in group], 16), False))
        for beat in range(4):
            beats.append((BEAT_VALUE, pack([block for _, block in group[4 * beat:4 * beat + 4]], 64), False))

    if beats:
        tuser, data, _ = beats[-1]
        beats[-1] = (tuser, data, True)
    return beats


# engine

class Engine:
    def __init__(self, lanes: int = 4):
        self.lanes = lanes
        self.x = [None] * X_ENTRIES
        self.results = []
        self.discarded = []
        self.passes = 0
        self.blocks = 0
        self.error = False
        self._clear_pass()

    def _clear_pass(self):
        self._pass_start = len(self.results)
        self._x_count = 0
        self._index_seen = False
        self._group = None
        self._group_values = 0
        self._row_open = False
        self._total = [0, 0]
        self._special = [False, False]

    def reset(self) -> None:
        # results of the open pass end without TLAST and the sink drops them
        self.discarded.extend(self.results[self._pass_start:])
        del self.results[self._pass_start:]
        self._clear_pass()
        self.clear()

    def clear(self) -> None:
        self.passes = 0
        self.blocks = 0
        self.error = False

    def beat(self, tuser: int, data: int, last: bool) -> None:
        if tuser == BEAT_X:
            self._x_beat(data)
        elif tuser == BEAT_INDEX:
            self._index_beat(data)
        elif tuser == BEAT_VALUE:
            self._value_beat(data)
        else:
            self.error = True
        if last:
            self._end_pass()

    def _x_beat(self, data):
        if self._index_seen or self._x_count >= X_BEATS:
            self.error = True
            return
        base = 16 * self._x_count
        for position, value in enumerate(unpack(data, 16, 16)):
            self.x[base + position] = value
        self._x_count += 1

    def _index_beat(self, data):
        self._index_seen = True
        if self._group is not None:
            self._flush_group()
        entries = unpack(data, 16, 16)
        if any(entry & ENTRY_RESERVED for entry in entries):
            self.error = True
        self._group = entries
        self._group_values = 0

    def _value_beat(self, data):
        if self._group is None:
            self.error = True
            return
        blocks = unpack(data, 64, 4)
        for slot in range(4):
            entry = self._group[4 * self._group_values + slot]
            if not entry & ENTRY_EMPTY:
                self._add_block(entry & 0x7FF, blocks[slot])
            if entry & ENTRY_END:
                self._close_row()
        self._group_values += 1
        if self._group_values == 4:
            self._group = None

    def _flush_group(self):
        # unpaired entries count as empty, and their end bits still close rows
        self.error = True
        for entry in self._group[4 * self._group_values:]:
            if entry & ENTRY_END:
                self._close_row()
        self._group = None

    def _read_x(self, entry):
        value = self.x[entry]
        if value is None:
            raise UndefinedXEntry(f"x entry {entry} read before any pass wrote it")
        return value

    def _add_block(self, column, block):
        x0 = self._read_x(2 * column)
        x1 = self._read_x(2 * column + 1)
        a00, a01, a10, a11 = unpack(block, 16, 4)
        for half, (left, right) in enumerate(((a00, a01), (a10, a11))):
            operands = (left, right, x0, x1)
            if any(fp16_special(operand) for operand in operands):
                self._special[half] = True
            else:
                self._total[half] += product_fixed(left, x0) + product_fixed(right, x1)
        self.blocks += 1
        self._row_open = True

    def _close_row(self):
        y0 = fixed_to_fp32(self._total[0], self._special[0])
        y1 = fixed_to_fp32(self._total[1], self._special[1])
        self.results.append(((y1 << 32) | y0, False))
        self._total = [0, 0]
        self._special = [False, False]
        self._row_open = False

    def _end_pass(self):
        if self._group is not None:
            self._flush_group()
        if self._row_open:
            self.error = True
            self._close_row()
        if len(self.results) > self._pass_start:
            data, _ = self.results[-1]
            self.results[-1] = (data, True)
        self.passes += 1
        self._clear_pass()
