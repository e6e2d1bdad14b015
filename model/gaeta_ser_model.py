#!/usr/bin/env python3
"""Reference model of the Gaeta-SER serializer tile.

It follows the Gaeta-SER specification, sections Function, Scope stack and
Limits and errors, and gives what leaves the tile as records, never when.

A beat is split into steps the way the scope stack executes it. A step ends
with one event (close, open, replace or error) and holds the lane bytes since
the previous event, and the last step of a beat also holds the bytes after its
event. An error step writes nothing, so the lanes ahead of a failing lane back
to the previous event are dropped with it.

Ring and slot overflow depend on the progress of the splice. The model takes
an output that is never stalled, so every stall ends once the splice has caught
up, and then:

* ring overflow happens on a step of b > 0 bytes exactly when a scope is open
  and the newest byte of the step lies 512 or more lines past the line that
  holds the outermost open submessage's prefix position. When the step closes
  the outermost submessage (a close, or the close half of a replace), only the
  bytes ahead of the close count, since those behind it belong to depth 0 and
  can wait for room. So the outermost submessage always fits when it spans at
  most 16,353 bytes of the ring;
* slot overflow happens on an open, or the open half of a replace, exactly when
  128 slots are in use with the oldest one open, which is when 128 slots have
  been allocated since the outermost open submessage's own slot, itself
  included. A replace that finds 128 in use closes as a step of its own first.

Both are checked before a step. A size error is seen after the step that
reached it, so a ring or slot overflow in the same step is reported instead,
and the bytes of that step stay in the ring behind the cut position.
"""

import argparse
import json
import sys
from dataclasses import dataclass

VARINT = 0
I64 = 1
LEN = 2
I32 = 5
VALID_WIRE_TYPES = (VARINT, I64, LEN, I32)
WIRE_TYPE_NAMES = {"VARINT": VARINT, "I64": I64, "LEN": LEN, "I32": I32}

CAUSES = ("level", "wire_type", "depth", "size", "ring_overflow", "slot_overflow")
LEVEL, WIRE_TYPE, DEPTH, SIZE, RING_OVERFLOW, SLOT_OVERFLOW = range(6)

MAX_DEPTH = 16
SIZE_LIMIT = 16384
RING_LINES = 512
LINE_BYTES = 32
SLOTS = 128
DESC_RESET = 0x00007000
MASK64 = (1 << 64) - 1

CLOSE = "close"
OPEN = "open"
REPLACE = "replace"
ERROR = "error"


def varint(value):
    out = bytearray()
    while True:
        low = value & 0x7F
        value >>= 7
        if value:
            out.append(low | 0x80)
        else:
            out.append(low)
            return bytes(out)


def zigzag(value):
    signed = value - (1 << 64) if value >> 63 else value
    return ((signed << 1) ^ (signed >> 63)) & MASK64


def prefix_length(size):
    return 1 if size < 128 else 2


def line_of(position):
    return position // LINE_BYTES


@dataclass
class Descriptor:
    field_number: int
    wire_type: int
    zigzag: bool
    depth: int

    @classmethod
    def from_register(cls, value):
        return cls(
            field_number=value & 0x7FF,
            wire_type=(value >> 12) & 0x7,
            zigzag=bool((value >> 15) & 0x1),
            depth=(value >> 16) & 0x1F,
        )

    def tag(self):
        return varint(self.field_number * 8 + self.wire_type)


@dataclass
class Lane:
    valid: bool
    column: int = 0
    rep: int = 0
    definition: int = 0
    value: int = 0

    @classmethod
    def from_tuser(cls, tuser, value):
        return cls(
            valid=bool((tuser >> 15) & 1),
            column=tuser & 0x1F,
            rep=(tuser >> 5) & 0x1F,
            definition=(tuser >> 10) & 0x1F,
            value=value & MASK64,
        )


@dataclass
class Beat:
    lanes: list
    last: bool = False


@dataclass
class Record:
    data: bytes
    cut: bool = False
    cause: str = None


@dataclass
class Scope:
    slot: int
    position: int
    size: int


@dataclass
class Step:
    ahead: bytes = b""
    event: str = None
    middle: bytes = b""
    after: bytes = b""
    cause: int = None


class StepFailed(Exception):
    def __init__(self, cause, end=None):
        super().__init__(CAUSES[cause])
        self.cause = cause
        self.end = end


@dataclass
class Counters:
    beats_in: int = 0
    records: int = 0
    errors: int = 0
    bytes_out: int = 0


class Serializer:
    def __init__(self, descriptors=None):
        registers = list(descriptors) if descriptors is not None else []
        registers += [DESC_RESET] * (32 - len(registers))
        self.table = [Descriptor.from_register(value) for value in registers[:32]]
        self.counters = Counters()
        self.status = 0
        self.write_position = 0
        self.allocated = 0
        self.emitted = []
        self.dropping = False
        self._start_record()

    def write_descriptor(self, index, value):
        self.table[index] = Descriptor.from_register(value)

    def run(self, beats):
        records = []
        for beat in beats:
            records += self.push(beat)
        return records

    def push(self, beat):
        self.counters.beats_in += 1
        if self.dropping:
            if beat.last:
                self.dropping = False
            return []

        self.emitted = []
        try:
            for step in self._steps(beat):
                self._execute(step)
            if beat.last:
                self._end_record(self.record_length(), cut=False, cause=None)
        except StepFailed as failure:
            self._cut(failure.cause, failure.end)
            if not beat.last:
                self.dropping = True
        return self.emitted

    # Level rules, lane by lane

    def _steps(self, beat):
        depth = len(self.stack)
        items = []
        failed = False
        for lane in beat.lanes:
            if lane is None or not lane.valid:
                continue
            descriptor = self.table[lane.column & 0x1F]
            column_depth = descriptor.depth

            if lane.rep > MAX_DEPTH or lane.definition > MAX_DEPTH + 1:
                items.append((ERROR, LEVEL))
                failed = True
                break

            closes = 0
            while depth > lane.rep:
                depth -= 1
                closes += 1

            if lane.definition <= column_depth:
                items += [(CLOSE, None)] * closes
                continue

            cause = None
            if depth != column_depth:
                cause = LEVEL
            elif descriptor.wire_type not in VALID_WIRE_TYPES:
                cause = WIRE_TYPE
            elif descriptor.wire_type == LEN and column_depth == MAX_DEPTH:
                cause = DEPTH
            if cause is not None:
                items += [(CLOSE, None)] * closes
                items.append((ERROR, cause))
                failed = True
                break

            tag = descriptor.tag()
            if descriptor.wire_type == LEN:
                if closes:
                    items += [(CLOSE, None)] * (closes - 1)
                    items.append((REPLACE, tag))
                else:
                    items.append((None, tag))
                    items.append((OPEN, None))
                depth += 1
                continue

            items += [(CLOSE, None)] * closes
            items.append((None, tag + self._payload(descriptor, lane.value & MASK64)))

        if beat.last and not failed:
            items += [(CLOSE, None)] * depth

        steps = []
        ahead = b""
        for kind, payload in items:
            if kind is None:
                ahead += payload
                continue
            step = Step(ahead=ahead, event=kind)
            if kind == REPLACE:
                step.middle = payload
            if kind == ERROR:
                step.cause = payload
            steps.append(step)
            ahead = b""
        if steps and steps[-1].event != ERROR:
            steps[-1].after = ahead
        elif not steps and ahead:
            steps.append(Step(ahead=ahead))
        return steps

    @staticmethod
    def _payload(descriptor, value):
        if descriptor.wire_type == VARINT:
            return varint(zigzag(value) if descriptor.zigzag else value)
        if descriptor.wire_type == I64:
            return value.to_bytes(8, "little")
        return (value & 0xFFFFFFFF).to_bytes(4, "little")

    # Scope stack step

    def slots_in_use(self):
        if not self.stack:
            return 0
        return self.allocated - self.stack[0].slot

    def _execute(self, step):
        if step.event == ERROR:
            raise StepFailed(step.cause)

        if step.event == REPLACE and self.slots_in_use() >= SLOTS:
            self._execute(Step(ahead=step.ahead, event=CLOSE))
            self._execute(Step(ahead=step.middle, event=OPEN, after=step.after))
            return

        count = len(step.ahead) + len(step.middle) + len(step.after)

        # Ring room, with the splice held at the outermost open prefix
        counted = count
        if step.event in (CLOSE, REPLACE) and len(self.stack) == 1:
            counted = len(step.ahead)
        if counted and self.stack:
            newest = self.write_position + counted - 1
            if line_of(newest) - line_of(self.stack[0].position) >= RING_LINES:
                raise StepFailed(RING_OVERFLOW)

        # Prefix slots
        if step.event in (OPEN, REPLACE) and self.slots_in_use() >= SLOTS:
            raise StepFailed(SLOT_OVERFLOW)

        # Size limits, seen after the step
        oversize = False
        if step.event is None and self.stack:
            oversize = self.stack[-1].size + count >= SIZE_LIMIT
        if step.event in (CLOSE, REPLACE):
            final = self.stack[-1].size + len(step.ahead)
            oversize = final >= SIZE_LIMIT
            if step.event == CLOSE and len(self.stack) >= 2:
                parent = self.stack[-2].size + final + prefix_length(final) + len(step.after)
                oversize = oversize or parent >= SIZE_LIMIT
        if oversize:
            end = self.stack[0].position
            self.ring += step.ahead + step.middle + step.after
            self.write_position += count
            raise StepFailed(SIZE, end)

        start = self.write_position
        if step.event is None:
            if self.stack:
                self.stack[-1].size += count
        elif step.event == CLOSE:
            self._close(len(step.ahead), len(step.after))
        elif step.event == OPEN:
            if self.stack:
                self.stack[-1].size += len(step.ahead)
            self._open(start + len(step.ahead), len(step.after))
        elif step.event == REPLACE:
            self._close(len(step.ahead), len(step.middle))
            self._open(start + len(step.ahead) + len(step.middle), len(step.after))

        self.ring += step.ahead + step.middle + step.after
        self.write_position += count

    def _close(self, ahead, after):
        child = self.stack.pop()
        final = child.size + ahead
        self.closed.append((child.position, final))
        if self.stack:
            self.stack[-1].size += final + prefix_length(final) + after

    def _open(self, position, size):
        self.stack.append(Scope(slot=self.allocated, position=position, size=size))
        self.allocated += 1

    # Record ends and cuts

    def _start_record(self):
        self.record_start = self.write_position
        self.ring = bytearray()
        self.stack = []
        self.closed = []

    def record_length(self):
        return self.write_position - self.record_start

    def _cut(self, cause, end=None):
        if end is None:
            end = self.stack[0].position if self.stack else self.write_position
        end -= self.record_start
        self.status |= 1 << cause
        self._end_record(end, cut=True, cause=CAUSES[cause])

    def _end_record(self, end, cut, cause):
        data = bytearray()
        offset = 0
        for position, size in sorted(self.closed):
            relative = position - self.record_start
            if relative > end:
                break
            data += self.ring[offset:relative]
            data += varint(size)
            offset = relative
        data += self.ring[offset:end]

        record = Record(data=bytes(data), cut=cut, cause=cause)
        self.emitted.append(record)
        self.counters.records += 1
        self.counters.errors += int(cut)
        self.counters.bytes_out += len(data)
        self._start_record()


# Case files


def parse_int(value):
    if isinstance(value, str):
        value = int(value, 0)
    return value & MASK64


def parse_wire_type(value):
    if isinstance(value, str):
        return WIRE_TYPE_NAMES[value.upper()]
    return value


def descriptor_register(entry):
    value = entry.get("field", 0) & 0x7FF
    value |= (parse_wire_type(entry.get("wtype", 7)) & 0x7) << 12
    value |= int(bool(entry.get("zigzag", False))) << 15
    value |= (entry.get("depth", 0) & 0x1F) << 16
    return value


def parse_lane(entry):
    if entry is None:
        return Lane(valid=False)
    if isinstance(entry, dict):
        return Lane(
            valid=entry.get("valid", True),
            column=entry.get("column", 0),
            rep=entry.get("rep", 0),
            definition=entry.get("def", 0),
            value=parse_int(entry.get("value", 0)),
        )
    column, rep, definition = entry[:3]
    value = parse_int(entry[3]) if len(entry) > 3 else 0
    return Lane(valid=True, column=column, rep=rep, definition=definition, value=value)


def parse_beats(entries):
    beats = []
    for entry in entries:
        if "repeat" in entry:
            inner = parse_beats(entry["beats"])
            beats += inner * entry["repeat"]
            continue
        lanes = [parse_lane(lane) for lane in entry.get("lanes", [])]
        beats.append(Beat(lanes=lanes, last=bool(entry.get("last", False))))
    return beats


def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    registers = [DESC_RESET] * 32
    for entry in case.get("columns", []):
        registers[entry["column"]] = descriptor_register(entry)
    for index, value in case.get("descriptors", {}).items():
        registers[int(index)] = parse_int(value)
    return case, registers, parse_beats(case["beats"])


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a Gaeta-SER case file through the model.")
    parser.add_argument("case", help="case file (JSON)")
    args = parser.parse_args(argv)

    _, registers, beats = load_case(args.case)
    model = Serializer(registers)
    for index, record in enumerate(model.run(beats)):
        flag = f"cut {record.cause}" if record.cut else "good"
        print(f"{index:4d} {len(record.data):6d} {flag:20s} {record.data.hex()}")
    counters = model.counters
    print(
        f"beats_in {counters.beats_in} records {counters.records} "
        f"errors {counters.errors} bytes_out {counters.bytes_out} status 0x{model.status:02x}"
    )
    return 0


if __name__ == "__main__":
    sys.exit(main())
