# =============================================================================
# egret_pin_model.py
# Bit-exact pin loops of one lane
# =============================================================================

from dataclasses import dataclass, replace

# =============================================================================
# Constants
# =============================================================================

PINS             = 10
SYMBOLS          = 10
SLICER_CODES     = 7
LEVELS           = 4

SYMBOL_BITS      = 4
PIN_SYMBOL_BITS  = SYMBOLS * SYMBOL_BITS
PHY_SYMBOL_BITS  = PINS * PIN_SYMBOL_BITS
PHASE_CODE_BITS  = 7
SLICER_CODE_BITS = 6
PHY_PHASE_BITS   = PINS * PHASE_CODE_BITS
PHY_CODE_BITS    = PINS * SLICER_CODES * SLICER_CODE_BITS

RESET_LEVELS     = (512, 1536, 2560, 3584)
RESET_SHADOW     = (8, 24, 40, 56)
LEVEL_MAXIMUM    = 4095
INTEGRAL_MINIMUM = -32768
INTEGRAL_MAXIMUM = 32767
PHASE_MODULUS    = 65536
SHADOW_COUNT_MAX = 63

GRAY_OF_LEVEL    = (0b00, 0b01, 0b11, 0b10)
LEVEL_OF_GRAY    = (0, 1, 3, 2)

CONFIG_RESET     = 0x00014413


# =============================================================================
# Configuration
# =============================================================================

@dataclass(frozen=True)
class LaneConfig:
    phase_gain:    int  = 3
    integral_gain: int  = 1
    level_step:    int  = 4
    span:          int  = 20
    phase_hold:    bool = False
    level_hold:    bool = False

    @classmethod
    def from_register(cls, value):
        return cls(phase_gain=value & 0x7,
                   integral_gain=(value >> 4) & 0x7,
                   level_step=(value >> 8) & 0xF,
                   span=(value >> 12) & 0x3F,
                   phase_hold=bool((value >> 20) & 1),
                   level_hold=bool((value >> 21) & 1))

    def to_register(self):
        return (self.phase_gain
                | self.integral_gain << 4
                | self.level_step << 8
                | self.span << 12
                | int(self.phase_hold) << 20
                | int(self.level_hold) << 21)

    def packed(self):
        return (self.phase_gain
                | self.integral_gain << 3
                | self.level_step << 6
                | self.span << 10
                | int(self.phase_hold) << 16
                | int(self.level_hold) << 17)


DEFAULT_CONFIG = LaneConfig.from_register(CONFIG_RESET)


# =============================================================================
# Decoder
# =============================================================================

def decode_level(thermometer):
    return bin(thermometer & 0b111).count("1")


def gray_code(level):
    return GRAY_OF_LEVEL[level]


def level_of_gray(code):
    return LEVEL_OF_GRAY[code & 0b11]


def error_value(sign):
    return 1 if sign else -1


def pin_symbols(word, pin):
    fields = word >> (pin * PIN_SYMBOL_BITS)
    thermometers = tuple((fields >> (SYMBOL_BITS * s)) & 0b111 for s in range(SYMBOLS))
    signs = tuple((fields >> (SYMBOL_BITS * s + 3)) & 1 for s in range(SYMBOLS))
    return thermometers, signs


def pack_pin_symbols(thermometers, signs):
    word = 0
    for s in range(SYMBOLS):
        word |= (thermometers[s] & 0b111) << (SYMBOL_BITS * s)
        word |= (signs[s] & 1) << (SYMBOL_BITS * s + 3)
    return word


def pack_phy_symbols(pin_words):
    word = 0
    for pin, value in enumerate(pin_words):
        word |= value << (pin * PIN_SYMBOL_BITS)
    return word


# =============================================================================
# Timing detector
# =============================================================================

def pair_vote(level_a, sign_a, level_b, sign_b, shadow, span):
    if level_a == level_b:
        return 0
    if abs(shadow[level_a] - shadow[level_b]) < span:
        return 0
    direction = 1 if level_b > level_a else -1
    return -direction * (error_value(sign_a) + error_value(sign_b)) // 2


def detector_votes(levels, signs, previous_level, previous_sign, shadow, span):
    chain_levels = (previous_level,) + tuple(levels)
    chain_signs = (previous_sign,) + tuple(signs)
    return tuple(pair_vote(chain_levels[i], chain_signs[i],
                           chain_levels[i + 1], chain_signs[i + 1],
                           shadow, span)
                 for i in range(SYMBOLS))


def level_error_sums(levels, signs):
    sums = [0] * LEVELS
    for level, sign in zip(levels, signs):
        sums[level] += error_value(sign)
    return tuple(sums)


# =============================================================================
# Loop filter
# =============================================================================

def saturate16(value):
    return max(INTEGRAL_MINIMUM, min(INTEGRAL_MAXIMUM, value))


def integral_update(integral, vote_sum, integral_gain):
    return saturate16(integral + vote_sum * (1 << integral_gain))


def phase_update(phase, integral, vote_sum, phase_gain):
    # Python's >> floors negative values, which is floor(I / 256)
    return (phase + vote_sum * (1 << phase_gain) + (integral >> 8)) % PHASE_MODULUS


def phase_code(phase):
    return (phase >> 9) & 0x7F


# =============================================================================
# Level adaptation and slicer codes
# =============================================================================

def level_update(levels, sums, step):
    return tuple(max(0, min(LEVEL_MAXIMUM, level + step * total))
                 for level, total in zip(levels, sums))


def level_code(level):
    return (level >> 6) & 0x3F


def threshold_code(level_low, level_high):
    return ((level_low + level_high) >> 7) & 0x3F


def slicer_codes(levels):
    return (threshold_code(levels[0], levels[1]),
            threshold_code(levels[1], levels[2]),
            threshold_code(levels[2], levels[3]),
            level_code(levels[0]),
            level_code(levels[1]),
            level_code(levels[2]),
            level_code(levels[3]))


RESET_CODES = slicer_codes(RESET_LEVELS)


# =============================================================================
# Register pipeline of one pin
# =============================================================================

# None marks a register whose value is not yet defined (X in simulation).

@dataclass
class PinRegisters:
    input:     tuple = None
    decoded:   tuple = None
    previous:  tuple = None
    votes:     tuple = None
    sums:      tuple = None
    vote_sum:  int   = None
    levels:    tuple = None
    integral:  int   = None
    phase:     int   = None
    shadow:    tuple = None
    codes:     tuple = None
    phase_out: int   = None


def _reset_or(in_reset, reset_value, function, *inputs):
    if in_reset is None:
        return None
    if in_reset:
        return reset_value
    if any(value is None for value in inputs):
        return None
    return function(*inputs)


def _defined(function, *inputs):
    if any(value is None for value in inputs):
        return None
    return function(*inputs)


def _decode(input_fields):
    thermometers, signs = input_fields
    return tuple(decode_level(t) for t in thermometers), tuple(signs)


# =============================================================================
# Lane loop model
# =============================================================================

class LaneLoopModel:
    """Ten pin loops and the shadow counter of one lane, one rclk edge per call.

    reset_datapath: the vote, error-sum and vote-sum registers take a
    synchronous reset to zero rather than running freely.
    reset_outputs: the slicer code and phase code registers take a
    synchronous reset (reset codes, phase code 0).
    """

    def __init__(self, config=DEFAULT_CONFIG, reset_datapath=False, reset_outputs=False):
        self.config = config
        self.reset_datapath = reset_datapath
        self.reset_outputs = reset_outputs
        self.synchronizer = [None, None]
        self.counter = None
        self.pins = [PinRegisters() for _ in range(PINS)]
        self.edges = 0

    # -------------------------------------------------------------------------
    # Outputs as they are between edges
    # -------------------------------------------------------------------------

    def phase_output(self, pin):
        return self.pins[pin].phase_out

    def threshold_output(self, pin):
        return self.pins[pin].codes

    def phy_phase(self):
        word = 0
        for pin in range(PINS):
            code = self.pins[pin].phase_out
            if code is None:
                return None
            word |= code << (PHASE_CODE_BITS * pin)
        return word

    def phy_threshold(self):
        word = 0
        for pin in range(PINS):
            codes = self.pins[pin].codes
            if codes is None:
                return None
            for c, code in enumerate(codes):
                word |= code << (SLICER_CODE_BITS * (SLICER_CODES * pin + c))
        return word

    def in_reset(self):
        stage = self.synchronizer[1]
        return None if stage is None else stage == 0

    def load_config(self, config):
        self.config = config

    # -------------------------------------------------------------------------
    # One rclk edge
    # -------------------------------------------------------------------------

    def edge(self, symbols, reset_n=1, unknown_mask=0):
        # raw reset asserts the synchronizer asynchronously, ahead of the edge
        if not reset_n:
            self.synchronizer = [0, 0]
        in_reset = self.in_reset()
        if in_reset:
            self.config = DEFAULT_CONFIG
        config = self.config

        counter = self.counter
        load_shadow = None if counter is None else counter == SHADOW_COUNT_MAX
        self.counter = _reset_or(in_reset, 0, lambda value: (value + 1) & 0x3F, counter)

        for pin in range(PINS):
            pin_mask = (unknown_mask >> (pin * PIN_SYMBOL_BITS)) & ((1 << PIN_SYMBOL_BITS) - 1)
            if pin_mask:
                fields = None
            else:
                fields = pin_symbols(symbols, pin)
            self.pins[pin] = self._pin_edge(self.pins[pin], fields, in_reset, load_shadow, config)

        if reset_n:
            self.synchronizer = [1, self.synchronizer[0]]
        self.edges += 1

    def _pin_edge(self, current, fields, in_reset, load_shadow, config):
        following = PinRegisters()
        datapath_reset = in_reset if self.reset_datapath else False
        output_reset = in_reset if self.reset_outputs else False

        # edge 5: phase code output
        following.phase_out = _reset_or(output_reset, 0, phase_code, current.phase)

        # edge 4: slicer codes, integral and phase accumulators
        following.codes = _reset_or(output_reset, RESET_CODES, slicer_codes, current.levels)
        if in_reset is None:
            following.integral = None
            following.phase = None
        elif in_reset:
            following.integral = 0
            following.phase = 0
        elif config.phase_hold:
            following.integral = current.integral
            following.phase = current.phase
        else:
            following.integral = _defined(
                lambda i, v: integral_update(i, v, config.integral_gain),
                current.integral, current.vote_sum)
            following.phase = _defined(
                lambda p, i, v: phase_update(p, i, v, config.phase_gain),
                current.phase, current.integral, current.vote_sum)

        # edge 3: vote sum and level estimates
        following.vote_sum = _reset_or(datapath_reset, 0, sum, current.votes)
        if in_reset is None:
            following.levels = None
        elif in_reset:
            following.levels = RESET_LEVELS
        elif config.level_hold:
            following.levels = current.levels
        else:
            following.levels = _defined(
                lambda levels, sums: level_update(levels, sums, config.level_step),
                current.levels, current.sums)

        # edge 2: votes and per-level error sums
        following.votes = _reset_or(
            datapath_reset, (0,) * SYMBOLS,
            lambda decoded, previous, shadow: detector_votes(
                decoded[0], decoded[1], previous[0], previous[1], shadow, config.span),
            current.decoded, current.previous, current.shadow)
        following.sums = _reset_or(
            datapath_reset, (0,) * LEVELS,
            lambda decoded: level_error_sums(decoded[0], decoded[1]),
            current.decoded)

        # edge 1: decode and previous symbol 9
        following.previous = _reset_or(
            in_reset, (0, 0),
            lambda decoded: (decoded[0][SYMBOLS - 1], decoded[1][SYMBOLS - 1]),
            current.decoded)
        following.decoded = _defined(_decode, current.input)

        # edge 0: input register
        following.input = fields

        # shadow copy of the level codes
        if in_reset is None:
            following.shadow = None
        elif in_reset:
            following.shadow = RESET_SHADOW
        elif load_shadow is None:
            following.shadow = None
        elif load_shadow:
            following.shadow = _defined(
                lambda levels: tuple(level_code(level) for level in levels), current.levels)
        else:
            following.shadow = current.shadow

        return following


# =============================================================================
# Trace lines
# =============================================================================

def hex_digits(bits):
    return (bits + 3) // 4


def format_trace_line(edge, reset_n, symbols, phase, threshold):
    def field(value, bits):
        if value is None:
            return "x" * hex_digits(bits)
        return format(value, "0%dx" % hex_digits(bits))
    return "TRACE %d %d %s %s %s" % (edge, reset_n,
                                     field(symbols, PHY_SYMBOL_BITS),
                                     field(phase, PHY_PHASE_BITS),
                                     field(threshold, PHY_CODE_BITS))


class ChannelStimulus:
    """Closed-loop PAM4 source that answers the model's slicer and phase codes.

    Each pin has a true sampling phase that rotates by phase_rate codes per
    cycle. A sample taken late on a rising edge lands high, so the timing loop
    sees the usual sign of error and the phase code follows the rotation.
    """

    def __init__(self, generator, amplitudes=(640, 1480, 2450, 3380), noise=110.0,
                 phase_rate=0.02, slope=12.0, bubble_rate=0.01):
        self.generator = generator
        self.amplitudes = amplitudes
        self.noise = noise
        self.phase_rate = phase_rate
        self.slope = slope
        self.bubble_rate = bubble_rate
        self.true_phase = [generator.uniform(-4, 4) % 128 for _ in range(PINS)]
        self.last_level = [0] * PINS

    def word(self, model):
        word = 0
        for pin in range(PINS):
            self.true_phase[pin] = (self.true_phase[pin] + self.phase_rate) % 128
            code = model.phase_output(pin)
            codes = model.threshold_output(pin) or RESET_CODES
            error = ((0 if code is None else code) - self.true_phase[pin] + 64) % 128 - 64
            thresholds = [64 * c + 32 for c in codes[:3]]
            references = [64 * c + 32 for c in codes[3:]]
            thermometers = []
            signs = []
            previous = self.last_level[pin]
            for _ in range(SYMBOLS):
                level = self.generator.randrange(LEVELS)
                direction = (level > previous) - (level < previous)
                amplitude = (self.amplitudes[level] + self.generator.gauss(0.0, self.noise)
                             + self.slope * error * direction)
                thermometer = sum(1 << i for i in range(3) if amplitude > thresholds[i])
                if thermometer == 0b011 and self.generator.random() < self.bubble_rate:
                    thermometer = 0b101
                decided = decode_level(thermometer)
                thermometers.append(thermometer)
                signs.append(1 if amplitude > references[decided] else 0)
                previous = level
            self.last_level[pin] = previous
            word |= pack_pin_symbols(thermometers, signs) << (pin * PIN_SYMBOL_BITS)
        return word


def generate_trace(generator, edges, reset_edges=4, config=DEFAULT_CONFIG,
                   reset_datapath=False, reset_outputs=False, **channel):
    model = LaneLoopModel(config, reset_datapath, reset_outputs)
    stimulus = ChannelStimulus(generator, **channel)
    lines = []
    for edge in range(edges):
        reset_n = 0 if edge < reset_edges else 1
        symbols = stimulus.word(model)
        lines.append(format_trace_line(edge, reset_n, symbols,
                                       model.phy_phase(), model.phy_threshold()))
        model.edge(symbols, reset_n)
    lines.append("TRACE_END")
    return lines
