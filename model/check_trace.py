#!/usr/bin/env python3
# Testbench trace replay

import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from qer_model import Enforcer, ModelError  # noqa: E402

LATENCY = 17

TRACE = re.compile(r"^T (\d+) ([A-Z])((?: \S+)*)$")
OTHER = re.compile(r"^(qer_tb: .*|FIGURE \S+ \S+|BENCH PASS|BENCH FAIL.*|- .*|)$")

# A command record may end with the edges at which cfg_req rose and cfg_ack rose
FIELDS = {
    "A": 1,
    "D": 5,
    "V": 2,
    "L": 1,
    "C": (6, 8),
    "S": 3,
    "E": 2,
    "K": 0,
    "H": 1,
    "R": 1,
    "X": 0,
    "Z": 0,
}


class Replay:
    def __init__(self, limit):
        self.model = None
        self.limit = limit
        self.errors = 0
        self.descriptors = {}
        self.commands = {}
        self.counts = {kind: 0 for kind in FIELDS}
        self.ended = False
        self.reports = []

    def error(self, line_number, text):
        self.errors += 1
        if self.errors <= self.limit:
            print("check_trace: line %d: %s" % (line_number, text))

    def later_reports(self, line_number, acknowledge_edge):
        """Indices of the reports listed after a line that were transferred by the acknowledge."""
        start = bisect.bisect_right(self.reports, (line_number, float("inf")))
        return [index for _, cycle, index in self.reports[start:] if cycle <= acknowledge_edge]

    def run(self, lines):
        # list the reports first, so that a command can see those that follow its lookup slot
        for line_number, line in enumerate(lines, 1):
            match = TRACE.match(line.rstrip("\n"))
            if match and match.group(2) == "R":
                try:
                    word = int(match.group(3).split()[0], 16)
                except (ValueError, IndexError):
                    continue
                self.reports.append((line_number, int(match.group(1)), (word >> 48) & 0xFFF))

        for line_number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            match = TRACE.match(line)
            if not match:
                if not OTHER.match(line):
                    self.error(line_number, "unparsed line: %r" % line)
                continue
            cycle = int(match.group(1))
            kind = match.group(2)
            fields = match.group(3).split()
            if kind not in FIELDS:
                self.error(line_number, "unknown record %s: %r" % (kind, line))
                continue
            sizes = FIELDS[kind] if isinstance(FIELDS[kind], tuple) else (FIELDS[kind],)
            if len(fields) not in sizes:
                wanted = " or ".join(str(size) for size in sizes)
                self.error(line_number, "record %s needs %s fields: %r" % (kind, wanted, line))
                continue
            if self.ended:
                self.error(line_number, "record after the end of the trace")
            if kind != "A" and self.model is None:
                self.error(line_number, "record before the header")
                continue
            self.counts[kind] += 1
            try:
                self.record(line_number, cycle, kind, fields)
            except ModelError as problem:
                self.error(line_number, str(problem))
            except ValueError as problem:
                self.error(line_number, "bad field in %r: %s" % (line, problem))
            if kind == "D" and self.counts["D"] % 20000 == 0:
                print("check_trace: %d descriptors replayed" % self.counts["D"])
        if not self.ended:
            self.error(len(lines), "trace has no end record (run did not finish)")

    def record(self, line_number, cycle, kind, fields):
        model = self.model
        if kind == "A":
            self.model = Enforcer(int(fields[0]))
        elif kind == "D":
            sequence = int(fields[0])
            key = int(fields[1], 16)
            length = int(fields[2])
            tag = int(fields[3], 16)
            stamp = int(fields[4], 16)
            self.descriptors[sequence] = (cycle, model.descriptor(key, length, tag, stamp))
        elif kind == "V":
            sequence = int(fields[0])
            word = int(fields[1], 16)
            if sequence not in self.descriptors:
                raise ModelError("verdict for unknown descriptor %d" % sequence)
            accepted, expected = self.descriptors.pop(sequence)
            if cycle - accepted != LATENCY:
                raise ModelError("descriptor %d latency %d" % (sequence, cycle - accepted))
            if word != expected:
                raise ModelError(
                    "descriptor %d verdict %08x, expected %08x" % (sequence, word, expected)
                )
        elif kind == "L":
            if self.descriptors.pop(int(fields[0]), None) is None:
                raise ModelError("lost verdict of unknown descriptor %s" % fields[0])
        elif kind == "C":
            number = int(fields[0])
            op = int(fields[1])
            cmd = int(fields[2], 16)
            data = int(fields[3], 16)
            status = int(fields[4], 16)
            result = int(fields[5], 16)
            request_edge = None
            later = ()
            if len(fields) == 8:
                request_edge = int(fields[6])
                later = self.later_reports(line_number, int(fields[7]))
            # a command whose status the model refuses is reported once, and its slots are not checked
            entry = {"op": op, "cmd": cmd, "data": data, "result": result, "slots": 0, "done": True, "plan": None}
            self.commands[number] = entry
            entry["plan"] = model.plan(op, cmd, data, status, request_edge, later)
            entry["done"] = entry["plan"].effect_slot == 0
        elif kind == "S":
            number = int(fields[0])
            slot = int(fields[1])
            stamp = int(fields[2], 16)
            entry = self.commands.get(number)
            if entry is None:
                raise ModelError("slot of unknown command %d" % number)
            entry["slots"] += 1
            if slot != entry["slots"]:
                raise ModelError("command %d slot %d out of order" % (number, slot))
            plan = entry["plan"]
            if plan is not None and slot == plan.effect_slot:
                entry["done"] = True
                expected = model.apply(plan, entry["cmd"], entry["data"], stamp)
                if expected is not None and expected != entry["result"]:
                    raise ModelError(
                        "command %d result %016x, expected %016x" % (number, entry["result"], expected)
                    )
        elif kind == "E":
            number = int(fields[0])
            slots = int(fields[1])
            entry = self.commands.pop(number, None)
            if entry is None:
                raise ModelError("end of unknown command %d" % number)
            plan = entry["plan"]
            if slots != entry["slots"]:
                raise ModelError("command %d counted %d slots, listed %d" % (number, slots, entry["slots"]))
            if plan is None:
                return
            if plan.exact and slots != plan.max_slots:
                raise ModelError("command %d took %d slots, expected %d" % (number, slots, plan.max_slots))
            if not plan.exact and slots > plan.max_slots:
                raise ModelError("command %d took %d slots, at most %d" % (number, slots, plan.max_slots))
            if not entry["done"]:
                raise ModelError("command %d ended before its effect" % number)
        elif kind == "K":
            model.tick()
        elif kind == "H":
            model.half(int(fields[0]))
        elif kind == "R":
            model.report(int(fields[0], 16), cycle)
        elif kind == "X":
            self.descriptors.clear()
            self.commands.clear()
            model.reset()
        elif kind == "Z":
            self.ended = True
            for crossing in model.crossings:
                raise ModelError(
                    "crossing of index %03x (reason %d, %d bytes) never reported"
                    % (crossing.index, crossing.reason, crossing.byte_count)
                )
            if self.descriptors:
                raise ModelError("%d descriptors without a verdict" % len(self.descriptors))
            if self.commands:
                raise ModelError("%d commands without an end" % len(self.commands))


def main():
    parser = argparse.ArgumentParser(description="Replay a testbench trace through the reference model.")
    parser.add_argument("trace", help="stdout of a run with +trace")
    parser.add_argument("--limit", type=int, default=20, help="mismatches printed in full")
    arguments = parser.parse_args()

    text = Path(arguments.trace).read_text().splitlines()
    print("check_trace: replaying %s (%d lines)" % (arguments.trace, len(text)))
    replay = Replay(arguments.limit)
    replay.run(text)
    counts = replay.counts
    print(
        "check_trace: %d descriptors, %d verdicts, %d commands, %d reports, %d ticks, %d half events, %d resets"
        % (counts["D"], counts["V"], counts["C"], counts["R"], counts["K"], counts["H"], counts["X"])
    )
    if counts["D"] == 0:
        replay.error(len(text), "trace holds no descriptor")
    if replay.errors:
        print("check_trace: FAIL, %d mismatches" % replay.errors)
        return 1
    print("check_trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
