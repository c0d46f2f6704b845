#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from dataclasses import dataclass

# SIZES
SLICES = 4
SLICE_SLOTS = 4096
GROUP_SLOTS = 4
STAMP_BITS = 15
STAMP_WINDOW = 1 << (STAMP_BITS - 1)   # appends that one stamp can order
KEY_ALL = (1 << 64) - 1
DESC_ALL = (1 << 39) - 1
ID_ALL = (1 << 16) - 1


class TraceError(Exception):
    pass


class CapacityError(TraceError):
    pass


@dataclass
class Entry:
    order: int
    key: int
    desc: int
    slice: int
    slot: int


@dataclass(frozen=True, order=True)
class Result:
    receive_id: int
    hit: int
    desc: int

    def line(self):
        return f"{self.receive_id:#06x} {self.hit} {self.desc:#012x}"


class Slice:
    def __init__(self):
        self.head = 0
        self.tail = 0
        self.slots = {}

    @property
    def full(self):
        return self.tail - self.head == SLICE_SLOTS

    @property
    def live(self):
        return len(self.slots)

    def advance_head(self):
        # The group the tail is filling can still take appends, so the head stops there.
        limit = self.tail - self.tail % GROUP_SLOTS
        while self.head < limit:
            if any(self.head + column in self.slots for column in range(GROUP_SLOTS)):
                break
            self.head += GROUP_SLOTS


class Reference:
    def __init__(self):
        self.reset()

    def reset(self):
        self.appends = 0
        self.slices = [Slice() for _ in range(SLICES)]
        self.entries = {}
        self.by_key = {}

    @property
    def horizon(self):
        return self.appends % (1 << STAMP_BITS)

    @property
    def next_slice(self):
        return self.appends % SLICES

    @property
    def live(self):
        return len(self.entries)

    def can_append(self):
        return not self.slices[self.next_slice].full

    def append(self, key, desc):
        number = self.next_slice
        target = self.slices[number]
        if target.full:
            raise CapacityError(f"append to slice {number}, which is full")

        entry = Entry(self.appends, key & KEY_ALL, desc & DESC_ALL, number, target.tail)
        target.slots[target.tail] = entry
        target.tail += 1
        self.entries[entry.order] = entry
        self.by_key.setdefault(entry.key, {})[entry.order] = entry
        self.appends += 1

        oldest = next(iter(self.entries))
        assert entry.order - oldest < STAMP_WINDOW, "live stamps exceed the window"
        return entry

    def find(self, key, mask):
        care = ~mask & KEY_ALL
        if care == KEY_ALL:
            bucket = self.by_key.get(key)
            return next(iter(bucket.values())) if bucket else None
        wanted = key & care
        for entry in self.entries.values():
            if entry.key & care == wanted:
                return entry
        return None

    def remove(self, entry):
        del self.entries[entry.order]
        bucket = self.by_key[entry.key]
        del bucket[entry.order]
        if not bucket:
            del self.by_key[entry.key]
        owner = self.slices[entry.slice]
        del owner.slots[entry.slot]
        owner.advance_head()

    def receive(self, key, mask, receive_id):
        entry = self.find(key & KEY_ALL, mask & KEY_ALL)
        if entry is None:
            return Result(receive_id & ID_ALL, 0, 0)
        self.remove(entry)
        return Result(receive_id & ID_ALL, 1, entry.desc)

    def status(self):
        full = 0
        blocked = 0
        for number, part in enumerate(self.slices):
            if part.full:
                full |= 1 << number
                if part.live < SLICE_SLOTS:
                    blocked |= 1 << number
        return 1 | full << 4 | blocked << 8


# TRACE
RANK = {"R": 0, "A": 1}


def parse_trace(lines):
    events = []
    last_cycle = None
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue

        cycle = None
        if fields[0].startswith("@"):
            try:
                cycle = int(fields[0][1:], 0)
            except ValueError:
                raise TraceError(f"line {number}: bad cycle {fields[0]}") from None
            fields = fields[1:]
            if last_cycle is not None and cycle < last_cycle:
                raise TraceError(f"line {number}: cycle {cycle} before cycle {last_cycle}")
            last_cycle = cycle

        if not fields:
            raise TraceError(f"line {number}: no event")
        kind = fields[0].upper()
        arguments = {"A": 2, "R": 3, "S": 0, "RESET": 0}
        if kind not in arguments:
            raise TraceError(f"line {number}: unknown event {fields[0]}")
        if len(fields) - 1 != arguments[kind]:
            raise TraceError(f"line {number}: {kind} takes {arguments[kind]} fields")
        if cycle is not None and kind not in RANK:
            raise TraceError(f"line {number}: {kind} takes no cycle")
        try:
            values = [int(text, 0) for text in fields[1:]]
        except ValueError:
            raise TraceError(f"line {number}: bad number") from None
        events.append((cycle, kind, values, number))

    # A receive and an append on one edge: the append is later.
    ordered = []
    index = 0
    while index < len(events):
        cycle = events[index][0]
        group = [events[index]]
        index += 1
        while cycle is not None and index < len(events) and events[index][0] == cycle:
            group.append(events[index])
            index += 1
        kinds = [event[1] for event in group]
        if kinds.count("A") > 1 or kinds.count("R") > 1:
            raise TraceError(f"line {group[-1][3]}: two transfers on one port at cycle {cycle}")
        if cycle is not None:
            group.sort(key=lambda event: RANK[event[1]])
        ordered.extend(group)
    return ordered


def replay(events, model=None):
    model = model or Reference()
    output = []
    for _, kind, values, number in events:
        try:
            if kind == "A":
                model.append(*values)
            elif kind == "R":
                output.append(model.receive(*values))
            elif kind == "S":
                output.append(f"status {model.status():#010x} live {model.live}")
            else:
                model.reset()
        except CapacityError as error:
            raise TraceError(f"line {number}: {error}") from None
    return output


def render(item):
    return item.line() if isinstance(item, Result) else item


def read_results(lines):
    results = []
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 3:
            raise TraceError(f"results line {number}: expected id hit desc")
        results.append(Result(*(int(text, 0) for text in fields)))
    return results


def compare(expected, observed):
    missing = Counter(expected) - Counter(observed)
    extra = Counter(observed) - Counter(expected)
    report = [f"missing {result.line()}" for result in missing.elements()]
    report += [f"unexpected {result.line()}" for result in extra.elements()]
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description="Replay a trace of accepted transfers and print the expected results.")
    parser.add_argument("trace", help="one event a line: A key desc, R key mask id, S, reset; optional @cycle first")
    parser.add_argument("--compare", metavar="RESULTS", help="results seen at the port (id hit desc a line, any order)")
    arguments = parser.parse_args(argv)

    try:
        with open(arguments.trace) as handle:
            output = replay(parse_trace(handle))
        if arguments.compare:
            with open(arguments.compare) as handle:
                observed = read_results(handle)
            expected = [item for item in output if isinstance(item, Result)]
            report = compare(expected, observed)
            for line in report:
                print(line)
            print(f"{len(expected)} expected, {len(observed)} observed, {len(report)} differences")
            return 1 if report else 0
    except (OSError, TraceError) as error:
        print(f"uxq_ref: {error}", file=sys.stderr)
        return 2

    for item in output:
        print(render(item))
    return 0


if __name__ == "__main__":
    sys.exit(main())
