from rxmd_model import MARKER_SYMBOLS, symbol_word

LANES = 8
IGNORE_AFTER_ROTATION = 32
HOLD_LIMIT = 7
LEVEL_LIMIT = 11
# a lane whose next place after its marker is below this keeps a hold from starting
RECENT_PLACES = 8

SEARCH = "search"
CONFIRM = "confirm"
VERIFY = "verify"
LOCKED = "locked"


class LaneStream:
    """Rotated words of one lane at word level.

    The lane produces one raw word per slot, raw word t holding symbols
    4t + skew .. 4t + skew + 3 of its decided stream (skew is how many
    symbols the lane is ahead).  With rotation r the buffer word of slot t
    starts at symbol 4(t - 1) + skew + r.  A rotation change reaches the lane
    rotation_delay slots after the aligner asks for it.
    """

    def __init__(self, symbols, flags, skew, rotation_delay=4):
        self.symbols = symbols
        self.flags = flags
        self.skew = skew
        self.rotation = 0
        self.pending = []
        self.rotation_delay = rotation_delay

    def word(self, slot):
        for when, value in list(self.pending):
            if slot >= when:
                self.rotation = value
                self.pending.remove((when, value))
        start = 4 * (slot - 1) + self.skew + self.rotation
        chosen = []
        flag = 0
        for position in range(4):
            index = (start + position) % len(self.symbols)
            chosen.append(self.symbols[index])
            flag |= self.flags[index]
        return symbol_word(chosen), flag, start

    def rotate(self, slot, amount):
        target = self.rotation
        for _, value in self.pending:
            target = value
        self.pending.append((slot + self.rotation_delay, (target + amount) % 4))


def marker_offset(previous, current):
    """Offsets 0..3 of {previous, current} at which the marker starts."""
    symbols = [(previous >> (3 * p)) & 7 for p in range(4)] + [(current >> (3 * p)) & 7 for p in range(4)]
    return [q for q in range(4) if tuple(symbols[q:q + 4]) == MARKER_SYMBOLS]


class Aligner:
    """Word-level aligner: every lane delivers one word per slot, and the
    receive buffer takes every aligned word.  Returns the aligned words as
    (slot, [(word, flag, start symbol) per lane])."""

    def __init__(self, streams, marker_period=64):
        self.streams = streams
        self.marker_period = marker_period
        self.state = [SEARCH] * len(streams)
        self.ignore = [0] * len(streams)
        self.previous = [None] * len(streams)
        self.previous_valid = [False] * len(streams)
        self.candidate = [0] * len(streams)
        self.since_marker = [0] * len(streams)
        self.aligned = False
        self.held = {}
        self.hold_start = None
        self.queues = [[] for _ in streams]
        self.output = []
        self.drops = 0
        self.deskew_drains = 0
        self.rotations = [0] * len(streams)

    def run(self, slots):
        for slot in range(slots):
            for lane, stream in enumerate(self.streams):
                self.queues[lane].append(stream.word(slot))
            if self.aligned:
                self.step_aligned(slot)
            else:
                self.step_searching(slot)
        return self.output

    def rotate(self, lane, slot, amount):
        self.streams[lane].rotate(slot, amount)
        self.rotations[lane] = (self.rotations[lane] + amount) % 4
        self.ignore[lane] = IGNORE_AFTER_ROTATION
        self.previous_valid[lane] = False

    def read_searching(self, lane, slot, arrival):
        marker = symbol_word(MARKER_SYMBOLS)
        word = arrival[0]
        state = self.state[lane]
        ignoring = self.ignore[lane] > 0
        if ignoring:
            self.ignore[lane] -= 1
        if state != SEARCH:
            self.since_marker[lane] += 1
        check = state != SEARCH and self.since_marker[lane] == self.marker_period
        offsets = marker_offset(self.previous[lane], word) if self.previous[lane] is not None else []
        looking = not ignoring and self.previous_valid[lane]
        found_0 = looking and 0 in offsets
        # at the right rotation the only find at offset 0 is the marker itself,
        # once a period, so a failed check or a second find at offset 0 within
        # a period steps the rotation
        if state in (SEARCH, CONFIRM):
            if state == CONFIRM and check and self.candidate[lane] in offsets:
                self.rotate(lane, slot, self.candidate[lane])
                self.state[lane] = VERIFY
                self.since_marker[lane] = 1
            elif found_0:
                self.state[lane] = VERIFY
                self.since_marker[lane] = 1
            elif state == CONFIRM and check:
                self.rotate(lane, slot, 1)
                self.state[lane] = SEARCH
            elif not ignoring and not self.previous_valid[lane]:
                self.previous_valid[lane] = True
            elif looking and offsets and state == SEARCH:
                # this word stands for the marker, so the check falls on the
                # word that completes the window one period on
                self.state[lane] = CONFIRM
                self.candidate[lane] = offsets[0]
                self.since_marker[lane] = 0
        elif state == VERIFY:
            if check and word == marker:
                self.state[lane] = LOCKED
                self.since_marker[lane] = 0
            elif (check or found_0) and not ignoring:
                self.rotate(lane, slot, 1)
                self.state[lane] = SEARCH
            elif check:
                # the rotation may not have reached the lane yet
                self.state[lane] = SEARCH
        elif check:
            if word == marker:
                self.since_marker[lane] = 0
            else:
                self.state[lane] = SEARCH
        self.previous[lane] = word

    def drain(self):
        self.state = [SEARCH] * len(self.streams)
        self.previous_valid = [False] * len(self.streams)
        self.ignore = [0] * len(self.streams)
        self.queues = [[] for _ in self.streams]
        self.held = {}
        self.hold_start = None

    def hold_open(self, lane):
        """A hold starts only at a marker that no other lane has passed."""
        if self.held:
            return True
        return all(self.since_marker[other] + 1 >= RECENT_PLACES
                   for other in range(len(self.streams)) if other != lane)

    def step_searching(self, slot):
        marker = symbol_word(MARKER_SYMBOLS)
        for lane in range(len(self.streams)):
            while self.queues[lane] and lane not in self.held:
                arrival = self.queues[lane].pop(0)
                self.read_searching(lane, slot, arrival)
                if arrival[0] == marker and all(value == LOCKED for value in self.state) and self.hold_open(lane):
                    self.held[lane] = arrival
                    if self.hold_start is None:
                        self.hold_start = slot
        if len(self.held) == len(self.streams):
            self.output.append((slot, [self.held[lane] for lane in range(len(self.streams))]))
            self.aligned = True
            self.aligned_count = 0
            self.held = {}
            self.hold_start = None
        elif (self.held and slot - self.hold_start >= HOLD_LIMIT) or any(len(queue) >= LEVEL_LIMIT for queue in self.queues):
            # a held lane would keep the words that it gathered, so every lane
            # is drained and searches again
            self.deskew_drains += 1
            self.drain()

    def step_aligned(self, slot):
        marker = symbol_word(MARKER_SYMBOLS)
        while all(self.queues):
            words = [queue.pop(0) for queue in self.queues]
            self.aligned_count += 1
            expect_marker = self.aligned_count % self.marker_period == 0
            if any((word[0] == marker) != expect_marker for word in words):
                self.aligned = False
                self.drops += 1
                self.drain()
                return
            self.output.append((slot, words))
