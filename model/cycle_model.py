#!/usr/bin/env python3
"""Cycle model of the loden-spmv input side, window and arbiter, for throughput."""

import argparse
import random
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from spmv_model import (BEAT_INDEX, BEAT_VALUE, BEAT_X, ENTRY_EMPTY, ENTRY_END, X_ENTRIES,
                        pass_beats, unpack)

BLOCK = "block"
CLOSE = "close"
PASSEND = "passend"

# close issued in cycle t reaches the output FIFO at the end of cycle t + ISSUE_TO_OUTPUT
ISSUE_TO_OUTPUT = 12

# The "written" close rule needs the row's end entry in the window, so it loses the close when the
# end-flagged block issues ahead of an older block of its row. "seen" keeps a flag for that case.
CLOSE_RULE = "seen"


@dataclass
class Entry:
    kind: str
    age: int
    row: int
    bank: int = 0
    end: bool = False


class Window:
    def __init__(self, size, lanes, order, close_rule):
        self.slots = [None] * size
        self.lanes = lanes
        self.order = order
        self.close_rule = close_rule
        self.end_seen = False

    def free(self):
        return sum(entry is None for entry in self.slots)

    def has_block(self):
        return any(entry is not None and entry.kind == BLOCK for entry in self.slots)

    def arbitrate(self, credit):
        """Grants of one cycle from the registered window and credit.

        Returns (granted slots, freed slots, close, pass_end, stall).
        """
        live = sorted((entry.age, slot) for slot, entry in enumerate(self.slots) if entry is not None)
        if not live:
            return [], [], False, False, False
        oldest = self.slots[live[0][1]]
        if oldest.kind == PASSEND:
            return [], [live[0][1]], False, True, False
        if credit == 0:
            return [], [], False, False, False

        row = [slot for _, slot in live if self.slots[slot].row == oldest.row]
        blocks = [slot for slot in row if self.slots[slot].kind == BLOCK]

        if self.order == "strict":
            granted = []
            banks = set()
            for slot in blocks:
                if len(granted) == self.lanes or self.slots[slot].bank in banks:
                    break
                granted.append(slot)
                banks.add(self.slots[slot].bank)
        else:
            candidates = []
            banks = set()
            for slot in blocks:
                if self.slots[slot].bank not in banks:
                    banks.add(self.slots[slot].bank)
                    candidates.append(slot)
            granted = candidates[:self.lanes]

        ended = any(self.slots[slot].kind == CLOSE or self.slots[slot].end for slot in row)
        waiting = len(blocks) - len(granted)
        close = (ended or self.end_seen) and waiting == 0

        # end issued while older blocks of the row wait
        if self.close_rule == "seen":
            self.end_seen = not close and (self.end_seen or any(self.slots[slot].end for slot in granted))
        freed = [slot for slot in row if self.slots[slot].kind == CLOSE] if close else []
        stall = waiting > 0 and len(granted) < self.lanes
        return granted, freed, close, False, stall


class Unpacker:
    def __init__(self):
        self.group = None
        self.group_values = 0
        self.row = 0
        self.row_open = False
        self.tail = []
        self.age = 0
        self.ends = 0

    def busy_with_tail(self):
        return bool(self.tail)

    def entries_of_value_beat(self):
        """Index entries that the next value beat writes into the window, in age order."""
        entries = []
        for slot in range(4):
            code = self.group[4 * self.group_values + slot]
            if code & ENTRY_EMPTY and not code & ENTRY_END:
                continue
            entries.append(code)
        return entries

    def decide(self, beat, free, window_has_block):
        """Whether the beat at the head of the input is taken this cycle, and what it writes."""
        tuser, data, last = beat
        if tuser == BEAT_X:
            if window_has_block:
                return False, []
            return True, []
        if tuser == BEAT_INDEX:
            if self.group is not None:
                return False, []
            return True, []
        if tuser == BEAT_VALUE:
            if self.group is None:
                raise ValueError("value beat with no index beat: the cycle model takes well-formed passes only")
            codes = self.entries_of_value_beat()
            if free < len(codes):
                return False, []
            return True, codes
        raise ValueError("reserved beat: the cycle model takes well-formed passes only")

    def take(self, beat, codes):
        tuser, data, last = beat
        written = []
        if tuser == BEAT_INDEX:
            self.group = unpack(data, 16, 16)
            self.group_values = 0
        elif tuser == BEAT_VALUE:
            for code in codes:
                kind = CLOSE if code & ENTRY_EMPTY else BLOCK
                written.append(self.new_entry(kind, code & 7, bool(code & ENTRY_END)))
                if code & ENTRY_END:
                    self.ends += 1
                    self.row += 1
                    self.row_open = False
                elif kind == BLOCK:
                    self.row_open = True
            self.group_values += 1
            if self.group_values == 4:
                self.group = None
        if last:
            if self.group is not None:
                raise ValueError("TLAST inside a group: the cycle model takes well-formed passes only")
            if self.row_open:
                self.tail.append(CLOSE)
            self.tail.append(PASSEND)
        return written

    def new_entry(self, kind, bank=0, end=False):
        self.age += 1
        return Entry(kind, self.age, self.row, bank, end)

    def write_tail(self, free):
        """Added CLOSE, then PASSEND, one per cycle, each when a slot is free."""
        if not self.tail or free == 0:
            return []
        kind = self.tail.pop(0)
        entry = self.new_entry(kind)
        if kind == CLOSE:
            self.ends += 1
            self.row += 1
            self.row_open = False
        return [entry]


class OutputStage:
    def __init__(self, depth):
        self.credit = depth + 1
        self.pipe = deque()
        self.queue = []
        self.register = None
        self.sent = []

    def cycle(self, now, sink_ready):
        """One cycle of m_axis: returns the number of credits given back."""
        returned = 0
        if self.register is not None and sink_ready:
            self.sent.append((now, self.register["last"]))
            self.register = None
            returned = 1

        if self.register is None and self.queue:
            head = self.queue[0]
            if len(self.queue) > 1 or head["last"]:
                self.register = self.queue.pop(0)

        while self.pipe and self.pipe[0][0] <= now:
            _, kind = self.pipe.popleft()
            if kind == CLOSE:
                self.queue.append({"last": False})
            elif self.queue and not self.queue[-1]["last"]:
                self.queue[-1]["last"] = True
        return returned


class Engine:
    def __init__(self, lanes=4, window=16, order="oldest", input_depth=4, output_depth=16, close_rule=None):
        self.window = Window(window, lanes, order, close_rule or CLOSE_RULE)
        self.unpacker = Unpacker()
        self.output = OutputStage(output_depth)
        self.input_depth = input_depth
        self.capture = None
        self.fifo = deque()
        self.tready = False
        self.now = 0
        self.accepted = []
        self.issued = []
        self.stalls = []
        self.trace = []
        self.closes = 0

    def cycle(self, source, source_valid=True, sink_ready=True):
        now = self.now

        # arbiter, from the registered window and credit
        granted, freed, close, pass_end, stall = self.window.arbitrate(self.output.credit)
        self.issued.append(len(granted))
        self.stalls.append(stall)

        # unpacker, from the registered free count
        free = self.window.free()
        head_from_fifo = bool(self.fifo)
        head = self.fifo[0] if head_from_fifo else self.capture
        written = []
        taken = False
        if self.unpacker.busy_with_tail():
            written = self.unpacker.write_tail(free)
        elif head is not None:
            taken, codes = self.unpacker.decide(head, free, self.window.has_block())
            if taken:
                written = self.unpacker.take(head, codes)

        # stream handshake
        beat = None
        if self.tready and source and source_valid:
            beat = source.popleft()
            self.accepted.append((now, beat))

        # output stage
        returned = self.output.cycle(now, sink_ready)

        names = {BEAT_X: "x", BEAT_INDEX: "index", BEAT_VALUE: "value"}
        self.trace.append(
            f"{now:5d} tready {int(self.tready)} in {names[beat[0]] if beat else '-':5s} "
            f"fifo {len(self.fifo)} unpack {names[head[0]] if taken else '-':5s} free {free:2d} "
            f"write {len(written)} grant banks {[self.window.slots[slot].bank for slot in granted]} "
            f"close {int(close)} pass_end {int(pass_end)} stall {int(stall)} credit {self.output.credit}")

        # TREADY is registered, so it counts the beat that may be taken on this edge. Pops are not counted.
        next_tready = len(self.fifo) + (self.capture is not None) + self.tready < self.input_depth

        # registers at the end of the cycle
        for slot in granted + freed:
            self.window.slots[slot] = None
        empty = [slot for slot, entry in enumerate(self.window.slots) if entry is None]
        for entry in written:
            # new entries go only to slots that were free at the start of the cycle
            slot = next(slot for slot in empty if slot not in granted and slot not in freed)
            empty.remove(slot)
            self.window.slots[slot] = entry

        self.closes += close
        if close:
            self.output.pipe.append((now + ISSUE_TO_OUTPUT, CLOSE))
        if pass_end:
            self.output.pipe.append((now + ISSUE_TO_OUTPUT, PASSEND))
        self.output.credit += returned - close

        if taken and head_from_fifo:
            self.fifo.popleft()
        if self.capture is not None and not (taken and not head_from_fifo):
            self.fifo.append(self.capture)
        self.capture = beat
        assert len(self.fifo) <= self.input_depth, "input FIFO overflow"
        self.tready = next_tready

        self.now += 1

    def idle(self):
        return (self.capture is None and not self.fifo and not self.unpacker.tail
                and self.window.free() == len(self.window.slots) and not self.output.pipe
                and not self.output.queue and self.output.register is None)


def banded_rows(count, width, rng):
    return [[(row + offset) % (X_ENTRIES // 2) for offset in range(width)] for row in range(count)]


def random_rows(count, width, rng):
    return [sorted(rng.sample(range(X_ENTRIES // 2), width)) for _ in range(count)]


PATTERNS = {"banded": banded_rows, "random": random_rows}


def run(beats, lanes=4, window=16, order="oldest", input_depth=4, close_rule=None,
        source_duty=1.0, sink_duty=1.0, seed=1):
    """Runs one stream through the engine until it has drained."""
    rng = random.Random(seed)
    source = deque(beats)
    engine = Engine(lanes, window, order, input_depth, close_rule=close_rule)
    limit = 100 + 20 * len(beats) / min(source_duty, sink_duty)
    while source or not engine.idle() or engine.now < 2:
        engine.cycle(source, rng.random() < source_duty, rng.random() < sink_duty)
        if engine.now > limit:
            raise RuntimeError("no progress: the engine hangs")
    return engine


def measure(pattern, lanes=4, window=16, order="oldest", input_depth=4, close_rule=None,
            groups=1200, width=12, seed=1, source_duty=1.0, sink_duty=1.0):
    """Blocks per cycle at s_axis over whole groups in steady state."""
    rng = random.Random(seed)
    rows = PATTERNS[pattern](groups * 16 // width, width, rng)
    beats = pass_beats([[(column, 0) for column in row] for row in rows], x_values=[0] * X_ENTRIES)
    engine = run(beats, lanes, window, order, input_depth, close_rule, source_duty, sink_duty, seed)

    starts = [cycle for cycle, beat in engine.accepted if beat[0] == BEAT_INDEX]
    skip = len(starts) // 10
    first, final = starts[skip], starts[-skip]
    measured = len(starts) - 2 * skip
    cycles = final - first
    stall = sum(engine.stalls[first:final]) / cycles
    return 16 * measured / cycles, measured, cycles, stall, engine


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pattern", choices=sorted(PATTERNS), default="banded")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--window", type=int, default=16)
    parser.add_argument("--order", choices=["oldest", "strict"], default="oldest")
    parser.add_argument("--input-depth", type=int, default=4)
    parser.add_argument("--close-rule", choices=["written", "seen"], default=CLOSE_RULE)
    parser.add_argument("--groups", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--source-duty", type=float, default=1.0, help="chance that s_axis_tvalid is 1")
    parser.add_argument("--sink-duty", type=float, default=1.0, help="chance that m_axis_tready is 1")
    parser.add_argument("--trace", type=int, default=0, help="print the first cycles")
    args = parser.parse_args()

    rate, groups, cycles, stall, engine = measure(args.pattern, args.lanes, args.window, args.order,
                                                  args.input_depth, args.close_rule, args.groups, seed=args.seed,
                                                  source_duty=args.source_duty, sink_duty=args.sink_duty)
    print(f"pattern {args.pattern} lanes {args.lanes} window {args.window} order {args.order} "
          f"input FIFO {args.input_depth}: {groups} groups in {cycles} cycles, "
          f"{rate:.3f} blocks per cycle, conflict stall in {stall:.3f} of the cycles")
    print(f"close rule {args.close_rule}: {engine.closes} rows closed of {engine.unpacker.ends} end entries")
    for line in engine.trace[:args.trace]:
        print(line)


if __name__ == "__main__":
    main()
