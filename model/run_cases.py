#!/usr/bin/env python3
# ============================================================================
# run_cases.py : directed cases through the reference model
# ============================================================================

import argparse
import collections
import itertools
import os
import pathlib
import sys

sys.dont_write_bytecode = True
import maa_model as model  # noqa: E402

# The build sets the core period of the speed grade, 667 ps by default
CORE_PERIOD_NS = float(os.environ.get("CORE_PERIOD_PS", "667")) / 1000.0
CYCLES_PER_TICK = 10.0 / CORE_PERIOD_NS
SETTLE_CYCLES = 200
FINAL_DRAIN = 2000
CASE_FOLDER = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


class CaseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------

def word_of(output):
    if isinstance(output, model.Reply):
        return (output.kind, output.context, output.port, output.sequence, output.status)
    if isinstance(output, model.Replicate):
        return ("replicate", output.context, output.sequence, output.port, output.mask)
    return ("read", output.address, output.data)


def expected_word(fields):
    kind = fields[0]
    if kind in ("completion", "nack_status", "error"):
        context, port, sequence = (int(value) for value in fields[1:4])
        return (kind, context, port, sequence, int(fields[4], 16))
    if kind == "replicate":
        context, sequence, port = (int(value) for value in fields[1:4])
        return ("replicate", context, sequence, port, int(fields[4], 16))
    raise CaseError(f"unknown expected word {kind}")


# ----------------------------------------------------------------------------
# Case player
# ----------------------------------------------------------------------------

class Player:
    def __init__(self, name, banks):
        self.name = name
        self.state = model.reset_state(banks)
        self.phase = 0.0
        self.ready = {"reply": True, "replicate": True}
        self.held = []
        self.received = []
        self.expected = []
        self.reads = []
        self.failures = []

    # time
    def advance(self, cycles):
        self.phase += cycles
        while self.phase >= CYCLES_PER_TICK:
            self.phase -= CYCLES_PER_TICK
            self.tick()

    def tick(self):
        blocked = any(word[0] == "replicate" for word in self.held)
        self.apply(model.Transaction("tick", blocked=blocked))

    # words
    def apply(self, transaction):
        self.state, outputs = model.step(self.state, transaction)
        self.held += [word_of(output) for output in outputs]
        self.release()

    def release(self):
        kept = []
        for word in self.held:
            port = "replicate" if word[0] == "replicate" else "reply"
            (self.received if self.ready[port] else kept).append(word)
        self.held = kept

    # check points
    def groups(self):
        mandatory = [word for group, word in self.expected if group == "0"]
        alternatives = collections.defaultdict(lambda: collections.defaultdict(list))
        for group, word in self.expected:
            if group != "0":
                alternatives[group[:-1]][group[-1]].append(word)
        choices = [list(options.values()) for options in alternatives.values()]
        for selection in itertools.product(*choices):
            yield mandatory + [word for option in selection for word in option]

    def words(self):
        return [word for word in self.received if word[0] != "read"]

    def met(self):
        received = collections.Counter(self.words())
        reads = sum(1 for word in self.received if word[0] == "read")
        if reads < len(self.reads):
            return False
        return any(not collections.Counter(wanted) - received for wanted in self.groups())

    def drain(self, cycles, line):
        waited = 0
        while not self.met() and waited < cycles:
            self.advance(CYCLES_PER_TICK)
            waited += CYCLES_PER_TICK
        self.advance(SETTLE_CYCLES)

        received = collections.Counter(self.words())
        if not any(collections.Counter(wanted) == received for wanted in self.groups()):
            self.failures.append(
                f"line {line}: received {sorted(received.elements())}, "
                f"expected {sorted(word for _, word in self.expected)}")

        read_words = [word for word in self.received if word[0] == "read"]
        for index, (address, low, high) in enumerate(self.reads):
            if index >= len(read_words):
                self.failures.append(f"line {line}: no reply to read {address:03x}")
                continue
            _, got_address, data = read_words[index]
            if got_address != address or not low <= data <= high:
                self.failures.append(
                    f"line {line}: read {address:03x} gave {data:08x}, "
                    f"expected {low:08x} to {high:08x}")
        if len(read_words) > len(self.reads):
            self.failures.append(f"line {line}: {len(read_words) - len(self.reads)} extra read replies")

        self.received = []
        self.expected = []
        self.reads = []

    # lines
    def line(self, number, fields):
        command, arguments = fields[0], fields[1:]

        if command == "open":
            context, mask, port, sequence = arguments
            self.apply(model.open_request(int(context), int(mask, 16), int(port), int(sequence)))
            self.advance(1)
        elif command == "open_ack":
            context, mask, port, sequence, lane, branch = arguments
            self.apply(model.open_request(int(context), int(mask, 16), int(port), int(sequence)))
            self.apply(model.record(int(lane), int(context), int(branch), int(sequence)))
            self.advance(1)
        elif command == "write":
            self.apply(model.write_request(int(arguments[0], 16), int(arguments[1], 16)))
            self.advance(1)
        elif command in ("read", "read_in"):
            address = int(arguments[0], 16)
            low = int(arguments[1], 16)
            high = int(arguments[2], 16) if command == "read_in" else low
            self.reads.append((address, low, high))
            self.apply(model.read_request(address))
            self.advance(1)
        elif command == "raw":
            kind, context, mask, port, sequence = arguments
            self.apply(model.Transaction("request", int(kind), context=int(context),
                                         mask=int(mask, 16), port=int(port),
                                         sequence=int(sequence)))
            self.advance(1)
        elif command in ("ack", "nack"):
            lane, context, branch, sequence = (int(value) for value in arguments)
            self.apply(model.record(lane, context, branch, sequence, command == "nack"))
        elif command == "wait":
            self.advance(int(arguments[0]))
        elif command == "ticks":
            self.advance(int(arguments[0]) * CYCLES_PER_TICK)
        elif command == "ready":
            self.ready[arguments[0]] = arguments[1] == "1"
            self.release()
        elif command == "core_reset":
            self.held = []
            self.apply(model.Transaction("core_reset"))
            self.advance(int(arguments[0]) + self.state.rows)
        elif command == "timer_reset":
            self.apply(model.Transaction("timer_reset"))
            self.advance(int(arguments[0]) * CYCLES_PER_TICK)
            self.apply(model.Transaction("timer_release"))
        elif command == "expect":
            self.expected.append((arguments[0], expected_word(arguments[1:])))
        elif command == "drain":
            self.drain(int(arguments[0]), number)
        else:
            raise CaseError(f"line {number}: unknown command {command}")


def play(path, banks):
    player = Player(path.name, banks)
    for number, text in enumerate(path.read_text().splitlines(), start=1):
        fields = text.split("#", 1)[0].split()
        if fields:
            player.line(number, fields)
    player.drain(FINAL_DRAIN, "end")
    return player.failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def case_list(folder):
    listing = folder / "cases.lst"
    if not listing.exists():
        return sorted(folder.glob("*.case"))
    names = [line.split("#", 1)[0].strip() for line in listing.read_text().splitlines()]
    return [folder / name for name in names if name]


def main():
    parser = argparse.ArgumentParser(description="run the directed cases through the model")
    parser.add_argument("cases", nargs="*", type=pathlib.Path)
    parser.add_argument("--banks", type=int, default=4)
    arguments = parser.parse_args()

    paths = arguments.cases or case_list(CASE_FOLDER)
    if not paths:
        print("no directed cases found")
        return 1

    # an unlisted case is played by neither the testbench nor this run
    if not arguments.cases:
        listed = {path.name for path in paths}
        for path in sorted(CASE_FOLDER.glob("*.case")):
            if path.name not in listed:
                print(f"note  {path.name} is not in cases.lst")

    passed = failed = 0
    for path in paths:
        try:
            failures = play(path, arguments.banks)
        except (CaseError, ValueError, IndexError) as error:
            failures = [f"cannot play: {error}"]
        if failures:
            failed += 1
            print(f"FAIL  {path.name}")
            for failure in failures:
                print(f"      {failure}")
        else:
            passed += 1
            print(f"pass  {path.name}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
