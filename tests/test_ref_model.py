import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import qpe_ref as ref  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.txt"))


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def post(block, pair, psn, wr_id, opcode=0):
    block.post(ref.post_word(wr_id, pair, psn, opcode))


def event(block, kind, pair=0, psn=0, synd=0, limit=0):
    block.event(ref.event_word(kind, pair, psn, synd, limit))


def statuses(block, pair):
    return [(c["wr_id"], c["status"]) for c in block.completions(pair)]


def three_records(pair=9):
    block = ref.Block()
    for wr_id, psn in ((1, 10), (2, 20), (3, 30)):
        post(block, pair, psn, wr_id)
    return block


# WORD FORMATS

def test_completion_word_fields():
    block = ref.Block()
    block.post((0x5 << 107) | (0xA5 << 99) | (0x123456 << 75) | (0x7FE << 64) | 0x0123456789ABCDEF)
    event(block, ref.ACK, 0x7FE, 0x123456)
    word = block.lanes[2][0]
    assert field(word, 127, 126) == 0
    assert field(word, 125, 124) == ref.SUCCESS
    assert field(word, 123, 113) == 0x7FE
    assert field(word, 112, 105) == 0xA5
    assert field(word, 104, 81) == 0x123456
    assert field(word, 80, 64) == 0
    assert field(word, 63, 0) == 0x0123456789ABCDEF


def test_error_response_fields():
    block = ref.Block()
    for _ in range(3):
        event(block, ref.RETRY, 0x401, 7)
    block.event((ref.NAK << 60) | (1 << 59) | (0x401 << 48) | (0xABCDEF << 24) | (0x3C << 16) | (0x1FFF << 3))
    event(block, ref.CFG_READ_ERROR, 0x401)
    word = block.responses[0]
    assert field(word, 127, 126) == 1
    assert field(word, 125, 124) == 0
    assert field(word, 123, 113) == 0x401
    assert field(word, 112, 39) == 0
    assert field(word, 38, 38) == 1
    assert field(word, 37, 36) == ref.CAUSE_REMOTE_NAK
    assert field(word, 35, 32) == 3
    assert field(word, 31, 24) == 0x3C
    assert field(word, 23, 0) == 0xABCDEF


def test_error_response_of_a_pair_that_never_failed():
    block = ref.Block()
    event(block, ref.CFG_READ_ERROR, 77)
    assert block.responses == [(1 << 126) | (77 << 113)]


def test_counter_response_fields():
    block = ref.Block()
    for pair in (4, 1, 5, 2, 6, 10, 3, 7, 11, 15):
        event(block, ref.CFG_FORCE_ERROR, pair)
        event(block, ref.ACK, pair, 1)
    block.event(9 << 60)
    block.event(15 << 60)
    event(block, ref.CFG_READ_COUNTERS)
    word = block.responses[0]
    assert field(word, 127, 126) == 2
    assert field(word, 125, 80) == 0
    assert [field(word, 31 + 16 * s, 16 + 16 * s) for s in range(4)] == [1, 2, 3, 4]
    assert field(word, 15, 0) == 2


def test_counters_saturate():
    block = ref.Block()
    event(block, ref.CFG_FORCE_ERROR, 0)
    for _ in range(ref.COUNTER_MAX + 5):
        event(block, ref.RETRY, 0, 1)
        block.event(8 << 60)
    event(block, ref.CFG_READ_COUNTERS)
    word = block.responses[0]
    assert field(word, 31, 16) == 0xFFFF
    assert field(word, 15, 0) == 0xFFFF


def test_reserved_post_bits_ignored():
    block = ref.Block()
    block.post((0x1FFFFF << 107) | ref.post_word(0x77, 12, 5, 0x3))
    event(block, ref.ACK, 12, 5)
    assert block.completions(12) == [{"kind": 0, "status": ref.SUCCESS, "pair": 12,
                                      "opcode": 3, "psn": 5, "wr_id": 0x77}]


# EXAMPLES OF THE COMPLETION STATUS SECTION

def test_nak_after_ack():
    block = three_records()
    event(block, ref.ACK, 9, 5)
    assert statuses(block, 9) == []
    event(block, ref.NAK, 9, 25, 0x11)
    assert block.pairs[9].ack == 24
    assert statuses(block, 9) == [(1, ref.SUCCESS), (2, ref.SUCCESS), (3, ref.REMOTE_NAK)]


def test_nak_after_unretired_ack():
    block = three_records()
    event(block, ref.ACK, 9, 10)
    event(block, ref.NAK, 9, 20)
    assert statuses(block, 9) == [(1, ref.SUCCESS), (2, ref.REMOTE_NAK), (3, ref.FLUSH)]


def test_retry_exhaustion_then_late_ack():
    block = three_records()
    for _ in range(8):
        event(block, ref.RETRY, 9, 10)
    event(block, ref.ACK, 9, 30)
    assert statuses(block, 9) == [(1, ref.RETRY_EXCEEDED), (2, ref.FLUSH), (3, ref.FLUSH)]
    assert block.drops[1] == 1


@pytest.mark.parametrize("limit, retries", [(0, 1), (7, 8), (3, 4)])
def test_retry_limit(limit, retries):
    block = ref.Block()
    post(block, 6, 40, 1)
    event(block, ref.CFG_RETRY_LIMIT, limit=limit)
    for _ in range(retries - 1):
        event(block, ref.RETRY, 6, 40)
    assert not block.pairs[6].failed
    event(block, ref.RETRY, 6, 40)
    assert statuses(block, 6) == [(1, ref.RETRY_EXCEEDED)]
    event(block, ref.CFG_READ_ERROR, 6)
    word = block.responses[0]
    assert field(word, 37, 36) == ref.CAUSE_RETRY_EXCEEDED
    assert field(word, 35, 32) == retries
    assert field(word, 31, 24) == 0
    assert field(word, 23, 0) == 40


def test_limit_applies_to_later_events_only():
    block = ref.Block()
    event(block, ref.RETRY, 6, 40)
    event(block, ref.RETRY, 6, 40)
    assert not block.pairs[6].failed
    event(block, ref.CFG_RETRY_LIMIT, limit=1)
    event(block, ref.RETRY, 6, 40)
    assert block.pairs[6].failed


def test_limit_reserved_bits_ignored():
    block = ref.Block()
    block.event((ref.CFG_RETRY_LIMIT << 60) | (0x1FFF << 3) | 1)
    event(block, ref.RETRY, 6, 40)
    assert not block.pairs[6].failed
    event(block, ref.RETRY, 6, 40)
    assert block.pairs[6].failed


def test_advancing_ack_clears_retry_count():
    block = ref.Block()
    event(block, ref.CFG_RETRY_LIMIT, limit=1)
    event(block, ref.ACK, 3, 10)
    event(block, ref.RETRY, 3, 11)
    event(block, ref.ACK, 3, 10)
    event(block, ref.RETRY, 3, 11)
    assert block.pairs[3].failed
    block = ref.Block()
    event(block, ref.CFG_RETRY_LIMIT, limit=1)
    event(block, ref.RETRY, 3, 11)
    event(block, ref.ACK, 3, 11)
    event(block, ref.RETRY, 3, 12)
    assert not block.pairs[3].failed


# FAILURE RULES

def test_forced_error_flushes_unacknowledged():
    block = three_records()
    event(block, ref.ACK, 9, 10)
    event(block, ref.CFG_FORCE_ERROR, 9)
    assert statuses(block, 9) == [(1, ref.SUCCESS), (2, ref.FLUSH), (3, ref.FLUSH)]
    event(block, ref.CFG_READ_ERROR, 9)
    assert field(block.responses[0], 37, 36) == ref.CAUSE_FORCED
    assert field(block.responses[0], 23, 0) == 11


def test_forced_error_without_ack_names_psn_zero():
    block = ref.Block()
    event(block, ref.CFG_FORCE_ERROR, 9)
    event(block, ref.CFG_READ_ERROR, 9)
    assert field(block.responses[0], 38, 0) == (1 << 38) | (ref.CAUSE_FORCED << 36)


def test_first_failure_stands():
    block = three_records()
    event(block, ref.NAK, 9, 20, 0x42)
    event(block, ref.CFG_FORCE_ERROR, 9)
    event(block, ref.NAK, 9, 30, 0x43)
    event(block, ref.RETRY, 9, 30)
    event(block, ref.ACK, 9, 30)
    assert block.pairs[9].ack == 19
    assert block.drops[1] == 4
    event(block, ref.CFG_READ_ERROR, 9)
    assert field(block.responses[0], 37, 24) == (ref.CAUSE_REMOTE_NAK << 12) | 0x42
    assert field(block.responses[0], 23, 0) == 20


def test_post_to_error_pair_is_flushed_behind():
    block = three_records()
    event(block, ref.NAK, 9, 20)
    post(block, 9, 40, 4)
    assert statuses(block, 9) == [(1, ref.SUCCESS), (2, ref.REMOTE_NAK), (3, ref.FLUSH), (4, ref.FLUSH)]


def test_error_without_outstanding_request_fails_next_post():
    block = ref.Block()
    post(block, 2, 10, 1)
    event(block, ref.ACK, 2, 10)
    event(block, ref.NAK, 2, 11)
    post(block, 2, 5, 2)
    post(block, 2, 12, 3)
    post(block, 2, 13, 4)
    assert statuses(block, 2) == [(1, ref.SUCCESS), (2, ref.SUCCESS), (3, ref.REMOTE_NAK), (4, ref.FLUSH)]


def test_flush_after_failure_status_whatever_the_psn():
    block = ref.Block()
    post(block, 2, 10, 1)
    post(block, 2, 20, 2)
    event(block, ref.NAK, 2, 15)
    post(block, 2, 5, 3)
    assert statuses(block, 2) == [(1, ref.SUCCESS), (2, ref.REMOTE_NAK), (3, ref.FLUSH)]


def test_read_error_sees_earlier_events_only():
    block = ref.Block()
    event(block, ref.CFG_READ_ERROR, 5)
    event(block, ref.NAK, 5, 9, 1)
    event(block, ref.CFG_READ_ERROR, 5)
    assert field(block.responses[0], 38, 38) == 0
    assert field(block.responses[1], 38, 38) == 1


# SERIAL NUMBERS

def test_first_ack_always_advances():
    block = ref.Block()
    post(block, 1, 0x900000, 1)
    event(block, ref.ACK, 1, 0x900000)
    assert statuses(block, 1) == [(1, ref.SUCCESS)]


def test_ack_across_the_wrap():
    block = ref.Block()
    event(block, ref.ACK, 1, 0xFFFFF0)
    post(block, 1, 0xFFFFFA, 1)
    post(block, 1, 0x000004, 2)
    event(block, ref.ACK, 1, 0x000002)
    assert statuses(block, 1) == [(1, ref.SUCCESS)]
    event(block, ref.ACK, 1, 0x800003)
    assert block.pairs[1].ack == 0x000002
    event(block, ref.ACK, 1, 0x000004)
    assert statuses(block, 1) == [(1, ref.SUCCESS), (2, ref.SUCCESS)]


def test_half_space_is_not_after():
    block = ref.Block()
    event(block, ref.ACK, 1, 0)
    event(block, ref.ACK, 1, 0x800000)
    assert block.pairs[1].ack == 0
    event(block, ref.ACK, 1, 0x7FFFFF)
    assert block.pairs[1].ack == 0x7FFFFF


def test_nak_at_zero_wraps_ack():
    block = ref.Block()
    post(block, 1, 0xFFFFFF, 1)
    post(block, 1, 0x000000, 2)
    event(block, ref.NAK, 1, 0)
    assert block.pairs[1].ack == 0xFFFFFF
    assert statuses(block, 1) == [(1, ref.SUCCESS), (2, ref.REMOTE_NAK)]


# LANES

def test_lanes_follow_pair_bits():
    block = ref.Block()
    for pair in range(8):
        post(block, pair, 1, 100 + pair)
        event(block, ref.ACK, pair, 1)
    for lane in range(4):
        assert [ref.decode_completion(w)["pair"] for w in block.lanes[lane]] == [lane, lane + 4]


# CASE FILES

@pytest.mark.parametrize("path", CASES, ids=[p.name for p in CASES])
def test_case(path):
    assert ref.check_case(path) == []


def test_case_files_exist():
    assert len(CASES) >= 4


def test_case_with_wrong_expectation_fails(tmp_path):
    case = tmp_path / "wrong.txt"
    case.write_text("post pair=3 psn=7 wr_id=1\nnak pair=3 psn=7\nexpect pair=3 wr_id=1 status=SUCCESS\n")
    assert ref.check_case(case) != []


def test_case_with_bad_line_is_rejected(tmp_path):
    case = tmp_path / "bad.txt"
    case.write_text("post pair=3 psn 7\n")
    with pytest.raises(ValueError):
        ref.load_case(case)
