# Reference model arithmetic tests

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import qer_model as m  # noqa: E402


def status_word(code, index=0, updated=0):
    return code | (updated << 4) | (index << 16)


def command(model, op, cmd, data, status, stamp, request_edge=None, later=()):
    plan = model.plan(op, cmd, data, status, request_edge, later)
    if plan.effect_slot:
        return model.apply(plan, cmd, data, stamp)
    return None


def install(model, policy, stamp, way=None):
    found = model.find(policy.key)
    if found is not None:
        status = status_word(m.OK, found, 1)
    else:
        candidates = m.candidate_indices(policy.key)
        free = [c for c in candidates if model.rows[c].policy is None]
        target = candidates[way] if way is not None else free[0]
        status = status_word(m.OK, target)
    command(model, m.OP_INSTALL, m.OP_INSTALL, policy.word(), status, stamp)
    return model.find(policy.key)


def read(model, index, select, stamp):
    cmd = m.OP_READ | (index << 4) | (select << 16)
    return command(model, m.OP_READ, cmd, 0, status_word(m.OK, index), stamp)


def bucket(model, index, stamp):
    word = read(model, index, 2, stamp)
    return word >> 41, (word >> 18) & ((1 << 23) - 1), word & ((1 << 18) - 1)


def keys_where(predicate, start=1):
    key = start
    while True:
        if predicate(key):
            yield key
        key += 1


def decode(verdict):
    return {
        "code": verdict >> 30,
        "nosession": (verdict >> 29) & 1,
        "aggdrop": (verdict >> 28) & 1,
        "index": (verdict >> 16) & 0xFFF,
        "tag": verdict & 0xFFFF,
    }


# hash
def bits(value, count):
    return [(value >> i) & 1 for i in range(count)]


def test_hash_against_bitwise_form():
    for key in (0, 1, 0x80000000, 0xDEADBEEF, 0x12345678, 0xFFFFFFFF):
        k = bits(key, 32)
        h1 = [k[i] ^ k[(i - 7) % 32] ^ k[(i - 19) % 32] for i in range(32)]
        h2 = [k[i] ^ k[(i - 3) % 32] ^ k[(i - 13) % 32] ^ k[(i - 24) % 32] for i in range(32)]
        slice_number = sum((h1[i] ^ h1[29 + i]) << i for i in range(3))
        row0 = sum((h1[3 + i] ^ h1[21 + i]) << i for i in range(8))
        row1 = sum((h2[i] ^ h2[16 + i]) << i for i in range(8))
        assert m.key_hash(key) == (slice_number, row0, row1)


def test_policy_word_round_trip():
    policy = m.Policy(key=0xCAFEF00D, gate=0, agg=17, cir=0x3FFFFF, pir=0x3FFFFF, cbs=0x1FFF, pbs=1, th=0x3FFFF)
    assert m.Policy.from_word(policy.word()) == policy
    assert policy.word() >> 127 == 1


# refill
def test_refill_exact():
    model = m.Enforcer()
    policy = m.Policy(key=0x1001, cir=5, pir=7, cbs=100, pbs=100)
    index = install(model, policy, 10)
    assert decode(model.descriptor(0x1001, 6400, 1, 10))["code"] == m.PASS
    assert bucket(model, index, 10) == (0, 0, 10)
    assert bucket(model, index, 1010) == (5000, 7000, 1010)


def test_refill_reaches_cap_exactly():
    model = m.Enforcer()
    policy = m.Policy(key=0x1002, cir=1024, pir=2048, cbs=10, pbs=20)
    index = install(model, policy, 0)
    model.descriptor(0x1002, 640, 1, 0)
    assert bucket(model, index, 0) == (0, 20 * 1024 - 10240, 0)
    assert bucket(model, index, 9) == (9 * 1024, 20480, 9)
    assert bucket(model, index, 10) == (10240, 20480, 10)
    assert bucket(model, index, 5000) == (10240, 20480, 5000)


def test_refill_products_at_largest_rate():
    model = m.Enforcer()
    rate = (1 << 22) - 1
    policy = m.Policy(key=0x1003, cir=rate, pir=rate, cbs=8191, pbs=8191)
    index = install(model, policy, 100)
    codes = [decode(model.descriptor(0x1003, 65535, tag, 100))["code"] for tag in range(8)]
    assert codes == [m.PASS] * 7 + [m.DROP]
    tc, tp, _ = bucket(model, index, 100)
    assert tc == 8191 * 1024 - 7 * 65535 * 16
    assert tp == tc
    assert bucket(model, index, 101)[:2] == (tc + rate, tc + rate)
    assert bucket(model, index, 102)[:2] == (8191 * 1024, 8191 * 1024)


# colour
def test_colour_boundaries():
    model = m.Enforcer()
    policy = m.Policy(key=0x2001, cir=1, pir=1, cbs=1, pbs=2)
    index = install(model, policy, 0)
    assert decode(model.descriptor(0x2001, 64, 1, 0))["code"] == m.PASS
    assert bucket(model, index, 0)[:2] == (0, 1024)
    assert decode(model.descriptor(0x2001, 64, 2, 0))["code"] == m.MARK
    assert decode(model.descriptor(0x2001, 1, 3, 0))["code"] == m.DROP
    assert decode(model.descriptor(0x2001, 0, 4, 0))["code"] == m.PASS
    counters = read(model, index, 3, 0)
    assert counters == (128 << 24) | 3


def test_gate_closed_drops_without_debit_or_count():
    model = m.Enforcer()
    policy = m.Policy(key=0x2002, gate=0, cir=16, pir=16, cbs=2, pbs=2)
    index = install(model, policy, 0)
    verdict = decode(model.descriptor(0x2002, 10, 0x55, 0))
    assert verdict == {"code": m.DROP, "nosession": 0, "aggdrop": 0, "index": index, "tag": 0x55}
    assert bucket(model, index, 0)[:2] == (2048, 2048)
    assert read(model, index, 3, 0) == 0


def test_unknown_key():
    model = m.Enforcer()
    verdict = decode(model.descriptor(0x9999, 100, 7, 0))
    assert verdict == {"code": m.DROP, "nosession": 1, "aggdrop": 0, "index": 0, "tag": 7}


# threshold crossing
def test_crossing_exactly_once():
    model = m.Enforcer()
    policy = m.Policy(key=0x3001, cir=1 << 20, pir=1 << 20, cbs=8191, pbs=8191, th=1)
    index = install(model, policy, 0)
    model.descriptor(0x3001, 65535, 0, 0)
    assert model.crossings == []
    model.descriptor(0x3001, 1, 1, 0)
    assert [(c.index, c.reason, c.byte_count) for c in model.crossings] == [(index, 1, 65536)]
    model.descriptor(0x3001, 1000, 2, 0)
    assert len(model.crossings) == 1
    model.report((1 << 62) | (index << 48) | 65536)
    assert model.crossings == []


def test_no_threshold_no_report():
    model = m.Enforcer()
    install(model, m.Policy(key=0x3002, cir=1 << 20, pir=1 << 20, cbs=8191, pbs=8191, th=0), 0)
    for tag in range(4):
        model.descriptor(0x3002, 65535, tag, 0)
    assert model.crossings == []


def test_threshold_lowered_by_install():
    model = m.Enforcer()
    policy = m.Policy(key=0x3003, cir=1 << 20, pir=1 << 20, cbs=8191, pbs=8191, th=100)
    index = install(model, policy, 0)
    for tag in range(4):
        model.descriptor(0x3003, 50000, tag, 0)
    policy.th = 3
    install(model, policy, 1)
    assert [(c.reason, c.byte_count) for c in model.crossings] == [(3, 200000)]
    install(model, policy, 2)
    assert len(model.crossings) == 1
    model.report((3 << 62) | (index << 48) | 200000)
    policy.th = 10
    install(model, policy, 3)
    assert model.crossings == []


def test_update_keeps_counts_and_clips_tokens():
    model = m.Enforcer()
    policy = m.Policy(key=0x3004, cir=100, pir=200, cbs=50, pbs=80)
    index = install(model, policy, 0)
    model.descriptor(0x3004, 1000, 0, 0)
    policy.cbs = 10
    policy.pbs = 20
    install(model, policy, 0)
    assert bucket(model, index, 0)[:2] == (10240, 20480)
    assert read(model, index, 3, 0) == (1000 << 24) | 1


def test_report_order_within_slice():
    model = m.Enforcer()
    keys = keys_where(lambda k: m.key_hash(k)[0] == 2)
    indices = []
    for _ in range(2):
        policy = m.Policy(key=next(keys), cir=1 << 20, pir=1 << 20, cbs=8191, pbs=8191, th=1)
        indices.append(install(model, policy, 0))
        model.descriptor(policy.key, 65535, 0, 0)
        model.descriptor(policy.key, 65535, 1, 0)
    with pytest.raises(m.ModelError):
        model.report((1 << 62) | (indices[1] << 48) | 131070)
        model.report((1 << 62) | (indices[0] << 48) | 131070)
    model.report((2 << 62) | (indices[0] << 48))
    assert model.crossings == []


# idle flags
def test_refill_exact_across_half():
    model = m.Enforcer()
    policy = m.Policy(key=0x4001, cir=1, pir=1, cbs=128, pbs=128)
    start = (1 << 17) - 10
    index = install(model, policy, start)
    model.descriptor(0x4001, 8192, 0, start)
    assert bucket(model, index, start)[:2] == (0, 0)
    model.half(1)
    assert bucket(model, index, (1 << 17) + 20)[:2] == (30, 30)


def test_refill_exact_across_full_wrap():
    model = m.Enforcer()
    policy = m.Policy(key=0x4002, cir=3, pir=3, cbs=128, pbs=128)
    start = (1 << 18) - 3
    index = install(model, policy, start)
    model.descriptor(0x4002, 8192, 0, start)
    model.half(0)
    assert bucket(model, index, 4)[:2] == (21, 21)


def test_longest_refill_in_one_half():
    model = m.Enforcer()
    policy = m.Policy(key=0x4003, cir=1, pir=1, cbs=128, pbs=128)
    start = (1 << 17) + 20
    index = install(model, policy, start)
    model.descriptor(0x4003, 8192, 0, start)
    model.half(0)
    elapsed = (5 - start) % (1 << 18)
    assert elapsed == 131057
    assert bucket(model, index, 5)[:2] == (elapsed, elapsed)


def test_full_after_both_flags_clear():
    model = m.Enforcer()
    policy = m.Policy(key=0x4004, cir=1, pir=1, cbs=128, pbs=128)
    index = install(model, policy, 100)
    model.descriptor(0x4004, 8192, 0, 100)
    model.half(1)
    model.half(0)
    assert model.rows[index].idle == [0, 0]
    assert bucket(model, index, 110)[:2] == (131072, 131072)


def test_write_back_sets_flag_of_own_stamp():
    model = m.Enforcer()
    policy = m.Policy(key=0x4005, cir=1, pir=1, cbs=128, pbs=128)
    index = install(model, policy, (1 << 17) - 1)
    assert model.rows[index].idle == [1, 0]
    model.half(1)
    model.descriptor(0x4005, 10, 0, (1 << 17) + 1)
    assert model.rows[index].idle == [1, 1]
    model.half(0)
    assert model.rows[index].idle == [0, 1]


# table commands
def test_policy_rejects():
    model = m.Enforcer()
    good = m.Policy(key=0x5001, cir=10, pir=10, cbs=1280, pbs=1280)
    for change in ({"cbs": 1281}, {"pbs": 1281}, {"cir": 11}):
        bad = m.Policy(**{**good.__dict__, **change})
        command(model, m.OP_INSTALL, m.OP_INSTALL, bad.word(), status_word(m.POLICY), 0)
        assert model.find(0x5001) is None
    with pytest.raises(m.ModelError):
        model.plan(m.OP_INSTALL, m.OP_INSTALL, good.word(), status_word(m.POLICY))
    assert install(model, good, 0) is not None


def test_install_full_and_busy():
    model = m.Enforcer()
    target = 0x6001
    slice_number, row0, row1 = m.key_hash(target)
    way0 = next(keys_where(lambda k: k != target and m.key_hash(k)[:2] == (slice_number, row0)))
    way1 = next(keys_where(lambda k: k != target and m.key_hash(k)[0] == slice_number and m.key_hash(k)[2] == row1))
    install(model, m.Policy(key=way0, cir=1, pir=1, th=1), 0)
    other = m.key_hash(way1)
    blocker = next(keys_where(lambda k: k not in (target, way0, way1) and m.key_hash(k)[:2] == other[:2]))
    install(model, m.Policy(key=blocker, cir=1, pir=1), 0)
    install(model, m.Policy(key=way1, cir=1, pir=1), 0, way=1)
    policy = m.Policy(key=target, cir=1, pir=1)
    with pytest.raises(m.ModelError):
        model.plan(m.OP_INSTALL, m.OP_INSTALL, policy.word(), status_word(m.OK, m.candidate_indices(target)[0]))
    command(model, m.OP_INSTALL, m.OP_INSTALL, policy.word(), status_word(m.FULL), 0)

    row = m.candidate_indices(target)[0]
    model.raise_report(row, m.REASON_CROSSED, 70000)
    remove = m.Policy(key=way0).word()
    command(model, m.OP_REMOVE, m.OP_REMOVE, remove, status_word(m.OK, row), 1, 10)
    command(model, m.OP_INSTALL, m.OP_INSTALL, policy.word(), status_word(m.BUSY, row), 2, 20)
    with pytest.raises(m.ModelError):
        model.plan(m.OP_INSTALL, m.OP_INSTALL, policy.word(), status_word(m.OK, row), 30)
    with pytest.raises(m.ModelError):
        model.plan(m.OP_INSTALL, m.OP_INSTALL, policy.word(), status_word(m.BUSY, m.candidate_indices(target)[1]), 30)
    model.report((m.REASON_CROSSED << 62) | (row << 48) | 70000, 40)
    with pytest.raises(m.ModelError):
        model.plan(m.OP_INSTALL, m.OP_INSTALL, policy.word(), status_word(m.BUSY, row), 41)
    command(model, m.OP_INSTALL, m.OP_INSTALL, policy.word(), status_word(m.OK, row), 3, 41)
    assert model.find(target) == row


# rows named by reports inside the block
def named_row_setup():
    """A session with TH = 1 at its way-0 row, crossed and removed, and a key whose way-1 row is taken."""
    model = m.Enforcer()
    crosser = 0x9001
    slice_number, row0, row1 = m.key_hash(crosser)
    row = m.session_index(slice_number, 0, row0)
    install(model, m.Policy(key=crosser, cir=1 << 20, pir=1 << 20, cbs=8191, pbs=8191, th=1), 0, way=0)
    newcomer = next(keys_where(lambda k: k != crosser and m.key_hash(k)[:2] == (slice_number, row0), 0x10000))
    blocker_row = m.candidate_indices(newcomer)[1]
    blocker = next(keys_where(lambda k: m.key_hash(k)[0] == slice_number and m.key_hash(k)[2] == blocker_row & 0xFF
                              and m.candidate_indices(k)[0] != row, 0x20000))
    install(model, m.Policy(key=blocker, cir=1, pir=1), 0)
    cmd = m.OP_MOVE | (1 << 3)
    command(model, m.OP_MOVE, cmd, m.Policy(key=blocker).word(), status_word(m.OK, blocker_row), 0)
    model.descriptor(crosser, 65535, 0, 0)
    model.descriptor(crosser, 65535, 1, 0)
    return model, crosser, newcomer, row


def test_queued_report_blocks_its_row_until_transferred():
    model, crosser, newcomer, row = named_row_setup()
    word = m.Policy(key=newcomer, cir=1, pir=1).word()
    command(model, m.OP_REMOVE, m.OP_REMOVE, m.Policy(key=crosser).word(), status_word(m.OK, row), 1, 100)
    for status in (status_word(m.OK, row), status_word(m.FULL), status_word(m.BUSY)):
        with pytest.raises(m.ModelError):
            model.plan(m.OP_INSTALL, m.OP_INSTALL, word, status, 200)
    model.plan(m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.BUSY, row), 200)


def test_report_transferred_inside_the_window_counts_either_way():
    model, crosser, newcomer, row = named_row_setup()
    word = m.Policy(key=newcomer, cir=1, pir=1).word()
    report = (m.REASON_CROSSED << 62) | (row << 48) | 131070
    command(model, m.OP_REMOVE, m.OP_REMOVE, m.Policy(key=crosser).word(), status_word(m.OK, row), 1, 100)

    # transferred between the lookup slot and the acknowledge
    model.plan(m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.BUSY, row), 200, [row])
    model.plan(m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.OK, row), 200, [row])
    with pytest.raises(m.ModelError):
        model.plan(m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.OK, row), 200, [row + 1])

    # transferred after cfg_req rose, before the lookup slot
    model.report(report, 250)
    model.plan(m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.BUSY, row), 240)
    command(model, m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.OK, row), 2, 245)
    assert model.find(newcomer) == row


def test_report_transferred_before_the_request_frees_the_row():
    model, crosser, newcomer, row = named_row_setup()
    word = m.Policy(key=newcomer, cir=1, pir=1).word()
    command(model, m.OP_REMOVE, m.OP_REMOVE, m.Policy(key=crosser).word(), status_word(m.OK, row), 1, 100)
    assert model.report((m.REASON_CROSSED << 62) | (row << 48) | 131070, 150).key == crosser
    with pytest.raises(m.ModelError):
        model.plan(m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.BUSY, row), 151)
    command(model, m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.OK, row), 2, 151)


def test_row_left_by_a_move_may_still_be_named():
    model, crosser, newcomer, row = named_row_setup()
    word = m.Policy(key=newcomer, cir=1, pir=1).word()
    destination = m.candidate_indices(crosser)[1]
    cmd = m.OP_MOVE | (1 << 3)
    command(model, m.OP_MOVE, cmd, m.Policy(key=crosser).word(), status_word(m.OK, destination), 1, 100)

    # queued before the move it names the old row, owed it moved with the session
    model.plan(m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.BUSY, row), 200)
    model.plan(m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.OK, row), 200)


def test_busy_names_the_way0_row_when_both_refuse():
    model = m.Enforcer()
    target = 0xA001
    rows = m.candidate_indices(target)
    model.raise_report(rows[0], m.REASON_DEFERRED, 0)
    model.raise_report(rows[1], m.REASON_DEFERRED, 0)
    word = m.Policy(key=target, cir=1, pir=1).word()
    with pytest.raises(m.ModelError):
        model.plan(m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.BUSY, rows[1]), 10)
    model.plan(m.OP_INSTALL, m.OP_INSTALL, word, status_word(m.BUSY, rows[0]), 10)


def test_move_into_a_named_row_is_busy():
    model = m.Enforcer()
    key = 0xB001
    rows = m.candidate_indices(key)
    install(model, m.Policy(key=key, cir=1, pir=1), 0, way=0)
    model.raise_report(rows[1], m.REASON_DEFERRED, 0)
    word = m.Policy(key=key).word()
    cmd = m.OP_MOVE | (1 << 3)
    with pytest.raises(m.ModelError):
        model.plan(m.OP_MOVE, cmd, word, status_word(m.OK, rows[1]), 10)
    with pytest.raises(m.ModelError):
        model.plan(m.OP_MOVE, cmd, word, status_word(m.BUSY, rows[0]), 10)
    model.plan(m.OP_MOVE, cmd, word, status_word(m.BUSY, rows[1]), 10)


def test_move_carries_state():
    model = m.Enforcer()
    policy = m.Policy(key=0x7001, cir=1, pir=2, cbs=100, pbs=100, th=0)
    source = install(model, policy, 10, way=0)
    model.descriptor(0x7001, 1000, 0, 10)
    destination = m.candidate_indices(0x7001)[1]
    cmd = m.OP_MOVE | (1 << 3)
    command(model, m.OP_MOVE, cmd, policy.word(), status_word(m.OK, destination), 20)
    assert model.find(0x7001) == destination
    assert bucket(model, destination, 20) == (102400 - 16000 + 10, 102400 - 16000 + 20, 20)
    assert read(model, destination, 3, 20) == (1000 << 24) | 1
    assert decode(model.descriptor(0x7001, 1, 9, 20))["index"] == destination
    plan = model.plan(m.OP_MOVE, cmd, policy.word(), status_word(m.OK, destination))
    assert plan.action == "none"


def test_remove_then_absent():
    model = m.Enforcer()
    policy = m.Policy(key=0x7002, cir=1, pir=1)
    index = install(model, policy, 0)
    command(model, m.OP_REMOVE, m.OP_REMOVE, policy.word(), status_word(m.OK, index), 1)
    assert decode(model.descriptor(0x7002, 1, 0, 1))["nosession"] == 1
    command(model, m.OP_REMOVE, m.OP_REMOVE, policy.word(), status_word(m.ABSENT), 1)
    assert read(model, index, 1, 2) == 0


# aggregate meters
def test_aggregate_refill_and_burst():
    model = m.Enforcer()
    write = lambda number, select, value: command(
        model, m.OP_AGG_WRITE, m.OP_AGG_WRITE | (number << 18) | (select << 24), value, status_word(m.OK), 0
    )
    write(4, 0, 1000)
    write(4, 1, 5000)
    write(4, 2, 4500)
    model.tick()
    assert model.meters[4].tokens == 5000
    write(4, 1, 2000)
    assert model.meters[4].tokens == 5000
    model.tick()
    assert model.meters[4].tokens == 2000


def test_aggregate_drop_keeps_session_count():
    model = m.Enforcer()
    policy = m.Policy(key=0x8001, agg=3, cir=1 << 20, pir=1 << 20, cbs=8191, pbs=8191)
    index = install(model, policy, 0)
    model.meters[3].tokens = 150
    assert decode(model.descriptor(0x8001, 100, 0, 0))["code"] == m.PASS
    verdict = decode(model.descriptor(0x8001, 100, 1, 0))
    assert verdict["code"] == m.DROP and verdict["aggdrop"] == 1
    assert model.meters[3].tokens == 50
    assert (model.meters[3].dropped_packets, model.meters[3].dropped_bytes) == (1, 100)
    assert read(model, index, 3, 0) == (200 << 24) | 2


def test_aggregate_beyond_count_is_none():
    model = m.Enforcer(num_agg=24)
    policy = m.Policy(key=0x8002, agg=24, cir=1 << 20, pir=1 << 20, cbs=8191, pbs=8191)
    install(model, policy, 0)
    assert decode(model.descriptor(0x8002, 100, 0, 0))["code"] == m.PASS


# trace replay
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def replay(lines):
    import check_trace

    run = check_trace.Replay(limit=5)
    run.run(lines)
    return run.errors


def test_recorded_trace_replays():
    assert replay((CASES / "trace_idle.txt").read_text().splitlines()) == 0


def test_corrupted_trace_is_rejected():
    assert replay((CASES / "trace_idle_corrupted.txt").read_text().splitlines()) == 1


def test_unparsed_and_truncated_traces_are_rejected():
    lines = (CASES / "trace_idle.txt").read_text().splitlines()
    assert replay(lines[:10] + ["T 12 Q 3"] + lines[10:]) == 1
    assert replay(lines[:10] + ["garbage"] + lines[10:]) == 1
    ends = [i for i, line in enumerate(lines) if line.endswith(" Z")]
    assert replay(lines[: ends[0]]) == 1


def test_trace_lists_reports_up_to_the_acknowledge():
    import check_trace

    run = check_trace.Replay(limit=0)
    run.run(["T 1 A 24", "T 5 R 4615000000000001", "T 9 K", "T 12 R 4616000000000001", "T 30 R 4617000000000001"])
    assert run.later_reports(3, 20) == [0x616]
    assert run.later_reports(3, 30) == [0x616, 0x617]
