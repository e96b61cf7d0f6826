import sys
from collections import deque

PAIRS = 2048
SLICES = 4
PSN_MASK = (1 << 24) - 1
PSN_HALF = 1 << 23
COUNTER_MAX = 0xFFFF
RESET_RETRY_LIMIT = 7

# EVENT TYPES
ACK = 0
NAK = 1
RETRY = 2
CFG_RETRY_LIMIT = 3
CFG_FORCE_ERROR = 4
CFG_READ_ERROR = 5
CFG_READ_COUNTERS = 6

# STATUSES AND CAUSES
SUCCESS = 0
FLUSH = 1
RETRY_EXCEEDED = 2
REMOTE_NAK = 3

STATUS_NAMES = {"SUCCESS": SUCCESS, "FLUSH": FLUSH,
                "RETRY_EXCEEDED": RETRY_EXCEEDED, "REMOTE_NAK": REMOTE_NAK}

CAUSE_NONE = 0
CAUSE_REMOTE_NAK = 1
CAUSE_RETRY_EXCEEDED = 2
CAUSE_FORCED = 3


def psn_after(a, b):
    distance = (a - b) & PSN_MASK
    return 1 <= distance < PSN_HALF


def psn_at_or_below(a, b):
    return not psn_after(a, b)


# WORD FORMATS

def event_word(kind, pair=0, psn=0, synd=0, limit=0):
    return ((kind & 0xF) << 60) | ((pair & 0x7FF) << 48) | ((psn & PSN_MASK) << 24) \
        | ((synd & 0xFF) << 16) | (limit & 0x7)


def post_word(wr_id, pair, psn, opcode=0):
    return (wr_id & ((1 << 64) - 1)) | ((pair & 0x7FF) << 64) | ((psn & PSN_MASK) << 75) \
        | ((opcode & 0xFF) << 99)


def completion_word(status, pair, opcode, psn, wr_id):
    return (0 << 126) | (status << 124) | (pair << 113) | (opcode << 105) | (psn << 81) | wr_id


def error_response_word(pair, valid, cause, retries, synd, psn):
    return (1 << 126) | (pair << 113) | (int(valid) << 38) | (cause << 36) | (retries << 32) \
        | (synd << 24) | psn


def counter_response_word(drops, unknown):
    word = (2 << 126) | unknown
    for slice_index, count in enumerate(drops):
        word |= count << (16 + 16 * slice_index)
    return word


def decode_completion(word):
    return {
        "kind": word >> 126,
        "status": (word >> 124) & 0x3,
        "pair": (word >> 113) & 0x7FF,
        "opcode": (word >> 105) & 0xFF,
        "psn": (word >> 81) & PSN_MASK,
        "wr_id": word & ((1 << 64) - 1),
    }


class Pair:
    def __init__(self):
        self.failed = False
        self.ack_valid = False
        self.ack = 0
        self.retries = 0
        self.cause = CAUSE_NONE
        self.given = False
        self.records = deque()      # (wr_id, psn, opcode) in posting order
        self.error_record = None    # (cause, retries, synd, psn) once failed

    def acknowledged(self, psn):
        return self.ack_valid and psn_at_or_below(psn, self.ack)


class Block:
    def __init__(self):
        self.reset()

    def reset(self):
        self.pairs = [Pair() for _ in range(PAIRS)]
        self.retry_limit = RESET_RETRY_LIMIT
        self.drops = [0] * SLICES
        self.unknown = 0
        self.lanes = [[] for _ in range(SLICES)]
        self.responses = []

    # OPERATIONS

    def event(self, word):
        kind = (word >> 60) & 0xF
        pair_index = (word >> 48) & 0x7FF
        psn = (word >> 24) & PSN_MASK
        synd = (word >> 16) & 0xFF
        pair = self.pairs[pair_index]
        slice_index = pair_index & 3

        if kind == CFG_RETRY_LIMIT:
            self.retry_limit = word & 0x7
            return
        if kind == CFG_READ_COUNTERS:
            self.responses.append(counter_response_word(self.drops, self.unknown))
            return
        if kind == CFG_READ_ERROR:
            self.responses.append(self.error_response(pair_index))
            return
        if kind > CFG_READ_COUNTERS:
            self.unknown = min(self.unknown + 1, COUNTER_MAX)
            return

        if pair.failed:
            self.drops[slice_index] = min(self.drops[slice_index] + 1, COUNTER_MAX)
            return

        if kind == ACK:
            if not pair.ack_valid or psn_after(psn, pair.ack):
                pair.ack = psn
                pair.ack_valid = True
                pair.retries = 0
        elif kind == NAK:
            below = (psn - 1) & PSN_MASK
            if not pair.ack_valid or psn_after(below, pair.ack):
                pair.ack = below
                pair.ack_valid = True
            self.fail(pair, CAUSE_REMOTE_NAK, synd, psn)
        elif kind == RETRY:
            pair.retries += 1
            if pair.retries > self.retry_limit:
                self.fail(pair, CAUSE_RETRY_EXCEEDED, 0, psn)
        elif kind == CFG_FORCE_ERROR:
            failing_psn = (pair.ack + 1) & PSN_MASK if pair.ack_valid else 0
            self.fail(pair, CAUSE_FORCED, 0, failing_psn)
        self.drain(pair_index)

    def post(self, word):
        wr_id = word & ((1 << 64) - 1)
        pair_index = (word >> 64) & 0x7FF
        psn = (word >> 75) & PSN_MASK
        opcode = (word >> 99) & 0xFF
        self.pairs[pair_index].records.append((wr_id, psn, opcode))
        self.drain(pair_index)

    def run(self, operations):
        for kind, word in operations:
            if kind == "event":
                self.event(word)
            elif kind == "post":
                self.post(word)
            else:
                raise ValueError("unknown operation %r" % kind)
        return self

    # PAIR STATE

    def fail(self, pair, cause, synd, psn):
        pair.failed = True
        pair.cause = cause
        pair.error_record = (cause, pair.retries, synd, psn)

    # Completes every record that the rules allow at once, so the walker is
    # as fast as it can be and a record never waits for a later operation.
    def drain(self, pair_index):
        pair = self.pairs[pair_index]
        lane = self.lanes[pair_index & 3]
        while pair.records:
            wr_id, psn, opcode = pair.records[0]
            if not pair.failed:
                if not pair.acknowledged(psn):
                    return
                status = SUCCESS
            elif not pair.given and pair.acknowledged(psn):
                status = SUCCESS
            elif not pair.given:
                pair.given = True
                status = {CAUSE_REMOTE_NAK: REMOTE_NAK,
                          CAUSE_RETRY_EXCEEDED: RETRY_EXCEEDED}.get(pair.cause, FLUSH)
            else:
                status = FLUSH
            pair.records.popleft()
            lane.append(completion_word(status, pair_index, opcode, psn, wr_id))

    def error_response(self, pair_index):
        record = self.pairs[pair_index].error_record
        if record is None:
            return error_response_word(pair_index, False, 0, 0, 0, 0)
        cause, retries, synd, psn = record
        return error_response_word(pair_index, True, cause, retries, synd, psn)

    # VIEWS

    def completions(self, pair_index):
        words = self.lanes[pair_index & 3]
        return [decode_completion(w) for w in words if (w >> 113) & 0x7FF == pair_index]

    def outstanding(self, pair_index):
        return len(self.pairs[pair_index].records)


# CASE FILES

EVENT_KINDS = {"ack": ACK, "nak": NAK, "retry": RETRY, "limit": CFG_RETRY_LIMIT,
               "force": CFG_FORCE_ERROR, "read": CFG_READ_ERROR, "counters": CFG_READ_COUNTERS}


def parse_fields(tokens, line_number):
    fields = {}
    for token in tokens:
        if "=" not in token:
            raise ValueError("line %d: field without '=': %r" % (line_number, token))
        key, value = token.split("=", 1)
        fields[key] = value
    return fields


def load_case(path):
    """Return (operations, expectations) of a case file."""
    operations = []
    expectations = []
    with open(path) as case:
        for line_number, line in enumerate(case, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            verb, *tokens = line.split()
            fields = parse_fields(tokens, line_number)
            number = {k: int(v, 0) for k, v in fields.items() if k != "status"}
            if verb == "post":
                operations.append(("post", post_word(number["wr_id"], number["pair"], number["psn"],
                                                     number.get("opcode", 0))))
            elif verb in EVENT_KINDS:
                operations.append(("event", event_word(EVENT_KINDS[verb], number.get("pair", 0),
                                                       number.get("psn", 0), number.get("synd", 0),
                                                       number.get("value", 0))))
            elif verb == "expect":
                statuses = {STATUS_NAMES[name] for name in fields["status"].split("|")}
                expectations.append((number["pair"], number["wr_id"], statuses))
            else:
                raise ValueError("line %d: unknown verb %r" % (line_number, verb))
    return operations, expectations


def check_case(path):
    """Run a case file and return a list of mismatches, empty when it passes."""
    operations, expectations = load_case(path)
    block = Block().run(operations)
    problems = []
    expected_pairs = {pair for pair, _, _ in expectations}
    for pair in sorted(expected_pairs):
        wanted = [(wr_id, statuses) for p, wr_id, statuses in expectations if p == pair]
        seen = [(c["wr_id"], c["status"]) for c in block.completions(pair)]
        if len(seen) != len(wanted):
            problems.append("pair %d: %d completions, expected %d" % (pair, len(seen), len(wanted)))
        for (wr_id, status), (want_id, statuses) in zip(seen, wanted):
            if wr_id != want_id or status not in statuses:
                problems.append("pair %d: got wr_id %#x status %d, expected wr_id %#x status %s"
                                % (pair, wr_id, status, want_id, sorted(statuses)))
    for lane in block.lanes:
        for word in lane:
            pair = (word >> 113) & 0x7FF
            if pair not in expected_pairs:
                problems.append("pair %d completed without an expect line" % pair)
    return problems


def main(paths):
    failures = 0
    for path in paths:
        operations, _ = load_case(path)
        block = Block().run(operations)
        for lane_index, lane in enumerate(block.lanes):
            for word in lane:
                print("%s lane %d %032x" % (path, lane_index, word))
        for word in block.responses:
            print("%s response %032x" % (path, word))
        problems = check_case(path)
        for problem in problems:
            print("%s: %s" % (path, problem))
        failures += bool(problems)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
