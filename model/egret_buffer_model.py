# =============================================================================
# egret_buffer_model.py
# Elastic buffer timing by entry age
# =============================================================================

from dataclasses import dataclass
from fractions import Fraction

# =============================================================================
# Constants
# =============================================================================

PERIOD_PS         = Fraction("888.89")
SETTLE_PS         = 300
HOLD_SKEW_PS      = 80
# cycle fractions rounded to two places, as the derived figures use them
SAFE_AGE_MINIMUM  = Fraction("0.34")
HOLD_ALLOWANCE    = Fraction("0.09")
WRITE_DELAY_MAX   = Fraction("0.34")
READ_DELAY_MAX    = Fraction(700) / PERIOD_PS
SAMPLED_PINS      = 10

MOVE_NONE         = 0
MOVE_RETARD       = 1
MOVE_ADVANCE      = 2
MOVE_RECENTER     = 3

STATUS_STARTED    = 0
STATUS_BUSY       = 1
STATUS_UNDERFLOW  = 2
STATUS_OVERFLOW   = 3
STATUS_REFUSED    = 4
STATUS_LANE_RESET = 5


def exact(value):
    if isinstance(value, float):
        return Fraction(str(value))
    return Fraction(value)


# =============================================================================
# Figures derived from the depth
# =============================================================================

def start_threshold(depth):
    return depth // 2 - 2


def move_limit(depth):
    return depth // 2 - 1


def legal_fills(depth):
    threshold = start_threshold(depth)
    limit = move_limit(depth)
    return [(threshold + offset) % depth for offset in range(-limit, limit + 1)]


def illegal_fill(depth):
    return (start_threshold(depth) + depth // 2) % depth


def derived_figures(depth):
    """Age windows in rclk cycles, each to be offset by the write pointer delay d."""
    threshold = start_threshold(depth)
    limit = move_limit(depth)
    centered = (threshold + Fraction(3, 2), threshold + Fraction(5, 2))
    advance_end = (centered[0] - limit, centered[1] - limit)
    retard_end = (centered[0] + limit, centered[1] + limit)
    oldest = retard_end[1] + WRITE_DELAY_MAX
    latency = (centered[0] + 4, centered[1] + 4)
    return {
        "threshold":     threshold,
        "moves":         limit,
        "centered":      centered,
        "advance_end":   advance_end,
        "retard_end":    retard_end,
        "advance_guard": advance_end[0] - SAFE_AGE_MINIMUM,
        "oldest_age":    oldest,
        "retard_guard":  depth - HOLD_ALLOWANCE - oldest,
        "latency":       latency,
        "latency_limit": Fraction(depth, 2) + 6,
    }


# =============================================================================
# Clock domain crossing
# =============================================================================

class Crossing:
    """A value launched in one domain and seen in another after its delay."""

    def __init__(self, initial):
        self.changes = [(None, initial)]

    def launch(self, arrival, value):
        if self.changes[-1][1] != value:
            self.changes.append((arrival, value))

    def sample(self, time):
        # an arrival exactly at the edge counts as captured
        index = len(self.changes) - 1
        while index > 0 and self.changes[index][0] > time:
            index -= 1
        del self.changes[:index]
        return self.changes[0][1]


def _asserted(intervals, start, end):
    for low, high in intervals:
        if low <= end and high > start:
            return True
    return False


# =============================================================================
# Records
# =============================================================================

@dataclass
class Entry:
    write_time: Fraction
    payload:    object
    input_time: Fraction
    pin:        int


@dataclass
class CoreRecord:
    cycle:     int
    valid:     bool
    loaded:    bool
    payload:   object
    age:       Fraction
    latency:   Fraction
    pin:       int
    fill:      int
    status:    int
    move:      int
    refused:   bool


# =============================================================================
# One lane's buffer
# =============================================================================

class BufferLane:
    """Write side in rclk, read side in clk_core, times in clk_core periods.

    rclk edge k is at k + phase(k); clk_core edge c is at c. source(k) gives
    the payload that rclk edge k loads into the input register.
    """

    def __init__(self, depth, phase=0, write_delay=0, read_delay=READ_DELAY_MAX,
                 request_delay=Fraction(1, 4), acknowledge_delay=Fraction(1, 4),
                 source=None, lane_resets=(), core_resets=()):
        assert depth % 2 == 0 and 6 <= depth <= 10
        self.depth = depth
        self.threshold = start_threshold(depth)
        self.limit = move_limit(depth)
        self.illegal = illegal_fill(depth)
        self.lowest = (self.threshold - self.limit) % depth
        self.highest = (self.threshold + self.limit) % depth
        self.phase = phase if callable(phase) else (lambda k, value=exact(phase): value)
        self.write_delay = exact(write_delay)
        self.read_delay = exact(read_delay)
        self.request_delay = exact(request_delay)
        self.acknowledge_delay = exact(acknowledge_delay)
        self.source = source if source is not None else (lambda k: k)
        self.lane_resets = [(exact(low), exact(high)) for low, high in lane_resets]
        self.core_resets = [(exact(low), exact(high)) for low, high in core_resets]

        # write side
        self.rclk_edge = 0
        self.last_rclk_time = None
        self.write_reset_sync = [0, 0]
        self.write_count = 0
        self.sampled_pin = 0
        self.input_register = None
        self.decode_register = None
        self.entries = [None] * depth
        self.request_sync = [0, 0]
        self.request_previous = 1
        self.acknowledge = 0
        self.read_sync = [0, 0]
        self.write_fill = 0
        self.skipped = 0
        self.written = 0

        # read side
        self.read_reset_sync = [0, 0]
        self.core_reset_sync = [0, 0]
        self.write_sync = [0, 0]
        self.acknowledge_sync = [0, 0]
        self.started = False
        self.read_count = 0
        self.moves = 0
        self.previous_fill = None
        self.underflow = False
        self.overflow = False
        self.refused = False
        self.request = 0
        self.busy = False
        self.output = None
        self.records = []

        # crossings
        self.write_pointer = Crossing(0)
        self.read_pointer = Crossing(0)
        self.request_line = Crossing(0)
        self.acknowledge_line = Crossing(0)

    # -------------------------------------------------------------------------
    # Write side
    # -------------------------------------------------------------------------

    def rclk_time(self, k):
        return k + self.phase(k)

    def run_until(self, time):
        """Process every rclk edge strictly before time."""
        while self.rclk_time(self.rclk_edge) < time:
            self._rclk_edge(self.rclk_edge, exact(self.rclk_time(self.rclk_edge)))
            self.rclk_edge += 1

    def _rclk_edge(self, k, time):
        previous = self.last_rclk_time if self.last_rclk_time is not None else time - 1
        assert time > previous
        raw_asserted = _asserted(self.lane_resets, previous, time)
        if raw_asserted:
            self.write_reset_sync = [0, 0]
        in_reset = self.write_reset_sync[1] == 0

        if in_reset:
            self.write_count = 0
            self.sampled_pin = 0
            self.acknowledge = 0
            self.request_previous = 1
        else:
            request = self.request_sync[1]
            rising = request and not self.request_previous
            self.request_previous = request
            if rising:
                self.acknowledge = 1
                self.skipped += 1
            else:
                if self.decode_register is not None:
                    payload, input_time = self.decode_register
                    self.entries[self.write_count % self.depth] = Entry(
                        time, payload, input_time, self.sampled_pin)
                self.written += 1
                self.write_count += 1
            if not request:
                self.acknowledge = 0
            self.sampled_pin = (self.sampled_pin + 1) % SAMPLED_PINS
        self.write_fill = (self.write_count - self.read_sync[1]) % self.depth

        # falling-edge launch of the write pointer, half a cycle after the write
        self.write_pointer.launch(time + Fraction(1, 2) + self.write_delay,
                                  self.write_count % self.depth)
        self.acknowledge_line.launch(time + self.acknowledge_delay, self.acknowledge)

        self.decode_register = self.input_register
        self.input_register = (self.source(k), time)

        self.request_sync = [self.request_line.sample(time), self.request_sync[0]]
        self.read_sync = [self.read_pointer.sample(time), self.read_sync[0]]
        still_asserted = _asserted(self.lane_resets, time, time)
        self.write_reset_sync = [0 if still_asserted else 1,
                                 0 if still_asserted else self.write_reset_sync[0]]
        self.last_rclk_time = time

    # -------------------------------------------------------------------------
    # Read side
    # -------------------------------------------------------------------------

    def status(self):
        return (int(self.started) << STATUS_STARTED
                | int(self.busy) << STATUS_BUSY
                | int(self.underflow) << STATUS_UNDERFLOW
                | int(self.overflow) << STATUS_OVERFLOW
                | int(self.refused) << STATUS_REFUSED
                | int(self.lane_reset_active()) << STATUS_LANE_RESET)

    def lane_reset_active(self):
        return self.read_reset_sync[1] == 0

    def valid(self):
        return (self.started and not self.underflow and not self.overflow
                and not self.lane_reset_active())

    def core_edge(self, cycle, move=MOVE_NONE):
        """clk_core edge at time cycle; every rclk edge before it must be done."""
        time = exact(cycle)
        self.run_until(time)
        if _asserted(self.lane_resets, time - 1, time):
            self.read_reset_sync = [0, 0]
        if _asserted(self.core_resets, time - 1, time):
            self.core_reset_sync = [0, 0]
        held = self.read_reset_sync[1] == 0 or self.core_reset_sync[1] == 0
        synced_write = self.write_sync[1]
        synced_acknowledge = self.acknowledge_sync[1]
        refused = False
        loaded = False
        age = None
        latency = None
        fill = None

        if held:
            self.started = False
            self.read_count = 0
            self.request = 0
            self.busy = False
        else:
            if self.request and synced_acknowledge:
                self.request = 0
            busy = bool(self.request or synced_acknowledge)

            if not self.started:
                if move in (MOVE_RETARD, MOVE_ADVANCE):
                    refused = True
                if synced_write == self.threshold:
                    self.started = True
                    self.read_count = 0
                    self.moves = 0
                    self.underflow = False
                    self.overflow = False
                    self.previous_fill = self.threshold
                    fill = self.threshold
                    loaded, age, latency = self._load(time)
            else:
                fill = (synced_write - self.read_count) % self.depth
                if fill == self.illegal:
                    if self.previous_fill == self.lowest:
                        self.underflow = True
                    elif self.previous_fill == self.highest:
                        self.overflow = True
                    else:
                        # only a jump of more than one step lands here
                        offset = (self.previous_fill - self.threshold + self.depth // 2) % self.depth
                        if offset < self.depth // 2:
                            self.underflow = True
                        else:
                            self.overflow = True
                self.previous_fill = fill

                if move == MOVE_RECENTER:
                    self.started = False
                    self.read_count = 0
                elif move == MOVE_RETARD and not busy and self.moves + 1 <= self.limit:
                    self.moves += 1
                elif move == MOVE_ADVANCE and not busy and self.moves - 1 >= -self.limit:
                    self.moves -= 1
                    self.request = 1
                    loaded, age, latency = self._load(time)
                else:
                    refused = move in (MOVE_RETARD, MOVE_ADVANCE)
                    loaded, age, latency = self._load(time)
            self.busy = bool(self.request or synced_acknowledge)
        self.refused = refused

        # synchronizers and launches
        self.write_sync = [self.write_pointer.sample(time), self.write_sync[0]]
        self.acknowledge_sync = [self.acknowledge_line.sample(time), self.acknowledge_sync[0]]
        self.request_line.launch(time + self.request_delay, self.request)
        self.read_pointer.launch(time + self.read_delay, self.read_count % self.depth)
        lane_low = _asserted(self.lane_resets, time, time)
        core_low = _asserted(self.core_resets, time, time)
        self.read_reset_sync = [0 if lane_low else 1, 0 if lane_low else self.read_reset_sync[0]]
        self.core_reset_sync = [0 if core_low else 1, 0 if core_low else self.core_reset_sync[0]]
        if held:
            self.busy = False

        record = CoreRecord(cycle=cycle, valid=self.valid(), loaded=loaded,
                            payload=None if self.output is None else self.output.payload,
                            age=age, latency=latency,
                            pin=None if self.output is None else self.output.pin,
                            fill=fill, status=self.status(), move=move, refused=refused)
        self.records.append(record)
        return record

    def _load(self, time):
        entry = self.entries[self.read_count % self.depth]
        self.read_count += 1
        self.output = entry
        if entry is None:
            return True, None, None
        age = time - entry.write_time
        # band and output registers follow the read register
        latency = time + 2 - entry.input_time
        return True, age, latency


# =============================================================================
# Running lanes together
# =============================================================================

def run_lanes(lanes, cycles, controller=None, first_cycle=0):
    """controller(cycle, lanes) returns the move of each lane for that edge."""
    for cycle in range(first_cycle, first_cycle + cycles):
        moves = controller(cycle, lanes) if controller else [MOVE_NONE] * len(lanes)
        for lane, move in zip(lanes, moves):
            lane.core_edge(cycle, move)


def is_safe_age(age, depth):
    return age is not None and SAFE_AGE_MINIMUM <= age <= depth - HOLD_ALLOWANCE
