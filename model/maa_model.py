#!/usr/bin/env python3
# ============================================================================
# maa_model.py : Lamphuna-MAA transaction-level reference model
# ============================================================================
"""Reference model written as a Mealy machine.

``step(state, transaction)`` returns the next state and the words that the
block sends for the transaction, in the manner of the step function of
"Very high-level simulation of a CλaSH CPU" (section "CPUs as Mealy
machines"). The state is never changed in place.
"""

import argparse
import dataclasses
import sys
from typing import NamedTuple, Optional, Tuple

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CONTEXTS = 1024
BRANCHES = 64
LANES = 4
TIME_MASK = 0xFFFF
COUNTER_MASK = 0xFFFFFFFF
MASK_64 = (1 << 64) - 1

KIND_OPEN = 0
KIND_WRITE = 1
KIND_READ = 2
KIND_RESERVED = 3

ERROR_DUPLICATE = 1
ERROR_RESERVED = 2

# address: (name, default, width, low, high), ranges of the writable ones.
# The high end of SCAN_INTERVAL depends on the size (interval_limit).
# SCAN_INTERVAL also stores 0, the pause, for a write whose bits [15:0] are
# all zero.
WRITABLE = {
    0x001: ("SCAN_INTERVAL", 64, 9, 3, None),
    0x002: ("TIMEOUT", 1000, 16, 1, 32767),
    0x003: ("NACK_HOLDOFF", 100, 16, 1, 32767),
    0x004: ("RETRY_LIMIT", 3, 4, 0, 15),
}

COUNTER_ADDRESS = {
    0x010: "opens",
    0x011: "completions",
    0x012: "nack_statuses",
    0x013: "replications",
    0x014: "stale",
    0x015: "errors",
    0x016: "scan_overruns",
}
LANE_COUNTER_BASE = 0x018

# ID: 0x4D41 in [31:16], the revision in [15:8], BANKS in [7:0]
ID_BASE = 0x4D410000
REVISION = 0x02

# A sweep of every row must fit in half the timestamp range, and the other
# half is left for steps that wait on replicate_ready.
SWEEP_TICKS = 32768


# ----------------------------------------------------------------------------
# Words and transactions
# ----------------------------------------------------------------------------

class Reply(NamedTuple):
    kind: str            # completion, nack_status, error
    context: int
    port: int
    sequence: int
    status: int


class ReadReply(NamedTuple):
    address: int
    data: int


class Replicate(NamedTuple):
    context: int
    sequence: int
    port: int
    mask: int


class Context(NamedTuple):
    pending: int
    nack: int
    port: int
    sequence: int
    stamp: int
    retry: int


@dataclasses.dataclass(frozen=True)
class Transaction:
    """One input transaction.

    kind is request, record, tick, timer_reset, timer_release or
    core_reset. A request carries the packet fields by name. A tick with
    blocked set is one in which a re-replication word is still held at its
    port, so a scanner step that falls due waits.
    """
    kind: str
    request_kind: int = KIND_OPEN
    context: int = 0
    mask: int = 0
    port: int = 0
    sequence: int = 0
    address: int = 0
    data: int = 0
    lane: int = 0
    branch: int = 0
    nack: bool = False
    blocked: bool = False


def open_request(context, mask, port, sequence):
    return Transaction("request", KIND_OPEN, context=context, mask=mask,
                       port=port, sequence=sequence)


def write_request(address, data):
    return Transaction("request", KIND_WRITE, address=address, data=data)


def read_request(address):
    return Transaction("request", KIND_READ, address=address)


def record(lane, context, branch, sequence, nack=False):
    return Transaction("record", lane=lane, context=context, branch=branch,
                       sequence=sequence, nack=nack)


TICK = Transaction("tick")


# ----------------------------------------------------------------------------
# State
# ----------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class State:
    banks: int = 4
    contexts: Tuple[Optional[Context], ...] = (None,) * CONTEXTS
    registers: Tuple[Tuple[int, int], ...] = tuple(
        (address, entry[1]) for address, entry in WRITABLE.items())
    counters: Tuple[Tuple[str, int], ...] = tuple(
        (name, 0) for name in COUNTER_ADDRESS.values())
    lane_records: Tuple[int, ...] = (0,) * LANES
    time: int = 0
    timer_held: bool = False
    scan_row: int = 0
    scan_ticks: int = 0
    scan_wait: int = 0
    overrun_counted: bool = False

    def register(self, address):
        return dict(self.registers)[address]

    def counter(self, name):
        return dict(self.counters)[name]

    @property
    def rows(self):
        return CONTEXTS // self.banks

    @property
    def slack(self):
        return SWEEP_TICKS - self.rows * self.register(0x001)

    @property
    def open_count(self):
        return sum(1 for entry in self.contexts if entry is not None)

    @property
    def paused(self):
        return self.register(0x001) == 0


def reset_state(banks=4):
    if banks not in (4, 8):
        raise ValueError("BANKS must be 4 or 8")
    return State(banks=banks)


def interval_limit(banks):
    return SWEEP_TICKS // 2 // (CONTEXTS // banks)


def _count(state, name, amount=1):
    counters = tuple((key, (value + amount) & COUNTER_MASK if key == name else value)
                     for key, value in state.counters)
    return dataclasses.replace(state, counters=counters)


def _set_context(state, context_id, entry):
    contexts = list(state.contexts)
    contexts[context_id] = entry
    return dataclasses.replace(state, contexts=tuple(contexts))


# ----------------------------------------------------------------------------
# Requests
# ----------------------------------------------------------------------------

def _open(state, transaction):
    context_id = transaction.context & (CONTEXTS - 1)
    mask = transaction.mask & MASK_64
    port = transaction.port & 0x3F
    sequence = transaction.sequence & 0xFFFF
    state = _count(state, "opens")

    if state.contexts[context_id] is not None:
        state = _count(state, "errors")
        return state, [Reply("error", context_id, port, sequence, ERROR_DUPLICATE)]

    if mask == 0:
        state = _count(state, "completions")
        return state, [Reply("completion", context_id, port, sequence, 0)]

    entry = Context(pending=mask, nack=0, port=port, sequence=sequence,
                    stamp=state.time, retry=0)
    return _set_context(state, context_id, entry), []


def clamp(address, data, banks=4):
    _, _, width, low, high = WRITABLE[address]

    # Only a write with bits [15:0] all zero pauses, so 0x200 still gives 3
    if address == 0x001 and data & 0xFFFF == 0:
        return 0
    if high is None:
        high = interval_limit(banks)
    value = data & ((1 << width) - 1)
    return min(max(value, low), high)


def _write(state, transaction):
    if transaction.address not in WRITABLE:
        return state, []
    value = clamp(transaction.address, transaction.data, state.banks)
    registers = tuple((address, value if address == transaction.address else old)
                      for address, old in state.registers)
    return dataclasses.replace(state, registers=registers), []


def read_register(state, address):
    address &= 0xFFF
    if address == 0x000:
        return ID_BASE | REVISION << 8 | state.banks
    if address in WRITABLE:
        return state.register(address)
    if address == 0x005:
        return state.time
    if address == 0x006:
        return state.open_count
    if address in COUNTER_ADDRESS:
        return state.counter(COUNTER_ADDRESS[address])
    if LANE_COUNTER_BASE <= address < LANE_COUNTER_BASE + LANES:
        return state.lane_records[address - LANE_COUNTER_BASE]
    return 0


def _request(state, transaction):
    kind = transaction.request_kind
    if kind == KIND_OPEN:
        return _open(state, transaction)
    if kind == KIND_WRITE:
        return _write(state, transaction)
    if kind == KIND_READ:
        address = transaction.address & 0xFFF
        return state, [ReadReply(address, read_register(state, address))]

    reply = Reply("error", transaction.context & (CONTEXTS - 1),
                  transaction.port & 0x3F, transaction.sequence & 0xFFFF,
                  ERROR_RESERVED)
    return _count(state, "errors"), [reply]


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def merge(pending, nack, ack_mask, nack_mask):
    """Row merge of one applied update."""
    pending = pending & ~ack_mask & MASK_64
    nack = (nack | nack_mask) & pending
    return pending, nack


def coalesce(records):
    """Coalescer entries of a record list, keyed by context and sequence.

    Within an entry an ACK of a branch clears its NACK bit, and a NACK never
    sets a bit that an ACK has set, whatever their order.
    """
    entries = {}
    for item in records:
        key = (item.context, item.sequence)
        ack_mask, nack_mask = entries.get(key, (0, 0))
        bit = 1 << item.branch
        if item.nack:
            if not ack_mask & bit:
                nack_mask |= bit
        else:
            ack_mask |= bit
            nack_mask &= ~bit
        entries[key] = (ack_mask, nack_mask)
    return entries


def apply_update(state, context_id, sequence, ack_mask, nack_mask, records=1):
    """Applies one coalesced entry. records is the number of records in it."""
    entry = state.contexts[context_id]
    if entry is None or entry.sequence != sequence:
        return _count(state, "stale", records), []

    pending, nack = merge(entry.pending, entry.nack, ack_mask, nack_mask)
    if pending == 0:
        state = _set_context(state, context_id, None)
        state = _count(state, "completions")
        return state, [Reply("completion", context_id, entry.port,
                             entry.sequence, entry.retry)]

    entry = entry._replace(pending=pending, nack=nack)
    return _set_context(state, context_id, entry), []


def _record(state, transaction):
    lanes = list(state.lane_records)
    lanes[transaction.lane] = (lanes[transaction.lane] + 1) & COUNTER_MASK
    state = dataclasses.replace(state, lane_records=tuple(lanes))

    bit = 1 << (transaction.branch & (BRANCHES - 1))
    ack_mask = 0 if transaction.nack else bit
    nack_mask = bit if transaction.nack else 0
    return apply_update(state, transaction.context & (CONTEXTS - 1),
                        transaction.sequence & 0xFFFF, ack_mask, nack_mask)


# ----------------------------------------------------------------------------
# Scanner
# ----------------------------------------------------------------------------

def age(time, stamp):
    return (time - stamp) & TIME_MASK


def visit(state, context_id):
    """Scanner visit of one context."""
    entry = state.contexts[context_id]
    if entry is None:
        return state, []

    elapsed = age(state.time, entry.stamp)
    timed_out = elapsed >= state.register(0x002)
    if entry.nack:
        timed_out = timed_out or elapsed >= state.register(0x003)
    if not timed_out:
        return state, []

    if entry.retry < state.register(0x004):
        word = Replicate(context_id, entry.sequence, entry.port, entry.pending)
        entry = entry._replace(nack=0, retry=entry.retry + 1, stamp=state.time)
        state = _set_context(state, context_id, entry)
        return _count(state, "replications"), [word]

    status = (entry.retry & 0xF) | (0x10 if entry.nack else 0)
    state = _set_context(state, context_id, None)
    state = _count(state, "nack_statuses")
    return state, [Reply("nack_status", context_id, entry.port,
                         entry.sequence, status)]


def scan_step(state):
    """One scanner step: the current row of every bank, then the next row.

    The last row ends the sweep, which clears the sweep's wait."""
    outputs = []
    for bank in range(state.banks):
        state, words = visit(state, state.scan_row * state.banks + bank)
        outputs += words
    row = (state.scan_row + 1) % state.rows
    state = dataclasses.replace(state, scan_row=row)
    if row == 0:
        state = dataclasses.replace(state, scan_wait=0, overrun_counted=False)
    return state, outputs


def _tick(state, blocked=False):
    # The core time holds while the timer is in reset or the scanner is
    # paused, so ages freeze and no step falls due. A pause adds no wait, and
    # the sweep resumes with the rest of the interval at the next row.
    if state.timer_held or state.paused:
        return state, []

    state = dataclasses.replace(state, time=(state.time + 1) & TIME_MASK)
    if state.open_count == 0:
        return dataclasses.replace(state, scan_ticks=0), []

    # A step that is due but waits adds one tick to the sweep's wait, and a
    # sweep whose wait passes its slack is counted once.
    if state.scan_ticks >= state.register(0x001) and blocked:
        state = dataclasses.replace(state, scan_wait=state.scan_wait + 1)
        if state.scan_wait > state.slack and not state.overrun_counted:
            state = dataclasses.replace(_count(state, "scan_overruns"), overrun_counted=True)

    scan_ticks = min(state.scan_ticks + 1, state.register(0x001))
    if scan_ticks < state.register(0x001) or blocked:
        return dataclasses.replace(state, scan_ticks=scan_ticks), []
    return scan_step(dataclasses.replace(state, scan_ticks=0))


# ----------------------------------------------------------------------------
# Step function
# ----------------------------------------------------------------------------

def step(state, transaction):
    """Mealy step: (state, transaction) to (state, words sent)."""
    kind = transaction.kind
    if kind == "request":
        return _request(state, transaction)
    if kind == "record":
        return _record(state, transaction)
    if kind == "tick":
        return _tick(state, transaction.blocked)

    # A timer reset holds the core time, which resumes from where it held.
    if kind == "timer_reset":
        return dataclasses.replace(state, timer_held=True), []
    if kind == "timer_release":
        return dataclasses.replace(state, timer_held=False), []

    # The timer keeps counting through a core reset, but the core time is a
    # core register and restarts at its default.
    if kind == "core_reset":
        fresh = reset_state(state.banks)
        return dataclasses.replace(fresh, timer_held=state.timer_held), []
    raise ValueError(f"unknown transaction {kind}")


def run(transactions, banks=4, state=None):
    state = reset_state(banks) if state is None else state
    outputs = []
    for transaction in transactions:
        state, words = step(state, transaction)
        outputs += words
    return state, outputs


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def _check(name, condition, failures):
    print(f"  {'pass' if condition else 'FAIL'}  {name}")
    if not condition:
        failures.append(name)


def self_test():
    failures = []

    # open, ACK and NACK, completion
    _, words = run([
        open_request(5, 0b11, 3, 100),
        record(0, 5, 0, 100, nack=True),
        record(1, 5, 1, 100),
        record(2, 5, 0, 100),
    ])
    _check("two ACKs close a context once",
           words == [Reply("completion", 5, 3, 100, 0)], failures)

    # duplicate open leaves the live context alone
    state, words = run([
        open_request(5, 0b11, 3, 100),
        open_request(5, 0xFF, 9, 200),
        record(0, 5, 0, 100),
        record(0, 5, 1, 100),
    ])
    _check("duplicate open answered with code 1",
           words == [Reply("error", 5, 9, 200, 1), Reply("completion", 5, 3, 100, 0)],
           failures)

    # stale records and the empty mask
    state, words = run([
        open_request(7, 0, 1, 9),
        open_request(8, 1, 1, 10),
        record(3, 8, 0, 11),
        record(3, 9, 0, 10),
    ])
    _check("empty mask completes at once, stale counted",
           words == [Reply("completion", 7, 1, 9, 0)]
           and state.counter("stale") == 2 and state.lane_records[3] == 2,
           failures)

    # ACK wins over NACK in one coalesced entry, in either order
    items = [record(0, 4, 2, 1, nack=True), record(1, 4, 2, 1)]
    wins = all(coalesce(order)[(4, 1)] == (0b100, 0) for order in (items, items[::-1]))
    _check("ACK wins over NACK in a coalesced entry", wins, failures)

    # timeout, retry and exhaustion
    state, words = run([
        write_request(0x001, 3), write_request(0x002, 5),
        write_request(0x004, 1), open_request(0, 0b101, 2, 77),
    ] + [TICK] * 1700)
    _check("retry then NACK status",
           words == [Replicate(0, 77, 2, 0b101), Reply("nack_status", 0, 2, 77, 1)],
           failures)

    # NACK holdoff
    state, words = run([
        write_request(0x001, 3), write_request(0x002, 30000),
        write_request(0x003, 2), open_request(8, 0b11, 1, 5),
        record(0, 8, 1, 5, nack=True),
    ] + [TICK] * 390)
    _check("NACK holdoff re-replicates early",
           words[:1] == [Replicate(8, 5, 1, 0b11)], failures)

    # clamping, with the longest interval 64 ticks at 4 banks and 128 at 8
    clamped = [clamp(0x001, 0x101), clamp(0x001, 2), clamp(0x002, 0x1_0005),
               clamp(0x002, 0), clamp(0x003, 0xEA60), clamp(0x004, 0x13),
               clamp(0x001, 0x100, banks=8)]
    _check("writes clamp to the register ranges",
           clamped == [64, 3, 5, 1, 32767, 3, 128], failures)
    state, words = run([read_request(0x000)], banks=8)
    _check("ID register carries the size", words == [ReadReply(0, 0x4D410208)], failures)

    # waits of steps past the sweep's slack, counted once per sweep
    stall = [Transaction("tick", blocked=True)]
    setup = [write_request(0x001, 64), write_request(0x002, 32767), open_request(1, 1, 0, 0)]
    for beyond, counted in ((16384, 0), (16385, 1)):
        state, _ = run(setup + [TICK] * 64 + stall * (64 + beyond) + [TICK] * 64 * 300)
        _check(f"SCAN_OVERRUNS {counted} after a step waits {beyond} ticks past its interval",
               read_register(state, 0x016) == counted, failures)

    # timer reset holds time
    state, _ = run([TICK] * 10 + [Transaction("timer_reset")] + [TICK] * 5
                   + [Transaction("timer_release")] + [TICK] * 3)
    _check("timer reset holds the time", state.time == 13, failures)

    # core reset
    state, _ = run([open_request(1, 1, 0, 0), write_request(0x004, 9),
                    Transaction("core_reset")])
    _check("core reset drops contexts and loads defaults",
           state.open_count == 0 and state.register(0x004) == 3
           and state.counter("opens") == 0, failures)

    # release 1.1: only a write with bits [15:0] all zero pauses
    writes = (0, 1, 2, 3, 64, 65, 0x1FF, 0x200, 0x400, 0xFFFF0000)
    _, words = run([item for data in writes
                    for item in (write_request(0x001, data), read_request(0x001))]
                   + [read_request(0x000)])
    _check("SCAN_INTERVAL stores 0 for a zero write and clamps the rest, ID 0x4D410204",
           [word.data for word in words] == [0, 3, 3, 3, 64, 64, 64, 3, 3, 0, 0x4D410204],
           failures)

    # R20: a context with its retries used and a timestamp 200 ticks old is
    # the next row. A pause of 100,000 ticks leaves its age at 200, so the
    # visit after the resume passes it and the one a sweep later closes it.
    start = reset_state()
    entry = Context(pending=1, nack=0, port=3, sequence=40, stamp=0, retry=3)
    start = _set_context(start, 4 * 9, entry)
    start = dataclasses.replace(start, time=200, scan_row=9, scan_ticks=63)
    state, words = run([write_request(0x001, 0)] + [TICK] * 100_000, state=start)
    held = state.time
    state, words = run([write_request(0x001, 64), TICK, read_request(0x005)], state=state)
    first_visit = state.scan_row == 10 and words == [ReadReply(5, 201)]
    state, words = run([TICK] * (64 * 256 - 1), state=state)
    before = words
    state, words = run([TICK], state=state)
    _check("pause holds the time and ages, the context closes a sweep after the resume",
           held == 200 and first_visit and before == []
           and words == [Reply("nack_status", 4 * 9, 3, 40, 3)], failures)

    # R21: waits before the pause count, ticks of the pause add nothing
    stall = [Transaction("tick", blocked=True)]
    setup = [write_request(0x001, 64), write_request(0x002, 32767), open_request(1, 1, 0, 0)]
    pause = [write_request(0x001, 0)] + stall * 40_000 + [write_request(0x001, 64)]
    state, _ = run(setup + [TICK] * 64 + stall * 100 + pause + stall * 100 + [TICK] * 64 * 300)
    paused_overruns = read_register(state, 0x016)
    state, _ = run(setup + [TICK] * 64 + stall * 40_200 + [TICK] * 64 * 300)
    _check("a pause with the step waiting adds no overrun, the same wait unpaused does",
           paused_overruns == 0 and read_register(state, 0x016) == 1, failures)

    # resume at the row after the last step, with the rest of the interval
    state, _ = run([write_request(0x001, 10), open_request(2, 1, 0, 0)] + [TICK] * 25
                   + [write_request(0x001, 0)] + [TICK] * 1000 + [write_request(0x001, 10)]
                   + [TICK] * 4)
    waiting = (state.scan_row, state.scan_ticks, state.time)
    state, _ = run([TICK], state=state)
    _check("resume steps row 2 after the 5 ticks left of its interval",
           waiting == (2, 9, 29) and (state.scan_row, state.scan_ticks) == (3, 0), failures)

    # a timer reset inside a pause, and a core reset that ends one
    state, _ = run([TICK] * 10 + [write_request(0x001, 0)] + [TICK] * 5
                   + [Transaction("timer_reset")] + [TICK] * 5 + [Transaction("timer_release")]
                   + [TICK] * 5)
    held = state.time
    state, _ = run([write_request(0x001, 3)] + [TICK] * 3, state=state)
    _check("timer reset inside a pause, time held then resumed by single steps",
           held == 10 and state.time == 13, failures)
    state, _ = run([write_request(0x001, 0), Transaction("core_reset")] + [TICK] * 7)
    _check("core reset ends a pause with the interval at 64",
           state.register(0x001) == 64 and state.time == 7, failures)

    # the checks must be able to fail
    _, words = run([open_request(5, 0b11, 3, 100), record(0, 5, 0, 100)])
    wrong = words == [Reply("completion", 5, 3, 100, 0)]
    _check("a wrong expectation is caught (one ACK of two never completes)",
           not wrong, failures)
    _check("a wrong clamp is caught", clamp(0x002, 0xEA60) != 0xEA60, failures)
    _check("the release 1.0 clamp of a zero interval is caught", clamp(0x001, 0) != 3, failures)

    print(f"{len(failures) == 0 and 'self-test passed' or 'self-test FAILED'}")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description="Lamphuna-MAA reference model")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
