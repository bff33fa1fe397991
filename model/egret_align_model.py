# =============================================================================
# egret_align_model.py
# Lane alignment on the training word
# =============================================================================

import math
from dataclasses import dataclass, field

from egret_buffer_model import (BufferLane, MOVE_NONE, MOVE_RETARD, MOVE_ADVANCE,
                                MOVE_RECENTER, exact)
from egret_pin_model import SYMBOLS, gray_code

# =============================================================================
# Constants
# =============================================================================

LANES               = 8
TRAINING_PERIOD     = 32
MEASURE_WINDOW      = 64
ALIGN_SETTLE_CYCLES = 16


# =============================================================================
# Arithmetic of one alignment
# =============================================================================

def is_training_word(core_symbols):
    """Pin 0 at level 3 and pin 1 at level 0 in all ten symbols."""
    for symbol in range(SYMBOLS):
        if (core_symbols >> (2 * symbol)) & 0b11 != gray_code(3):
            return False
        if (core_symbols >> (20 + 2 * symbol)) & 0b11 != gray_code(0):
            return False
    return True


def wrap_offset(difference, period=TRAINING_PERIOD):
    half = period // 2
    return (difference + half) % period - half


def lane_offsets(cycles, period=TRAINING_PERIOD):
    return [wrap_offset(cycle - cycles[0], period) for cycle in cycles]


def alignment_target(offsets):
    return math.floor((min(offsets) + max(offsets)) / 2)


def move_plan(offsets):
    """Signed move count per lane: positive retards, negative advances."""
    target = alignment_target(offsets)
    return [target - offset for offset in offsets]


# =============================================================================
# Alignment unit with eight buffers
# =============================================================================

@dataclass
class AlignmentResult:
    offsets:        list
    target:         int
    plan:           list
    moves_taken:    list
    refusals:       list
    aligned:        bool
    failed:         bool
    final_offsets:  list = field(default_factory=list)


class AlignmentModel:
    """Eight lanes with real-valued skews (in cycles) and the alignment unit.

    Lane L's rclk edge k is at k + frac(skew_L) and loads controller word
    k - floor(skew_L), so word n enters lane L's input register at n + skew_L.
    A word whose number is a multiple of the period is a training word.
    """

    def __init__(self, depth, skews, write_delays=None, period=TRAINING_PERIOD,
                 train=True, recenter_all=True, lane_resets=None):
        self.depth = depth
        self.period = period
        self.train = train
        self.recenter_all = recenter_all
        write_delays = write_delays or [0] * LANES
        lane_resets = lane_resets or [()] * LANES
        self.lanes = []
        for lane_index, skew in enumerate(skews):
            skew = exact(skew)
            whole = math.floor(skew)
            fraction = skew - whole
            self.lanes.append(BufferLane(
                depth, phase=fraction, write_delay=write_delays[lane_index],
                source=lambda k, whole=whole: k - whole,
                lane_resets=lane_resets[lane_index]))
        self.cycle = 0
        self.state = "idle"
        self.results = []
        self.aligned = False
        self.failed = False
        self.first_alignment = True
        self._wait = 0
        self._seen = {}
        self._window = 0
        self._measure_count = 0
        self._remaining = [0] * LANES
        self._last_move = [None] * LANES
        self._taken = [0] * LANES
        self._refusals = [0] * LANES
        self._settle = 0
        self._current = None
        self.aligned_history = []

    # -------------------------------------------------------------------------
    # Helpers
    # -------------------------------------------------------------------------

    def _valid(self, lane):
        return lane.records[-1].valid if lane.records else False

    def _shows_training(self, lane):
        if not lane.records:
            return False
        record = lane.records[-1]
        return (record.valid and record.payload is not None and record.payload >= 0
                and record.payload % self.period == 0)

    def start(self):
        self.state = "recenter"
        self.aligned = False

    def all_valid(self):
        return all(self._valid(lane) for lane in self.lanes)

    # -------------------------------------------------------------------------
    # One clk_core edge
    # -------------------------------------------------------------------------

    def step(self):
        moves = [MOVE_NONE] * LANES
        all_valid = self.all_valid()

        if self.aligned and not all_valid:
            self.aligned = False
            if self.train:
                self.state = "recenter"

        if self.state == "recenter":
            # the no-recenter option shows why every lane restarts centered
            if self.recenter_all or self.first_alignment:
                moves = [MOVE_RECENTER] * LANES
            self.first_alignment = False
            self._current = None
            self.state = "wait_valid"
            self._wait = 1
        elif self.state == "wait_valid":
            if self._wait:
                self._wait -= 1
            elif all_valid:
                self._begin_measure()
        elif self.state == "measure":
            self._measure()
        elif self.state == "move":
            moves = self._move()
        elif self.state == "settle":
            self._settle -= 1
            if self._settle == 0:
                self._begin_measure()

        for lane, move in zip(self.lanes, moves):
            lane.core_edge(self.cycle, move)
        self.aligned_history.append(self.aligned and self.all_valid())
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def _begin_measure(self):
        self.state = "measure"
        self._seen = {}
        self._window = 0
        self._measure()

    def _measure(self):
        for index, lane in enumerate(self.lanes):
            if index not in self._seen and self._shows_training(lane):
                self._seen[index] = (self.cycle - 1) % self.period
        self._window += 1
        if len(self._seen) == LANES:
            cycles = [self._seen[i] for i in range(LANES)]
            offsets = lane_offsets(cycles, self.period)
            if self._current is None:
                self._start_moves(offsets)
            else:
                self._finish(offsets)
        elif self._window >= MEASURE_WINDOW:
            self.failed = True
            self.state = "idle"
            if self.train:
                self.state = "recenter"

    def _start_moves(self, offsets):
        plan = move_plan(offsets)
        self._current = AlignmentResult(offsets=offsets, target=alignment_target(offsets),
                                        plan=plan, moves_taken=[0] * LANES,
                                        refusals=[0] * LANES, aligned=False, failed=False)
        self._remaining = list(plan)
        self._last_move = [None] * LANES
        self.state = "move"

    def _move(self):
        moves = [MOVE_NONE] * LANES
        result = self._current
        for index, lane in enumerate(self.lanes):
            record = lane.records[-1]
            if self._last_move[index] is not None:
                if record.refused:
                    result.refusals[index] += 1
                else:
                    result.moves_taken[index] += 1
                self._last_move[index] = None
                continue
            if self._remaining[index] == 0 or lane.busy:
                continue
            if self._remaining[index] > 0:
                moves[index] = MOVE_RETARD
                self._remaining[index] -= 1
            else:
                moves[index] = MOVE_ADVANCE
                self._remaining[index] += 1
            self._last_move[index] = moves[index]
        idle = (all(count == 0 for count in self._remaining)
                and all(move is None for move in self._last_move)
                and not any(lane.busy for lane in self.lanes)
                and all(move == MOVE_NONE for move in moves))
        if idle:
            self.state = "settle"
            self._settle = ALIGN_SETTLE_CYCLES
        return moves

    def _finish(self, offsets):
        result = self._current
        result.final_offsets = offsets
        result.aligned = all(offset == offsets[0] for offset in offsets)
        result.failed = not result.aligned
        self.results.append(result)
        self._current = None
        self.aligned = result.aligned
        self.failed = result.failed
        self.state = "idle"
        if result.failed and self.train:
            self.state = "recenter"


def align_lanes(depth, skews, cycles=400, **options):
    model = AlignmentModel(depth, skews, **options)
    model.start()
    model.run(cycles)
    return model
