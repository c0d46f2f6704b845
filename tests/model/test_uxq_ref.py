import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import uxq_ref  # noqa: E402
from uxq_ref import CapacityError, Reference, Result, TraceError  # noqa: E402

CASES = ROOT / "tests" / "cases"
ALL_ONES = uxq_ref.KEY_ALL


def key(context, source, tag):
    return context << 48 | source << 24 | tag


# PASS ENGINE
# Passes of up to P receives with the post-order commit rule, run at random points of a
# trace. It checks that the rule gives the outcomes of the sequential reference.

class PassEngine:
    def __init__(self, receives_per_pass, lost_winner_rule=True):
        self.receives_per_pass = receives_per_pass
        self.lost_winner_rule = lost_winner_rule
        self.entries = {}
        self.appends = 0
        self.accepted = 0
        self.waiting = []
        self.again = []
        self.committed = []
        self.passes = 0

    def append(self, key_value, desc):
        self.entries[self.appends] = (key_value, desc)
        self.appends += 1

    def receive(self, key_value, mask, receive_id):
        self.waiting.append(dict(key=key_value, mask=mask, id=receive_id, horizon=self.appends,
                                 order=self.accepted, first_pass=None, searches=0))
        self.accepted += 1

    def busy(self):
        return bool(self.waiting or self.again)

    def oldest_match(self, receive):
        care = ~receive["mask"] & ALL_ONES
        for order, (key_value, _) in self.entries.items():
            if order >= receive["horizon"]:
                return None
            if (key_value ^ receive["key"]) & care == 0:
                return order
        return None

    def run_pass(self):
        room = self.receives_per_pass - len(self.again)
        members = self.again + self.waiting[:room]
        self.waiting = self.waiting[room:]
        self.again = []
        self.passes += 1

        winners = []
        for receive in members:
            if receive["first_pass"] is None:
                receive["first_pass"] = self.passes
            receive["searches"] += 1
            winners.append(self.oldest_match(receive))

        claimed = set()
        lost = []
        shared = len({w for w in winners if w is not None}) < sum(w is not None for w in winners)
        for receive, winner in zip(members, winners):
            if winner is None:
                self.committed.append((receive, Result(receive["id"], 0, 0)))
                continue
            older_than_lost = all(winner < other for other in lost) or not self.lost_winner_rule
            if winner not in claimed and older_than_lost:
                claimed.add(winner)
                self.committed.append((receive, Result(receive["id"], 1, self.entries[winner][1])))
            else:
                lost.append(winner)
                self.again.append(receive)

        assert members[0] not in self.again
        assert shared or not self.again
        for winner in claimed:
            del self.entries[winner]


def random_trace(rng, length, keys, mask_chance):
    events = []
    for _ in range(length):
        if rng.random() < 0.5:
            events.append(("A", rng.randrange(keys), rng.randrange(1 << 39)))
        else:
            mask = ALL_ONES if rng.random() < mask_chance else rng.choice([0, 0, 1, 3])
            events.append(("R", rng.randrange(keys), mask))
    return events


def run_both(events, receives_per_pass, seed, lost_winner_rule=True):
    rng = random.Random(seed)
    model = Reference()
    engine = PassEngine(receives_per_pass, lost_winner_rule)
    expected = []
    for number, (kind, key_value, value) in enumerate(events):
        if kind == "A":
            model.append(key_value, value)
            engine.append(key_value, value)
        else:
            expected.append(model.receive(key_value, value, number))
            engine.receive(key_value, value, number)
        if engine.busy() and rng.random() < 0.3:
            engine.run_pass()
    while engine.busy():
        engine.run_pass()
    return expected, engine


# SEQUENTIAL SEMANTICS

def test_miss_returns_zero_descriptor():
    model = Reference()
    assert model.receive(5, 0, 7) == Result(7, 0, 0)


def test_oldest_match_wins():
    model = Reference()
    for desc in (0x10, 0x11, 0x12):
        model.append(0x42, desc)
    assert [model.receive(0x42, 0, n).desc for n in range(4)] == [0x10, 0x11, 0x12, 0]


def test_older_non_matching_entries_are_skipped():
    model = Reference()
    model.append(1, 0xA)
    model.append(2, 0xB)
    model.append(1, 0xC)
    assert model.receive(2, 0, 0) == Result(0, 1, 0xB)
    assert model.receive(1, 0, 1) == Result(1, 1, 0xA)
    assert model.live == 1


def test_wildcard_source_and_tag():
    model = Reference()
    model.append(key(1, 5, 7), 1)
    model.append(key(1, 6, 7), 2)
    model.append(key(2, 5, 7), 3)
    any_source = key(0, 0xFFFFFF, 0)
    assert model.receive(key(1, 0xABC, 7), any_source, 0).desc == 1
    assert model.receive(key(1, 0xABC, 7), any_source, 1).desc == 2
    assert model.receive(key(1, 0xABC, 7), any_source, 2).hit == 0
    assert model.receive(key(2, 5, 0x123), key(0, 0, 0xFFFFFF), 3).desc == 3


def test_all_ones_mask_takes_oldest_of_queue():
    model = Reference()
    for number in range(8):
        model.append(number * 17, number)
    model.receive(0, 0, 0)
    assert model.receive(0, ALL_ONES, 1).desc == 1


def test_same_edge_append_is_later():
    lines = ["@3 A 9 0x90", "@3 R 9 0 1", "@4 R 9 0 2"]
    results = uxq_ref.replay(uxq_ref.parse_trace(lines))
    assert results == [Result(1, 0, 0), Result(2, 1, 0x90)]


def test_trace_rejects_two_appends_on_one_edge():
    with pytest.raises(TraceError):
        uxq_ref.parse_trace(["@3 A 1 1", "@3 A 2 2"])


def test_trace_rejects_cycles_out_of_order():
    with pytest.raises(TraceError):
        uxq_ref.parse_trace(["@5 A 1 1", "@4 R 1 0 1"])


def test_trace_rejects_unknown_event():
    with pytest.raises(TraceError):
        uxq_ref.parse_trace(["X 1 2"])


def test_reset_empties_queue_and_restarts_round_robin():
    model = Reference()
    model.append(1, 1)
    model.append(2, 2)
    model.reset()
    assert model.receive(1, ALL_ONES, 0).hit == 0
    assert model.append(3, 3).slice == 0


# CAPACITY

def fill_and_drain(model, count, first_key=1 << 40):
    for number in range(count):
        model.append(first_key + number, number)
        assert model.receive(first_key + number, 0, number).hit == 1


def test_full_queue_blocks_every_slice():
    model = Reference()
    for number in range(16384):
        model.append(number, number)
    assert model.status() == 0x0F1
    assert model.live == 16384
    with pytest.raises(CapacityError):
        model.append(0, 0)


def test_head_moves_only_past_empty_groups():
    model = Reference()
    for number in range(16384):
        model.append(number, number)
    for number in (0, 4, 8):
        model.receive(number, 0, number)
    assert not model.can_append()
    assert model.status() == 0x1F1
    model.receive(12, 0, 12)
    assert model.can_append()
    assert model.status() == 0x0E1


def test_head_stops_at_group_of_tail():
    model = Reference()
    for number in range(12):
        model.append(number, number)
    for number in range(12):
        model.receive(number, 0, number)
    assert [part.head for part in model.slices] == [0, 0, 0, 0]
    assert [part.tail for part in model.slices] == [3, 3, 3, 3]


@pytest.mark.parametrize("column", [0, 1, 2, 3])
def test_blocked_state_and_recovery(column):
    model = Reference()
    fill_and_drain(model, 4 * column, first_key=1 << 50)
    kept = model.append(0x5EED, 0xABCDE)
    assert (kept.slice, kept.slot) == (0, column)

    later = 0
    while model.can_append():
        model.append(later, later)
        model.receive(later, 0, later)
        later += 1
    assert later == 16383 - 4 * column
    assert model.next_slice == 0
    assert [part.full for part in model.slices] == [True, False, False, False]
    assert model.status() == 0x111
    assert model.live == 1
    with pytest.raises(CapacityError):
        model.append(1, 1)

    assert model.receive(0, ALL_ONES, 0xFFFF) == Result(0xFFFF, 1, 0xABCDE)
    assert model.can_append()
    assert model.status() == 0x001


def test_stamp_window_holds_under_random_traffic():
    rng = random.Random(7)
    model = Reference()
    for step in range(60000):
        if model.can_append() and rng.random() < 0.55:
            model.append(rng.randrange(64), step)
        else:
            model.receive(rng.randrange(64), 0, step)
    assert model.live <= 16384


def test_trace_reports_append_to_full_slice():
    lines = [f"A {number} {number}" for number in range(16385)]
    with pytest.raises(TraceError, match="line 16385"):
        uxq_ref.replay(uxq_ref.parse_trace(lines))


# POST-ORDER COMMIT

def test_research_sequence():
    events = [("A", 1, 0xE1), ("A", 1, 0xE2), ("R", 1, 0), ("R", 1, 0), ("A", 1, 0xE3), ("R", 1, 0)]
    model = Reference()
    engine = PassEngine(8)
    expected = []
    for number, (kind, key_value, value) in enumerate(events):
        if kind == "A":
            model.append(key_value, value)
            engine.append(key_value, value)
        else:
            expected.append(model.receive(key_value, value, number))
            engine.receive(key_value, value, number)
        if number == 3:
            engine.run_pass()
    while engine.busy():
        engine.run_pass()

    assert [result.desc for result in expected] == [0xE1, 0xE2, 0xE3]
    assert sorted(result for _, result in engine.committed) == sorted(expected)
    # Y meets R2 in the second pass and also finds E2 first, so it searches a third time.
    assert [receive["order"] for receive, _ in engine.committed] == [0, 1, 2]
    assert [receive["searches"] for receive, _ in engine.committed] == [1, 2, 2]


def test_younger_receive_waits_for_lost_winner():
    # R2 loses E1 to R1. R3 finds E2, which R2 takes in sequence, so R3 must not commit.
    for rule, r3_result in ((True, Result(4, 0, 0)), (False, Result(4, 1, 0xE2))):
        engine = PassEngine(8, lost_winner_rule=rule)
        engine.append(1, 0xE1)
        engine.append(3, 0xE2)
        engine.receive(1, 2, 2)
        engine.receive(1, 2, 3)
        engine.receive(3, 0, 4)
        while engine.busy():
            engine.run_pass()
        assert dict((result.receive_id, result) for _, result in engine.committed)[4] == r3_result

    model = Reference()
    model.append(1, 0xE1)
    model.append(3, 0xE2)
    assert [model.receive(*fields) for fields in ((1, 2, 2), (1, 2, 3), (3, 0, 4))] == [
        Result(2, 1, 0xE1), Result(3, 1, 0xE2), Result(4, 0, 0)]


@pytest.mark.parametrize("receives_per_pass", [4, 8, 10])
@pytest.mark.parametrize("seed", range(12))
def test_pass_engine_matches_reference(receives_per_pass, seed):
    rng = random.Random(seed)
    events = random_trace(rng, 600, keys=rng.choice([2, 4, 16]), mask_chance=0.1)
    expected, engine = run_both(events, receives_per_pass, seed)

    observed = [result for _, result in engine.committed]
    assert sorted(observed) == sorted(expected)

    single = [receive["order"] for receive, _ in engine.committed if receive["searches"] == 1]
    assert single == sorted(single)
    for receive, _ in engine.committed:
        assert receive["searches"] <= receives_per_pass


def test_search_bound_is_reached():
    most = 0
    for seed in range(12):
        rng = random.Random(seed)
        events = random_trace(rng, 600, keys=rng.choice([2, 4, 16]), mask_chance=0.1)
        _, engine = run_both(events, 8, seed)
        most = max(most, max(receive["searches"] for receive, _ in engine.committed))
    assert most == 8


def test_weaker_rule_is_caught_by_random_traces():
    failures = 0
    for seed in range(12):
        rng = random.Random(seed)
        events = random_trace(rng, 600, keys=2, mask_chance=0.1)
        expected, engine = run_both(events, 8, seed, lost_winner_rule=False)
        failures += sorted(result for _, result in engine.committed) != sorted(expected)
    assert failures > 0


# FIRMWARE RECOVERY
# The reference answers each receive at once, in post order, which is the order the commit gives.
# Firmware sees a result only when it reads it, as it would some 271 cycles later.

RECOVERY_ID = 0xFFFF
CHURN_KEY = 1 << 60
CHURN_DESC = 0x100000


def blocked_slices(block):
    return block.status() >> 8 & 0xF


class Parser:
    def __init__(self, block, log):
        self.block = block
        self.log = log
        self.payloads = {}

    def arrive(self, key_value, desc):
        self.block.append(key_value, desc)
        self.payloads[desc] = key_value    # full header beside the payload
        self.log.append(("A", key_value, desc))


class Firmware:
    def __init__(self, block, payloads, log, wait_for_evictions=True):
        self.block = block
        self.payloads = payloads
        self.log = log
        self.wait_for_evictions = wait_for_evictions
        self.evicted = []
        self.in_flight = []
        self.delivered = {}

    def evict(self):
        self.in_flight.append(self.block.receive(0, ALL_ONES, RECOVERY_ID))

    def read_results(self):
        for result in self.in_flight:
            if result.receive_id != RECOVERY_ID:
                self.delivered[result.receive_id] = result.desc if result.hit else None
            elif result.hit:
                self.evicted.append((self.payloads[result.desc], result.desc))
        self.in_flight = []

    def recover(self):
        evictions = 0
        while blocked_slices(self.block):
            self.evict()
            self.read_results()
            evictions += 1
        return evictions

    def receive(self, key_value, mask, receive_id):
        self.log.append(("R", key_value, mask, receive_id))
        eviction_out = any(result.receive_id == RECOVERY_ID for result in self.in_flight)
        if eviction_out and self.wait_for_evictions:
            self.read_results()

        care = ~mask & ALL_ONES
        for index, (stored_key, desc) in enumerate(self.evicted):
            if (stored_key ^ key_value) & care == 0:
                del self.evicted[index]
                self.delivered[receive_id] = desc
                return
        self.in_flight.append(self.block.receive(key_value, mask, receive_id))


def unlimited_queue(log):
    queue = []
    delivered = {}
    for kind, *fields in log:
        if kind == "A":
            queue.append(fields)
            continue
        key_value, mask, receive_id = fields
        care = ~mask & ALL_ONES
        match = next((entry for entry in queue if (entry[0] ^ key_value) & care == 0), None)
        if match:
            queue.remove(match)
        delivered[receive_id] = match[1] if match else None
    return delivered


def pass_through(parser, firmware, number):
    parser.arrive(CHURN_KEY + number, CHURN_DESC + number)
    firmware.receive(CHURN_KEY + number, 0, number)
    firmware.read_results()


def test_firmware_recovery_keeps_match_order():
    log = []
    block = Reference()
    parser = Parser(block, log)
    firmware = Firmware(block, parser.payloads, log)
    wanted = key(3, 17, 0x99)
    other = key(3, 18, 0x42)

    # Old entries at the heads of slices 0 and 1
    parser.arrive(other, 0xA0)
    parser.arrive(wanted, 0xA1)

    number = 0
    while block.can_append():
        if number == 16000:
            parser.arrive(wanted, 0xA2)
        else:
            pass_through(parser, firmware, number)
        number += 1
    assert blocked_slices(block) == 0b0011
    assert block.live == 3

    # Evictions, oldest first
    assert firmware.recover() == 2
    assert firmware.evicted == [(other, 0xA0), (wanted, 0xA1)]
    assert blocked_slices(block) == 0 and block.can_append()

    arrival = {entry[2]: order for order, entry in enumerate(log) if entry[0] == "A"}
    left = [entry.desc for entry in block.entries.values()]
    assert left == [0xA2]
    assert max(arrival[desc] for _, desc in firmware.evicted) < min(arrival[desc] for desc in left)

    # Receives of the application
    parser.arrive(wanted, 0xA3)
    firmware.receive(wanted, 0, 0x8001)
    assert firmware.delivered[0x8001] == 0xA1
    assert not firmware.in_flight
    assert block.find(wanted, 0).desc == 0xA2

    firmware.receive(wanted, 0, 0x8002)
    firmware.receive(key(3, 0, 0), key(0, 0xFFFFFF, 0xFFFFFF), 0x8003)
    firmware.receive(wanted, 0, 0x8004)
    firmware.read_results()
    assert [firmware.delivered[number] for number in (0x8002, 0x8003, 0x8004)] == [0xA2, 0xA0, 0xA3]
    assert firmware.evicted == [] and block.live == 0
    assert firmware.delivered == unlimited_queue(log)


def blocked_with_two_matches(wait_for_evictions):
    log = []
    block = Reference()
    parser = Parser(block, log)
    firmware = Firmware(block, parser.payloads, log, wait_for_evictions)
    wanted = key(5, 2, 0x77)

    parser.arrive(wanted, 0xB0)
    number = 0
    while block.can_append():
        if number == 16000:
            parser.arrive(wanted, 0xB1)
        else:
            pass_through(parser, firmware, number)
        number += 1
    assert blocked_slices(block) == 0b0001
    return log, block, firmware, wanted


def test_eviction_race_breaks_match_order():
    # A receive posted while the eviction is out finds B1, because B0 already left the block
    # but has not reached the firmware's list.
    log, _, firmware, wanted = blocked_with_two_matches(wait_for_evictions=False)
    firmware.evict()
    firmware.receive(wanted, 0, 0x9001)
    firmware.read_results()
    firmware.receive(wanted, 0, 0x9002)
    assert (firmware.delivered[0x9001], firmware.delivered[0x9002]) == (0xB1, 0xB0)
    expected = unlimited_queue(log)
    assert (expected[0x9001], expected[0x9002]) == (0xB0, 0xB1)
    assert firmware.delivered != expected

    # With the wait, the same sequence keeps the order
    log, _, firmware, wanted = blocked_with_two_matches(wait_for_evictions=True)
    firmware.evict()
    firmware.receive(wanted, 0, 0x9001)
    firmware.read_results()
    firmware.receive(wanted, 0, 0x9002)
    firmware.read_results()
    assert (firmware.delivered[0x9001], firmware.delivered[0x9002]) == (0xB0, 0xB1)
    assert firmware.delivered == unlimited_queue(log)

    # In one pass the eviction is older, takes B0, and the receive searches again for B1
    engine = PassEngine(8)
    engine.append(wanted, 0xB0)
    engine.append(wanted, 0xB1)
    engine.receive(0, ALL_ONES, RECOVERY_ID)
    engine.receive(wanted, 0, 0x9001)
    while engine.busy():
        engine.run_pass()
    assert [(result.receive_id, result.desc, receive["searches"]) for receive, result in engine.committed] == [
        (RECOVERY_ID, 0xB0, 1), (0x9001, 0xB1, 2)]


# COMMAND LINE

@pytest.mark.parametrize("name", ["same_edge", "research", "masks"])
def test_case_files(name, capsys):
    assert uxq_ref.main([str(CASES / f"{name}.trace")]) == 0
    expected = (CASES / f"{name}.expected").read_text()
    assert capsys.readouterr().out == expected


def test_compare_finds_wrong_descriptor(tmp_path, capsys):
    observed = tmp_path / "observed.txt"
    expected = [line for line in (CASES / "masks.expected").read_text().splitlines()
                if not line.startswith("status")]
    observed.write_text("\n".join(reversed(expected)) + "\n")
    assert uxq_ref.main([str(CASES / "masks.trace"), "--compare", str(observed)]) == 0

    observed.write_text("\n".join(expected).replace("0x0000000003", "0x0000000004") + "\n")
    assert uxq_ref.main([str(CASES / "masks.trace"), "--compare", str(observed)]) == 1
    assert "missing 0x0012 1 0x0000000003" in capsys.readouterr().out


def test_bad_trace_exits_nonzero(tmp_path):
    trace = tmp_path / "bad.trace"
    trace.write_text("R 1 0\n")
    assert uxq_ref.main([str(trace)]) == 2
