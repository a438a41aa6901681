from collections import deque
from dataclasses import dataclass, field

from lane import LANES, address_of, bank_of, bin_of, lane_sample

BANKS = 8
WORDS = 512
BINS = BANKS * WORDS
QUEUE_DEPTH = 8
WAIT_LIMIT = 8
FRAME_BINS = 8
FRAME_BUFFERS = 2
SUM_MAX = 0xFFFFFFFF
COUNT_MAX = 0xFFFF

LANE_LATENCY = 9        # west input register to east output register
MASK_LEAD = 3           # lane_mask to the offer: lane_hist_armed, hist_armed_east, upd_valid
DRAIN_RETURN = 7        # issue to drained value back at the engine
FRAME_TURNAROUND = 40   # full buffer to the taken toggle, link model only

UPDATE, DRAIN, CLEAR = 0, 1, 2

IDENTIFIER = 0x534B4C40  # low byte: base revision in bits 7:4, metal revision in bits 3:0


# TOP REGISTERS

class Control:
    """CONTROL: ENABLE in bit 0 and LANE_MASK in bits 7:4, both written by
    one write. A lane whose mask bit is set is held unarmed."""

    def __init__(self):
        self.enable = True
        self.lane_mask = 0

    def write(self, data):
        self.enable = bool(data & 1)
        self.lane_mask = data >> 4 & 0xF

    def read(self):
        return self.lane_mask << 4 | int(self.enable)

    def armed_lanes(self, cleared=True):
        """Each lane's armed input, once the clear after the core reset has
        ended or not."""
        return [cleared and self.enable and not self.lane_mask >> lane & 1 for lane in range(LANES)]


# BANKS

class Bank:
    def __init__(self):
        self.sums = [0] * WORDS
        self.counts = [0] * WORDS

    def apply(self, kind, address, charge=0):
        """Carry out one operation in issue order. A drain returns the old value."""
        if kind == UPDATE:
            self.sums[address] = min(self.sums[address] + charge, SUM_MAX)
            self.counts[address] = min(self.counts[address] + 1, COUNT_MAX)
            return None
        old = (self.sums[address], self.counts[address])
        self.sums[address] = 0
        self.counts[address] = 0
        return old if kind == DRAIN else None


# DRAIN AND CLEAR ENGINE

@dataclass
class DrainFrame:
    sequence: int
    first: int
    sums: list
    counts: list
    last_issue: int


@dataclass
class _Walk:
    kind: int
    frames: deque
    buffers: list = field(default_factory=lambda: [0] * FRAME_BUFFERS)
    current: list = None    # addresses of the frame still to be placed
    first: int = 0
    buffer: int = 0
    values: list = None


class HistogramModel:
    """Crossbar, allocator, bank queues, drain and clear, at cycle level.

    cycle 0 is the cycle in which the first sample after the core reset is
    in the west input register. The allocator's counter took its first count
    at the edge that loaded that sample, so its rotating priority starts at
    lane (cycle + 1) mod 4.
    """

    def __init__(self, drain_return=DRAIN_RETURN, frame_turnaround=FRAME_TURNAROUND):
        self.drain_return = drain_return
        self.frame_turnaround = frame_turnaround
        self.cycle = 0
        self.banks = [Bank() for _ in range(BANKS)]
        self.queues = [deque() for _ in range(BANKS)]
        self.waiting = [None] * BANKS
        self.waited = [0] * BANKS
        self.accepted = [0] * LANES
        self.dropped = [0] * LANES
        self.unarmed = [0] * LANES
        self.peak_occupancy = [0] * BANKS
        self.walk = None
        self.sequence = 0
        self.frames = []
        self.ignored_commands = 0

    # COMMANDS

    def start_drain(self, drain_first=0):
        return self._start(DRAIN, range(drain_first & 0xFF8, BINS, FRAME_BINS))

    def start_clear(self):
        return self._start(CLEAR, range(0, BINS, FRAME_BINS))

    def _start(self, kind, firsts):
        if self.walk is not None:
            self.ignored_commands += 1
            return False
        self.walk = _Walk(kind, deque(firsts))
        return True

    @property
    def busy(self):
        return self.walk is not None

    @property
    def idle(self):
        return self.walk is None and not any(self.queues) and not any(w is not None for w in self.waiting)

    # ONE CYCLE

    def _place(self):
        walk = self.walk
        if walk is None:
            return
        if walk.current is None:
            if not walk.frames:
                if walk.kind == CLEAR or max(walk.buffers) <= self.cycle:
                    self.walk = None
                return
            if walk.kind == DRAIN:
                free = [i for i, release in enumerate(walk.buffers) if release <= self.cycle]
                if not free:
                    return
                walk.buffer = free[0]
                walk.buffers[walk.buffer] = float("inf")
            walk.first = walk.frames.popleft()
            walk.current = deque(address_of(walk.first + i) for i in range(FRAME_BINS))
            walk.values = []
        bank = bank_of(walk.first)
        if self.waiting[bank] is None and walk.current:
            self.waiting[bank] = (walk.kind, walk.current.popleft())
            self.waited[bank] = 0

    def _issued_walk_op(self, result):
        walk = self.walk
        if walk.kind == DRAIN:
            walk.values.append(result)
        if walk.current:
            return
        if walk.kind == DRAIN:
            self.frames.append(DrainFrame(self.sequence & 0xFFF, walk.first,
                                          [v[0] for v in walk.values], [v[1] for v in walk.values],
                                          self.cycle))
            self.sequence += 1
            walk.buffers[walk.buffer] = self.cycle + self.drain_return + self.frame_turnaround
        walk.current = None

    def step(self, offers=(None,) * LANES, armed=True):
        """One core cycle. offers[lane] is (bin, charge) for an in-window sample, or None.
        armed is a flag for all lanes or a list with a flag for each lane.
        Returns the grant of each lane."""
        armed_lanes = [armed] * LANES if isinstance(armed, bool) else list(armed)
        self._place()

        # issue, one operation a queue
        start = [len(q) for q in self.queues]
        for bank in range(BANKS):
            waiting = self.waiting[bank]
            if waiting is not None and (start[bank] == 0 or self.waited[bank] >= WAIT_LIMIT):
                self.waiting[bank] = None
                result = self.banks[bank].apply(waiting[0], waiting[1])
                self._issued_walk_op(result)
            else:
                if waiting is not None:
                    self.waited[bank] += 1
                if start[bank]:
                    self.banks[bank].apply(UPDATE, *self.queues[bank].popleft())

        # allocate against the occupancy at the start of the cycle
        grants = [False] * LANES
        free = [QUEUE_DEPTH - n for n in start]
        first_lane = (self.cycle + 1) % LANES
        for index in range(LANES):
            lane = (first_lane + index) % LANES
            offer = offers[lane]
            if offer is None:
                continue
            if not armed_lanes[lane]:
                self.unarmed[lane] += 1
                continue
            bin_number, charge = offer
            bank = bank_of(bin_number)
            if free[bank] > 0:
                free[bank] -= 1
                self.queues[bank].append((address_of(bin_number), charge))
                self.accepted[lane] += 1
                grants[lane] = True
            else:
                self.dropped[lane] += 1
        for bank in range(BANKS):
            if len(self.queues[bank]) > self.peak_occupancy[bank]:
                self.peak_occupancy[bank] = len(self.queues[bank])

        self.cycle += 1
        return grants

    def flush(self, limit=1_000_000):
        """Run empty cycles until every queue, slot and walk has finished."""
        for _ in range(limit):
            if self.idle:
                return
            self.step()
        raise RuntimeError("histogram model did not settle in %d cycles" % limit)

    # RESULTS

    def histogram(self):
        """Sums and counts held in the banks, by bin."""
        sums = [0] * BINS
        counts = [0] * BINS
        for bank, memory in enumerate(self.banks):
            for address in range(WORDS):
                bin_number = bin_of(bank, address)
                sums[bin_number] = memory.sums[address]
                counts[bin_number] = memory.counts[address]
        return sums, counts

    def drained(self):
        """Sums and counts of every drained frame, by bin."""
        sums = [0] * BINS
        counts = [0] * BINS
        for frame in self.frames:
            for i in range(FRAME_BINS):
                sums[frame.first + i] += frame.sums[i]
                counts[frame.first + i] += frame.counts[i]
        return sums, counts


# STIMULUS

@dataclass
class RunResult:
    model: HistogramModel
    words: list     # tagged words, one list of four a stimulus cycle


def run(lanes, stimulus, armed_from=0, commands=None, drain_first=0, lane_masks=None, **options):
    """Drive the lane path and the histogram from per-cycle stimulus.

    stimulus[i] is ((adc_hg, adc_lg) x 4, phase_rf, phase_bucket) and is in
    the west input registers in cycle i, so its updates are offered in cycle
    i + 9. armed_from, the keys of commands ('drain' or 'clear') and the keys
    of lane_masks (LANE_MASK from that cycle on) are allocator cycles.

    The word of stimulus i is loaded into the output register at the end of
    cycle i + 9 and takes bit 31 of a masked lane from lane_mask in that
    cycle. The same register value is first seen by the allocator
    MASK_LEAD cycles later, so the word carries the mask of cycle i + 12,
    and words of samples taken before a mask write can be marked.
    """
    model = HistogramModel(**options)
    commands = dict(commands or {})
    if any(cycle < 0 for cycle in commands):
        raise ValueError("command cycles must not be negative")
    masks = dict(lane_masks or {})
    control = Control()

    def armed():
        if model.cycle in masks:
            control.write(masks[model.cycle] << 4 | 1)
        return control.armed_lanes(model.cycle >= armed_from)

    pending = deque()
    words = []
    for _ in range(LANE_LATENCY):
        pending.append((None,) * LANES)
    for codes, phase_rf, phase_bucket in stimulus:
        samples = [lane_sample(lanes[lane], codes[lane][0], codes[lane][1], phase_rf, phase_bucket)
                   for lane in range(LANES)]
        words.append([s.word for s in samples])
        pending.append(tuple((s.bin, s.charge) if s.in_window else None for s in samples))
        _command(model, commands, drain_first)
        model.step(pending.popleft(), armed())
    while pending:
        _command(model, commands, drain_first)
        model.step(pending.popleft(), armed())
    while commands:
        _command(model, commands, drain_first)
        model.step()
    model.flush()
    for index, lane_words in enumerate(words):
        mask = mask_in_force(masks, index + LANE_LATENCY + MASK_LEAD)
        words[index] = [word | (mask >> lane & 1) << 31 for lane, word in enumerate(lane_words)]
    return RunResult(model, words)


def mask_in_force(lane_masks, cycle):
    """LANE_MASK in force at an allocator cycle, from the keys of lane_masks."""
    keys = [key for key in lane_masks if key <= cycle]
    return lane_masks[max(keys)] if keys else 0


def _command(model, commands, drain_first):
    command = commands.pop(model.cycle, None)
    if command == "drain":
        model.start_drain(drain_first)
    elif command == "clear":
        model.start_clear()
    elif command is not None:
        raise ValueError("unknown command %r" % command)
