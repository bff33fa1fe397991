# =============================================================================
# egret_histogram_model.py
# Transition and error histograms of one lane
# =============================================================================

from dataclasses import dataclass

from egret_pin_model import PINS, gray_code, level_of_gray

# =============================================================================
# Constants
# =============================================================================

WORDS              = 128
USED_WORDS         = 120
WORDS_PER_PIN      = 12
TRANSITION_BINS    = 16
ERROR_BINS         = 8
BINS               = TRANSITION_BINS + ERROR_BINS
COUNTER_MAXIMUM    = (1 << 32) - 1
TRANSITION_SPAN    = 9
ERROR_SPAN         = 10


# =============================================================================
# Word map and sampling rule
# =============================================================================

def counter_location(pin, bin_index):
    """SRAM word and half of a counter, bins numbered as in HIST_INDEX."""
    if bin_index < TRANSITION_BINS:
        return WORDS_PER_PIN * pin + bin_index // 2, bin_index % 2
    error_bin = bin_index - TRANSITION_BINS
    return WORDS_PER_PIN * pin + 8 + error_bin // 2, error_bin % 2


def symbol_level(core_symbols, pin, symbol):
    return level_of_gray(core_symbols >> (20 * pin + 2 * symbol))


def transition_bin(core_symbols, pin, position):
    first = symbol_level(core_symbols, pin, position)
    second = symbol_level(core_symbols, pin, position + 1)
    return 4 * first + second


def error_bin(core_symbols, core_error, pin, position):
    level = symbol_level(core_symbols, pin, position)
    sign = (core_error >> position) & 1
    return TRANSITION_BINS + 2 * level + sign


@dataclass
class LaneWord:
    symbols: int
    error:   int
    pin:     int
    valid:   bool = True


class SamplingRule:
    """Rotation tracking and the choice of bin for each valid word."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.errors_turn = False
        self.transition_position = 0
        self.error_position = 0
        self.previous_pin = None

    def bin_of(self, word):
        if self.previous_pin is not None and word.pin < self.previous_pin:
            if self.errors_turn:
                self.error_position = (self.error_position + 1) % ERROR_SPAN
            else:
                self.transition_position = (self.transition_position + 1) % TRANSITION_SPAN
            self.errors_turn = not self.errors_turn
        self.previous_pin = word.pin
        if self.errors_turn:
            return error_bin(word.symbols, word.error, word.pin, self.error_position)
        return transition_bin(word.symbols, word.pin, self.transition_position)


def expected_samples(words):
    """(pin, bin) of every valid word, without pipeline drops."""
    rule = SamplingRule()
    return [(word.pin, rule.bin_of(word)) for word in words if word.valid]


# =============================================================================
# Engine with its read-modify-write pipeline
# =============================================================================

@dataclass
class Stage:
    word:  int
    half:  int
    value: int = 0


class HistogramEngine:
    """One clk_core edge per step(); word is the lane output during the cycle."""

    def __init__(self):
        self.memory = [[0, 0] for _ in range(WORDS)]
        self.rule = SamplingRule()
        self.sample_stage = None
        self.increment_stage = None
        self.write_stage = None
        self.clear_state = None
        self.clear_word = 0
        self.read_request = None
        self.read_result = None
        self.accepted = 0
        self.dropped = 0
        self.reset()

    # -------------------------------------------------------------------------
    # Control
    # -------------------------------------------------------------------------

    def reset(self):
        self.sample_stage = None
        self.increment_stage = None
        self.write_stage = None
        self.read_request = None
        self.clear_state = "write"
        self.clear_word = 0
        self.rule.reset()

    def clear(self):
        if self.clear_state is None:
            self.clear_state = "drain"

    def clearing(self):
        return self.clear_state is not None

    def request_read(self, pin, bin_index):
        assert pin < PINS and bin_index < BINS
        self.read_request = counter_location(pin, bin_index)
        self.read_result = None

    def _busy_words(self):
        return {stage.word for stage in (self.increment_stage, self.write_stage) if stage}

    # -------------------------------------------------------------------------
    # One clk_core edge
    # -------------------------------------------------------------------------

    def step(self, word=None, enabled=True):
        # write port
        if self.write_stage is not None:
            stage = self.write_stage
            self.memory[stage.word][stage.half] = stage.value
        elif self.clear_state == "write":
            self.memory[self.clear_word] = [0, 0]
            self.clear_word += 1
            if self.clear_word == WORDS:
                self.clear_state = None
                self.rule.reset()

        # increment
        following_write = None
        if self.increment_stage is not None:
            stage = self.increment_stage
            following_write = Stage(stage.word, stage.half, min(stage.value + 1, COUNTER_MAXIMUM))

        # read port
        following_increment = None
        busy_words = self._busy_words()
        request = self.read_request
        if request is not None and self.clear_state is None and request[0] not in busy_words:
            self.read_result = self.memory[request[0]][request[1]]
            self.read_request = None
            if self.sample_stage is not None:
                self.dropped += 1
        elif self.sample_stage is not None:
            stage = self.sample_stage
            if stage.word in busy_words:
                self.dropped += 1
            else:
                following_increment = Stage(stage.word, stage.half, self.memory[stage.word][stage.half])
                self.accepted += 1

        # sample register
        following_sample = None
        if self.clear_state is None and enabled and word is not None and word.valid:
            bin_index = self.rule.bin_of(word)
            following_sample = Stage(*counter_location(word.pin, bin_index))

        self.write_stage = following_write
        self.increment_stage = following_increment
        self.sample_stage = following_sample
        if (self.clear_state == "drain" and self.sample_stage is None
                and self.increment_stage is None and self.write_stage is None):
            self.clear_state = "write"
            self.clear_word = 0

    def idle(self, cycles=4):
        for _ in range(cycles):
            self.step()

    # -------------------------------------------------------------------------
    # Counters
    # -------------------------------------------------------------------------

    def counter(self, pin, bin_index):
        word, half = counter_location(pin, bin_index)
        return self.memory[word][half]

    def counters(self):
        return [[self.counter(pin, bin_index) for bin_index in range(BINS)] for pin in range(PINS)]


def histogram_counts(words, enabled=True, engine=None):
    """Counters [pin][bin] after the stream has passed and the pipeline drained."""
    engine = engine or HistogramEngine()
    while engine.clearing():
        engine.step()
    for word in words:
        engine.step(word, enabled)
    engine.idle()
    return engine.counters()


# =============================================================================
# Lane word helpers
# =============================================================================

def pack_core_symbols(levels_by_pin):
    """levels_by_pin[pin][symbol] to the Gray-coded core_symbols bus."""
    value = 0
    for pin, levels in enumerate(levels_by_pin):
        for symbol, level in enumerate(levels):
            value |= gray_code(level) << (20 * pin + 2 * symbol)
    return value


def pack_error(signs):
    value = 0
    for symbol, sign in enumerate(signs):
        value |= (sign & 1) << symbol
    return value
