# Enforcer reference model

from dataclasses import dataclass, field

SLICES = 8
ROWS = 256
STAMP_MODULUS = 1 << 18
HALF_BIT = 17
TOKENS_PER_BYTE = 16
TOKENS_PER_BURST_UNIT = 1024
BYTE_MASK = (1 << 40) - 1
PACKET_MASK = (1 << 24) - 1
AGG_NONE = 63

PASS = 0
MARK = 1
DROP = 2

OK = 0
FULL = 1
ABSENT = 2
BUSY = 3
POLICY = 4
TAKEN = 5
ILLEGAL = 6

OP_INSTALL = 1
OP_REMOVE = 2
OP_READ = 3
OP_MOVE = 4
OP_AGG_WRITE = 5
OP_AGG_READ = 6

REASON_CROSSED = 1
REASON_DEFERRED = 2
REASON_INSTALLED = 3

STATUS_NAMES = ["OK", "FULL", "ABSENT", "BUSY", "POLICY", "TAKEN", "ILLEGAL"]

# How a row stands for a command's lookup
ROW_FREE = 0
ROW_EITHER = 1
ROW_NAMED = 2


class ModelError(Exception):
    pass


def rotl(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF


def key_hash(key):
    """Return (slice, row0, row1) of a 32-bit session key."""
    h1 = key ^ rotl(key, 7) ^ rotl(key, 19)
    h2 = key ^ rotl(key, 3) ^ rotl(key, 13) ^ rotl(key, 24)
    slice_number = (h1 & 7) ^ (h1 >> 29)
    row0 = ((h1 >> 3) & 0xFF) ^ ((h1 >> 21) & 0xFF)
    row1 = (h2 & 0xFF) ^ ((h2 >> 16) & 0xFF)
    return slice_number, row0, row1


def session_index(slice_number, way, row):
    return (slice_number << 9) | (way << 8) | row


def candidate_indices(key):
    slice_number, row0, row1 = key_hash(key)
    return [session_index(slice_number, 0, row0), session_index(slice_number, 1, row1)]


@dataclass
class Policy:
    key: int = 0
    gate: int = 1
    agg: int = AGG_NONE
    cir: int = 0
    pir: int = 0
    cbs: int = 0
    pbs: int = 0
    th: int = 0
    valid: int = 1

    @classmethod
    def from_word(cls, word):
        return cls(
            valid=(word >> 127) & 1,
            key=(word >> 95) & 0xFFFFFFFF,
            gate=(word >> 94) & 1,
            agg=(word >> 88) & 0x3F,
            cir=(word >> 66) & 0x3FFFFF,
            pir=(word >> 44) & 0x3FFFFF,
            cbs=(word >> 31) & 0x1FFF,
            pbs=(word >> 18) & 0x1FFF,
            th=word & 0x3FFFF,
        )

    def word(self):
        return (
            (self.valid << 127)
            | (self.key << 95)
            | (self.gate << 94)
            | (self.agg << 88)
            | (self.cir << 66)
            | (self.pir << 44)
            | (self.cbs << 31)
            | (self.pbs << 18)
            | self.th
        )

    def rejected(self):
        return self.cbs > 128 * self.cir or self.pbs > 128 * self.pir or self.cir > self.pir


@dataclass
class Row:
    """State of one session index; None marks a value that nothing has defined since reset."""

    policy: Policy = None
    tc: int = None
    tp: int = None
    stamp: int = None
    byte_count: int = None
    packet_count: int = None
    idle: list = field(default_factory=lambda: [0, 0])


@dataclass
class Meter:
    rate: int = 0
    burst: int = 0
    tokens: int = 0
    dropped_packets: int = 0
    dropped_bytes: int = 0


@dataclass
class Crossing:
    """A report that the block owes: queued (reason 1 or 3 with its count) or owed (reason 2)."""

    sequence: int
    slice_number: int
    index: int
    reason: int
    byte_count: int
    indices: set
    key: int = None
    transfer_edge: int = None


@dataclass
class Plan:
    """What a command does, once its status is known."""

    op: int
    status: int
    effect_slot: int
    max_slots: int
    exact: bool
    action: str
    index: int = 0
    target: int = 0
    source: int = 0


def status_text(word):
    code = word & 0xF
    name = STATUS_NAMES[code] if code < len(STATUS_NAMES) else "?%d" % code
    return "%s updated=%d index=%03x" % (name, (word >> 4) & 1, (word >> 16) & 0xFFF)


class Enforcer:
    def __init__(self, num_agg=32):
        self.num_agg = num_agg
        self.reset()

    # core reset
    def reset(self):
        self.rows = [Row() for _ in range(SLICES * 2 * ROWS)]
        self.meters = [Meter() for _ in range(self.num_agg)]
        self.crossings = []
        self.retired = []
        self.crossing_sequence = 0
        self.last_direct = [-1] * SLICES

    # time base events
    def tick(self):
        for meter in self.meters:
            meter.tokens = min(meter.tokens + meter.rate, meter.burst)

    def half(self, half):
        for row in self.rows:
            row.idle[half] = 0

    # lookup
    def find(self, key):
        for index in candidate_indices(key):
            policy = self.rows[index].policy
            if policy is not None and policy.valid and policy.key == key:
                return index
        return None

    def refill(self, row, policy, stamp):
        """Return the tokens a packet stamped `stamp` sees before its debit."""
        full_c = policy.cbs * TOKENS_PER_BURST_UNIT
        full_p = policy.pbs * TOKENS_PER_BURST_UNIT
        if not row.idle[0] and not row.idle[1]:
            return full_c, full_p
        if row.tc is None:
            raise ModelError("bucket read before any write")
        elapsed = (stamp - row.stamp) % STAMP_MODULUS
        tc = min(row.tc + policy.cir * elapsed, full_c)
        tp = min(row.tp + policy.pir * elapsed, full_p)
        return tc, tp

    def write_back(self, row, tc, tp, stamp):
        row.tc = tc
        row.tp = tp
        row.stamp = stamp
        row.idle[stamp >> HALF_BIT] = 1

    def raise_report(self, index, reason, byte_count):
        policy = self.rows[index].policy
        key = policy.key if policy is not None else None
        self.crossings.append(
            Crossing(self.crossing_sequence, index >> 9, index, reason, byte_count, {index}, key)
        )
        self.crossing_sequence += 1

    # per-packet processing
    def descriptor(self, key, length, tag, stamp):
        """Process one accepted descriptor and return its 32-bit verdict."""
        index = self.find(key)
        if index is None:
            return (DROP << 30) | (1 << 29) | tag
        row = self.rows[index]
        policy = row.policy
        tc, tp = self.refill(row, policy, stamp)
        need = length * TOKENS_PER_BYTE
        if not policy.gate:
            code = DROP
        elif tp < need:
            code = DROP
        elif tc < need:
            code = MARK
            tp -= need
        else:
            code = PASS
            tp -= need
            tc -= need
        self.write_back(row, tc, tp, stamp)

        aggregate_drop = 0
        if code != DROP:
            if row.byte_count is None:
                raise ModelError("counters read before any write")
            old = row.byte_count
            new = (old + length) & BYTE_MASK
            row.byte_count = new
            row.packet_count = (row.packet_count + 1) & PACKET_MASK
            if policy.th != 0 and (old >> 16) < policy.th <= (new >> 16):
                self.raise_report(index, REASON_CROSSED, new)
            if policy.agg < self.num_agg:
                meter = self.meters[policy.agg]
                if meter.tokens >= length:
                    meter.tokens -= length
                else:
                    code = DROP
                    aggregate_drop = 1
                    meter.dropped_packets = (meter.dropped_packets + 1) & 0xFFFFFFFF
                    meter.dropped_bytes = (meter.dropped_bytes + length) & BYTE_MASK
        return (code << 30) | (aggregate_drop << 28) | (index << 16) | tag

    # reports
    def retire(self, crossing, edge):
        crossing.transfer_edge = edge
        self.crossings.remove(crossing)
        self.retired.append(crossing)
        return crossing

    def report(self, word, edge=None):
        """Match one report leaving the block against what is owed and return its crossing; raise on a mismatch."""
        reason = (word >> 62) & 3
        index = (word >> 48) & 0xFFF
        byte_count = word & BYTE_MASK
        if (word >> 60) & 3 or (word >> 40) & 0xFF:
            raise ModelError("report %016x has nonzero reserved bits" % word)
        slice_number = index >> 9
        if reason in (REASON_CROSSED, REASON_INSTALLED):
            for crossing in self.crossings:
                if crossing.reason == reason and crossing.index == index and crossing.byte_count == byte_count:
                    if crossing.sequence < self.last_direct[slice_number]:
                        raise ModelError("report %016x left its slice out of order" % word)
                    self.last_direct[slice_number] = crossing.sequence
                    return self.retire(crossing, edge)
        elif reason == REASON_DEFERRED:
            if byte_count != 0:
                raise ModelError("deferred report %016x carries a byte count" % word)
            for crossing in self.crossings:
                if index in crossing.indices:
                    return self.retire(crossing, edge)
        raise ModelError("report %016x matches no crossing" % word)

    def row_naming(self, index, request_edge=None, later=()):
        """How the reports still in the block name a row for a command's lookup.

        A report with one possible index that has not been transferred by the
        acknowledge blocks its row. `later` lists the indices of the reports
        transferred between the lookup slot and the acknowledge, each of which
        may be one of them. A report whose index a MOVE left in doubt, or one
        transferred after cfg_req rose (request_edge), may block the row or not.
        """
        definite = sum(1 for c in self.crossings if c.indices == {index})
        doubtful = sum(1 for c in self.crossings if index in c.indices and len(c.indices) > 1)
        if request_edge is not None:
            doubtful += sum(
                1 for c in self.retired if c.transfer_edge is not None and c.transfer_edge >= request_edge
                and index in c.indices
            )
        if definite > sum(1 for named in later if named == index):
            return ROW_NAMED
        if definite + doubtful:
            return ROW_EITHER
        return ROW_FREE

    # table commands
    def plan(self, op, cmd, data, status_word, request_edge=None, later=()):
        """Check a command's status against the table and return what it does.

        request_edge is the core edge at which cfg_req rose for the command, and
        later the indices of the reports transferred after its lookup slot and
        no later than its acknowledge. Without request_edge every report that
        has left counts as transferred before the command.
        """
        status = status_word & 0xF
        updated = (status_word >> 4) & 1
        index = (status_word >> 16) & 0xFFF

        # drop reports that no later command can count
        self.retired = [
            c for c in self.retired
            if request_edge is not None and c.transfer_edge is not None and c.transfer_edge >= request_edge
        ]

        def fail(expected):
            raise ModelError(
                "command %d status %s, expected %s" % (op, status_text(status_word), expected)
            )

        def require(allowed_status, action, effect_slot, max_slots, exact, target=0, check_index=None,
                    check_updated=0):
            if status != allowed_status:
                fail(STATUS_NAMES[allowed_status])
            if check_index is not None and index != check_index:
                fail("index %03x" % check_index)
            if check_updated is not None and updated != check_updated:
                fail("updated=%d" % check_updated)
            return Plan(op, status, effect_slot, max_slots, exact, action, index, target)

        if op == OP_INSTALL:
            policy = Policy.from_word(data)
            policy.valid = 1
            if policy.rejected():
                return require(POLICY, "none", 0, 0, True)
            found = self.find(policy.key)
            if found is not None:
                return require(OK, "update", 2, 2, True, found, found, 1)
            outcomes = set()
            candidates = candidate_indices(policy.key)
            taken = [self.rows[c].policy is not None and self.rows[c].policy.valid for c in candidates]
            naming = [
                ROW_FREE if taken[way] else self.row_naming(candidates[way], request_edge, later) for way in range(2)
            ]

            # try every naming that the window leaves open
            for named_mask in range(4):
                named = [(named_mask >> way) & 1 for way in range(2)]
                if any(named[way] and naming[way] == ROW_FREE for way in range(2)):
                    continue
                if any(not named[way] and naming[way] == ROW_NAMED for way in range(2)):
                    continue
                free = [way for way in range(2) if not taken[way] and not named[way]]
                if free:
                    outcomes.add((OK, candidates[free[0]]))
                elif any(named):
                    outcomes.add((BUSY, candidates[0] if named[0] else candidates[1]))
                else:
                    outcomes.add((FULL, None))
            if status == OK and (OK, index) in outcomes:
                return require(OK, "init", 2, 2, True, index, index, 0)
            if status == BUSY and (BUSY, index) in outcomes:
                return require(BUSY, "none", 0, 1, True, 0, index)
            if status == FULL and (FULL, None) in outcomes:
                return require(FULL, "none", 0, 1, True)
            fail(" or ".join(sorted("%s %03x" % (STATUS_NAMES[s], i or 0) for s, i in outcomes)))

        if op == OP_REMOVE:
            key = (data >> 95) & 0xFFFFFFFF
            found = self.find(key)
            if found is None:
                return require(ABSENT, "none", 0, 1, True)
            return require(OK, "remove", 2, 2, True, found, found)

        if op == OP_READ:
            return require(OK, "read", 1, 1, True, (cmd >> 4) & 0xFFF)

        if op == OP_MOVE:
            key = (data >> 95) & 0xFFFFFFFF
            way = (cmd >> 3) & 1
            found = self.find(key)
            if found is None:
                return require(ABSENT, "none", 0, 1, True)
            if (found >> 8) & 1 == way:
                return require(OK, "none", 0, 1, True)
            destination = candidate_indices(key)[way]
            row = self.rows[destination]
            if row.policy is not None and row.policy.valid:
                return require(TAKEN, "none", 0, 1, True)
            naming = self.row_naming(destination, request_edge, later)
            if naming == ROW_NAMED or (naming == ROW_EITHER and status == BUSY):
                return require(BUSY, "none", 0, 1, True, 0, destination)
            plan = require(OK, "move", 4, 4, True, destination, destination)
            plan.source = found
            return plan

        if op in (OP_AGG_WRITE, OP_AGG_READ):
            if (cmd >> 18) & 0x3F >= self.num_agg:
                if status == ILLEGAL:
                    return require(ILLEGAL, "none", 0, 0, True)
                return require(OK, "none", 0, 1, True)
            return require(OK, "agg_write" if op == OP_AGG_WRITE else "agg_read", 1, 1, True)
        return require(ILLEGAL, "none", 0, 0, True)

    def apply(self, plan, cmd, data, stamp):
        """Carry out a planned command at its slot; return the expected 64-bit result or None."""
        action = plan.action
        if action == "update":
            row = self.rows[plan.target]
            new = Policy.from_word(data)
            new.valid = 1
            old_th = row.policy.th
            tc, tp = self.refill(row, new, stamp)
            self.write_back(row, tc, tp, stamp)
            row.policy = new
            if new.th != old_th and new.th != 0 and (row.byte_count >> 16) >= new.th:
                self.raise_report(plan.target, REASON_INSTALLED, row.byte_count)
            return None

        if action == "init":
            row = self.rows[plan.target]
            new = Policy.from_word(data)
            new.valid = 1
            row.policy = new
            row.tc = new.cbs * TOKENS_PER_BURST_UNIT
            row.tp = new.pbs * TOKENS_PER_BURST_UNIT
            row.stamp = stamp
            row.byte_count = 0
            row.packet_count = 0
            half = stamp >> HALF_BIT
            row.idle[half] = 1
            row.idle[1 - half] = 0
            return None

        if action == "remove":
            row = self.rows[plan.target]
            row.policy = None
            self.write_back(row, 0, 0, stamp)
            return None

        if action == "read":
            row = self.rows[plan.target]
            select = (cmd >> 16) & 3
            valid = row.policy is not None and row.policy.valid
            if valid:
                tc, tp = self.refill(row, row.policy, stamp)
                self.write_back(row, tc, tp, stamp)
            else:
                row.tc = row.tp = row.stamp = None
            word = row.policy.word() if valid else 0
            if select == 0:
                return word & ((1 << 64) - 1)
            if select == 1:
                return word >> 64
            if select == 2:
                if not valid:
                    return None
                return (row.tc << 41) | (row.tp << 18) | row.stamp
            if row.byte_count is None:
                return None
            return (row.byte_count << 24) | row.packet_count

        if action == "move":
            source = self.rows[plan.source]
            destination = self.rows[plan.target]
            tc, tp = self.refill(source, source.policy, stamp)
            destination.policy = source.policy
            destination.tc = tc
            destination.tp = tp
            destination.stamp = stamp
            destination.byte_count = source.byte_count
            destination.packet_count = source.packet_count
            half = stamp >> HALF_BIT
            destination.idle[half] = 1
            destination.idle[1 - half] = 0
            source.policy = None
            source.tc = source.tp = source.stamp = None
            source.byte_count = source.packet_count = None
            for crossing in self.crossings:
                if plan.source in crossing.indices:
                    crossing.indices.add(plan.target)
            return None

        if action == "agg_write":
            number = (cmd >> 18) & 0x3F
            select = (cmd >> 24) & 3
            value = data & 0xFFFFFFFF
            if number >= self.num_agg:
                return None
            meter = self.meters[number]
            if select == 0:
                meter.rate = value & 0xFFFFF
            elif select == 1:
                meter.burst = value & 0xFFFFFF
            elif select == 2:
                meter.tokens = value & 0xFFFFFF
            else:
                meter.dropped_packets = 0
                meter.dropped_bytes = 0
            return None

        if action == "agg_read":
            number = (cmd >> 18) & 0x3F
            select = (cmd >> 24) & 3
            if number >= self.num_agg:
                return None
            meter = self.meters[number]
            if select == 0:
                return (meter.burst << 32) | meter.rate
            if select == 1:
                return meter.tokens
            if select == 2:
                return meter.dropped_packets
            return meter.dropped_bytes
        return None
