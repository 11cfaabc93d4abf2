#!/usr/bin/env python3
"""Self-test of the reference model and the cycle model."""

import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cycle_model
import spmv_model as model
from spmv_model import BEAT_INDEX, BEAT_VALUE, BEAT_X, Engine, index_entry, pack, pack_block, row_sum_fp32

# FP16 patterns
ONE = 0x3C00
MINUS_ONE = 0xBC00
TWO = 0x4000
HALF = 0x3800
MAX = 0x7BFF
TINY = 0x0001
TINY2 = 0x0002
SUB_MAX = 0x03FF
NEG_ZERO = 0x8000
INF = 0x7C00
NEG_INF = 0xFC00
NAN = 0x7E00
BIG = 0x7800

CASES = []


def case(name, expected):
    def register(function):
        CASES.append((name, function, expected))
        return function
    return register


def run_pass(rows, x_values=(ONE,) * 64):
    engine = Engine()
    for beat in model.pass_beats(rows, x_values):
        engine.beat(*beat)
    return engine


def y0(pairs):
    return row_sum_fp32(pairs)


# products and sums typed in by hand

case("1.0 * 1.0", 0x3F800000)(lambda: y0([(ONE, ONE)]))
case("-1.0 * 2.0", 0xC0000000)(lambda: y0([(MINUS_ONE, TWO)]))
case("0.5 * 2.0 + 1.0 * 1.0", 0x40000000)(lambda: y0([(HALF, TWO), (ONE, ONE)]))
case("subnormal * subnormal = 2^-48", 0x27800000)(lambda: y0([(TINY, TINY)]))
case("largest subnormal squared", 0x317F8010)(lambda: y0([(SUB_MAX, SUB_MAX)]))
case("max * max", 0x4F7FC004)(lambda: y0([(MAX, MAX)]))
case("max * max twice", 0x4FFFC004)(lambda: y0([(MAX, MAX), (MAX, MAX)]))
case("cancellation gives +0.0", 0x00000000)(lambda: y0([(ONE, ONE), (MINUS_ONE, ONE)]))
case("-0.0 * 1.0 gives +0.0", 0x00000000)(lambda: y0([(NEG_ZERO, ONE)]))
case("-0.0 * -0.0 plus -0.0 * 1.0 gives +0.0", 0x00000000)(lambda: y0([(NEG_ZERO, NEG_ZERO), (NEG_ZERO, ONE)]))
case("2^30 + 2^-48 - 2^30 is exact", 0x27800000)(
    lambda: y0([(BIG, BIG), (TINY, TINY), (BIG | 0x8000, BIG)]))
case("NaN * 0", 0x7FC00000)(lambda: y0([(NAN, 0)]))
case("infinity * 1 among finite products", 0x7FC00000)(lambda: y0([(ONE, ONE), (INF, ONE)]))
case("-infinity * 0", 0x7FC00000)(lambda: y0([(0, NEG_INF)]))
case("tie 1 + 2^-24 rounds to even (down)", 0x3F800000)(lambda: y0([(ONE, ONE), (TINY, ONE)]))
case("tie 1 + 3 * 2^-24 rounds to even (up)", 0x3F800002)(
    lambda: y0([(ONE, ONE), (TINY2, ONE), (TINY, ONE)]))
case("just above the tie rounds up", 0x3F800001)(lambda: y0([(ONE, ONE), (TINY, ONE), (TINY, TINY)]))
case("sum wraps modulo 2^93", 0xD5800000)(lambda: model.fixed_to_fp32(1 << 92))

# format helpers against the host's own IEEE conversions


def host_misses(seed, exponents, convert, host):
    rng = random.Random(seed)
    misses = 0
    for _ in range(20000):
        value = rng.uniform(1, 2) * 2.0 ** rng.randrange(*exponents) * rng.choice((1, -1))
        try:
            expected = host(value)
        except OverflowError:
            continue
        misses += convert(value) != expected
    return misses


def fp16_both_ways(value):
    bits = model.fp16_encode(value)
    return bits, model.fp16_decode(bits)


def host_fp16_both_ways(value):
    bits = struct.unpack("<H", struct.pack("<e", value))[0]
    return bits, struct.unpack("<e", struct.pack("<H", bits))[0]


case("fp32 rounding matches the host on 20000 doubles", 0)(
    lambda: host_misses(7, (-160, 140), model.fp32_round, lambda value: struct.unpack("<I", struct.pack("<f", value))[0]))
case("fp16 encode and decode match the host on 20000 doubles", 0)(
    lambda: host_misses(8, (-28, 16), fp16_both_ways, host_fp16_both_ways))
case("fp32 overflow gives infinity", 0xFF800000)(lambda: model.fp32_round(-(2 ** 128)))


# engine at the stream level

BLOCK_ONES = pack_block(ONE, ONE, ONE, ONE)

case("row of two blocks", [(0x40800000_40800000, True)])(
    lambda: run_pass([[(3, BLOCK_ONES), (9, BLOCK_ONES)]]).results)
case("x pair feeds y0 and y1", [(0x40400000_40000000, True)])(
    lambda: run_pass([[(0, pack_block(ONE, HALF, MINUS_ONE, TWO))]], (ONE, TWO)).results)
case("empty row", [(0, True)])(lambda: run_pass([[]]).results)
case("empty row after a nonzero row", [(0x40000000_40000000, False), (0, True)])(
    lambda: run_pass([[(1, BLOCK_ONES)], []]).results)
case("empty row after a NaN row", [(0x7FC00000_7FC00000, False), (0, True)])(
    lambda: run_pass([[(1, pack_block(NAN, 0, 0, 0))], []], (ONE, ONE, INF, ONE)).results)
case("NaN in a00 only marks y0", [(0x40000000_7FC00000, True)])(
    lambda: run_pass([[(1, pack_block(NAN, ONE, ONE, ONE))]]).results)
case("pass with no end entry gives nothing", ([], False, 1))(
    lambda: (lambda engine: (engine.results, engine.error, engine.passes))(run_pass([])))


@case("integer datapath matches rational sums on 300 random rows", 0)
def _():
    rng = random.Random(5)
    x_values = [rng.getrandbits(16) & rng.choice((0xBFFF, 0x83FF)) for _ in range(256)]
    rows = [[(rng.randrange(128), rng.getrandbits(64) & 0xBFFFBFFFBFFFBFFF) for _ in range(rng.randrange(1, 30))]
            for _ in range(300)]
    results = run_pass(rows, x_values).results
    misses = abs(len(results) - len(rows))
    for row, (data, _) in zip(rows, results):
        for half in range(2):
            total = 0
            for column, block in row:
                weights = model.unpack(block, 16, 4)[2 * half:2 * half + 2]
                for weight, x in zip(weights, x_values[2 * column:2 * column + 2]):
                    total += model.fp16_decode(weight) * model.fp16_decode(x)
            misses += model.fp32_round(total) != (data >> (32 * half)) & 0xFFFFFFFF
    return misses


@case("row of 2,100 max blocks wraps", [(0xD579C19C_D579C19C, True)])
def _():
    return run_pass([[(0, pack_block(MAX, MAX, MAX, MAX))] * 2100], (MAX, MAX)).results


@case("malformed pass: value beat before the index beat, reserved bits, late x beat, short group", (
        [(0x40000000_40000000, False), (0x40800000_40800000, False), (0, True)], True, 3, 1, 0x3C00))
def _():
    engine = Engine()
    entries = [index_entry(0, end=True), index_entry(1), index_entry(2, empty=True), index_entry(3, empty=True),
               index_entry(4, end=True, reserved=5), index_entry(5, empty=True), index_entry(6, empty=True),
               index_entry(7, empty=True), index_entry(8, empty=True, end=True), index_entry(9),
               index_entry(10, empty=True), index_entry(11, empty=True)] + [index_entry(0, empty=True)] * 4
    engine.beat(BEAT_X, pack([ONE] * 16, 16), False)
    engine.beat(BEAT_VALUE, pack([BLOCK_ONES] * 4, 64), False)
    engine.beat(BEAT_INDEX, pack(entries, 16), False)
    engine.beat(BEAT_X, pack([TWO] * 16, 16), False)
    engine.beat(BEAT_VALUE, pack([BLOCK_ONES, BLOCK_ONES, 0, 0], 64), False)
    engine.beat(BEAT_VALUE, pack([BLOCK_ONES, 0, 0, 0], 64), True)
    return engine.results, engine.error, engine.blocks, engine.passes, engine.x[0]


@case("TLAST on an open row closes it", ([(0x40000000_40000000, True)], True))
def _():
    engine = Engine()
    engine.beat(BEAT_X, pack([ONE] * 16, 16), False)
    engine.beat(BEAT_INDEX, pack([index_entry(1)] + [index_entry(0, empty=True)] * 15, 16), False)
    for beat in range(4):
        engine.beat(BEAT_VALUE, pack([BLOCK_ONES, 0, 0, 0] if beat == 0 else [0] * 4, 64), beat == 3)
    return engine.results, engine.error


@case("reserved beat is dropped and sets ERROR", ([(0x40000000_40000000, True)], True, 1))
def _():
    engine = Engine()
    for tuser, data, last in model.pass_beats([[(1, BLOCK_ONES)]], (ONE,) * 16):
        engine.beat(tuser, data, last)
        if tuser == BEAT_X:
            engine.beat(model.BEAT_RESERVED, data, False)
    return engine.results, engine.error, engine.blocks


@case("fifth value beat is dropped and sets ERROR", ([(0x40000000_40000000, True)], True, 1))
def _():
    engine = Engine()
    beats = model.pass_beats([[(1, BLOCK_ONES)]], (ONE,) * 16)
    beats[-1] = beats[-1][:2] + (False,)
    for beat in beats + [(BEAT_VALUE, pack([BLOCK_ONES] * 4, 64), True)]:
        engine.beat(*beat)
    return engine.results, engine.error, engine.blocks


@case("257th x beat is dropped and sets ERROR", ([(0x40000000_40000000, True)], True, [ONE] * 4))
def _():
    engine = Engine()
    beats = model.pass_beats([[(2047, BLOCK_ONES)]], (ONE,) * 4096)
    for beat in beats[:256] + [(BEAT_X, pack([TWO] * 16, 16), False)] + beats[256:]:
        engine.beat(*beat)
    return engine.results, engine.error, engine.x[:2] + engine.x[-2:]


@case("reset keeps x, drops the open pass and zeroes counters", ([(0x40000000_40000000, True)], 4, False, 1))
def _():
    engine = Engine()
    beats = model.pass_beats([[(1, BLOCK_ONES)]] * 4, (ONE,) * 16)
    for beat in beats[:-2]:
        engine.beat(*beat)
    engine.reset()
    for beat in model.pass_beats([[(1, BLOCK_ONES)]]):
        engine.beat(*beat)
    return engine.results, len(engine.discarded), engine.error, engine.passes


@case("undefined x entry is flagged", True)
def _():
    try:
        run_pass([[(100, BLOCK_ONES)]], (ONE,) * 16)
    except model.UndefinedXEntry:
        return True
    return False


# cycle model

@case("value beat at the pins in cycle 0 issues in cycle 2", 2)
def _():
    engine = cycle_model.run(model.pass_beats([[(column, 0) for column in range(4)]], (0,) * 16))
    accepted = next(cycle for cycle, beat in engine.accepted if beat[0] == BEAT_VALUE)
    issued = next(cycle for cycle, count in enumerate(engine.issued) if count)
    return issued - accepted


@case("banded 12-block rows reach 3.2 blocks per cycle", True)
def _():
    return cycle_model.measure("banded", groups=300)[0] >= 3.2


@case("random 12-block rows reach 2.75 blocks per cycle", True)
def _():
    return cycle_model.measure("random", groups=300)[0] >= 2.75


def closes_of(banks):
    row = [(8 * position + bank, 0) for position, bank in enumerate(banks)]
    engine = cycle_model.run(model.pass_beats([row], (0,) * 256))
    return engine.closes, [last for _, last in engine.output.sent]


case("row end on banks 0, 1, 2, 3, 4, 4, 4, 5, 6, 7, 0, 1 closes once", (1, [True]))(
    lambda: closes_of([0, 1, 2, 3, 4, 4, 4, 5, 6, 7, 0, 1]))
case("row end issued ahead of older blocks on banks 0, 0, 0, 0, 1 closes once", (1, [True]))(
    lambda: closes_of([0, 0, 0, 0, 1]))


@case("cycle model gives the reference model's results and TLAST order", True)
def _():
    rng = random.Random(3)
    beats = []
    for _ in range(8):
        rows = [[(column, BLOCK_ONES) for column in rng.sample(range(64), rng.choice((0, 1, 2, 5, 12, 20)))]
                for _ in range(rng.randrange(0, 30))]
        beats += model.pass_beats(rows, (ONE,) * 128)
    reference = Engine()
    for beat in beats:
        reference.beat(*beat)
    engine = cycle_model.run(beats)
    return [last for _, last in reference.results] == [last for _, last in engine.output.sent]


def main():
    passed = failed = 0
    for name, function, expected in CASES:
        actual = function()
        if actual == expected:
            passed += 1
        else:
            failed += 1
            show = hex if isinstance(expected, int) and not isinstance(expected, bool) else repr
            print(f"FAIL {name}: got {show(actual)}, expected {show(expected)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
