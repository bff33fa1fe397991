# =============================================================================
# test_model.py
# Hand-computed checks of the reference model
# =============================================================================

import os
import random
import subprocess
import sys
from fractions import Fraction

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from egret_model import *  # noqa: E402,F403

CHECK_TRACE = os.path.join(ROOT, "scripts", "check_trace.py")
DEPTHS = (6, 8, 10)


# =============================================================================
# Helpers
# =============================================================================

IDEAL = (0b000, 0b001, 0b011, 0b111)


def pin_word(levels, signs):
    return pack_pin_symbols([IDEAL[level] for level in levels], signs)


def same_on_every_pin(levels, signs):
    return pack_phy_symbols([pin_word(levels, signs)] * PINS)


# levels 0,3,3,...; signs 1,1,0,...: one rising pair (s0, s1) that votes -1,
# S0 = +1 and S3 = 1 - 8 = -7
STEADY_LEVELS = (0, 3, 3, 3, 3, 3, 3, 3, 3, 3)
STEADY_SIGNS = (1, 1, 0, 0, 0, 0, 0, 0, 0, 0)
STEADY_WORD = same_on_every_pin(STEADY_LEVELS, STEADY_SIGNS)


def run_steady(edges, reset_edges=4, **options):
    lane = LaneLoopModel(**options)
    history = []
    for edge in range(edges):
        history.append((lane.phase_output(0), lane.threshold_output(0)))
        lane.edge(STEADY_WORD, 0 if edge < reset_edges else 1)
    return lane, history


# =============================================================================
# Decoder
# =============================================================================

@pytest.mark.parametrize("thermometer, level", [
    (0b000, 0), (0b001, 1), (0b011, 2), (0b111, 3),
    (0b010, 1), (0b100, 1), (0b101, 2), (0b110, 2),
])
def test_decoder_counts_ones_with_bubble(thermometer, level):
    assert decode_level(thermometer) == level


def test_gray_code_table():
    assert [gray_code(level) for level in range(4)] == [0b00, 0b01, 0b11, 0b10]
    assert [level_of_gray(gray_code(level)) for level in range(4)] == [0, 1, 2, 3]


def test_phy_symbol_fields():
    # pin 2, symbol 7: thermometer at [40*2+4*7+2 : 108], sign at bit 111
    word = (0b101 << 108) | (1 << 111)
    thermometers, signs = pin_symbols(word, 2)
    assert thermometers[7] == 0b101 and signs[7] == 1
    assert sum(thermometers) == 0b101 and sum(signs) == 1


# =============================================================================
# Timing detector
# =============================================================================

def test_vote_signs():
    shadow = RESET_SHADOW
    # rising 0 to 3, both above: sample late, vote -1
    assert pair_vote(0, 1, 3, 1, shadow, 20) == -1
    # rising, both below: vote +1
    assert pair_vote(0, 0, 3, 0, shadow, 20) == 1
    # falling 3 to 0, both above: vote +1
    assert pair_vote(3, 1, 0, 1, shadow, 20) == 1
    # falling, both below: vote -1
    assert pair_vote(3, 0, 0, 0, shadow, 20) == -1
    # disagreeing signs and equal levels give no vote
    assert pair_vote(0, 1, 3, 0, shadow, 20) == 0
    assert pair_vote(2, 1, 2, 1, shadow, 0) == 0


def test_span_qualification_on_shadow_codes():
    # reset shadow codes step by 16, so span 20 needs two levels of swing
    assert pair_vote(1, 1, 2, 1, RESET_SHADOW, 20) == 0
    assert pair_vote(1, 1, 3, 1, RESET_SHADOW, 20) == -1
    assert pair_vote(1, 1, 2, 1, RESET_SHADOW, 16) == -1
    assert pair_vote(1, 1, 2, 1, RESET_SHADOW, 17) == 0
    shadow = (8, 28, 47, 56)
    assert pair_vote(0, 0, 1, 0, shadow, 20) == 1
    assert pair_vote(1, 0, 2, 0, shadow, 20) == 0


def test_detector_pairs_with_previous_symbol():
    levels = (3,) * 10
    signs = (0,) * 10
    # previous symbol 0 rising into symbol 0, both below: +1
    votes = detector_votes(levels, signs, 0, 0, RESET_SHADOW, 20)
    assert votes == (1,) + (0,) * 9
    votes = detector_votes(levels, signs, 3, 0, RESET_SHADOW, 20)
    assert sum(votes) == 0


def test_alternating_word_vote_sum():
    levels = (0, 3) * 5
    signs = (1,) * 10
    # five rising pairs vote -1, four falling +1, previous 3 to 0 falling +1
    assert sum(detector_votes(levels, signs, 3, 1, RESET_SHADOW, 20)) == 0
    assert sum(detector_votes(levels, signs, 0, 0, RESET_SHADOW, 20)) == -1


def test_level_error_sums():
    assert level_error_sums(STEADY_LEVELS, STEADY_SIGNS) == (1, 0, 0, -7)
    assert level_error_sums((2,) * 10, (1,) * 10) == (0, 0, 10, 0)


# =============================================================================
# Loop filter
# =============================================================================

def test_integral_saturates():
    assert integral_update(32760, 10, 1) == 32767
    assert integral_update(-32760, -10, 7) == -32768
    assert integral_update(100, -3, 2) == 88
    assert integral_update(32767, 0, 7) == 32767


def test_phase_wraps_and_floors_integral():
    assert phase_update(65530, 0, 2, 3) == 10
    assert phase_update(5, 0, -1, 3) == 65533
    assert phase_update(0, -1, 0, 0) == 65535
    assert phase_update(0, -256, 0, 0) == 65535
    assert phase_update(0, -257, 0, 0) == 65534
    assert phase_update(0, 255, 0, 0) == 0
    assert phase_update(0, 256, 0, 0) == 1
    assert phase_update(0, 32767, 0, 0) == 127
    assert phase_update(0, -32768, 0, 0) == 65536 - 128


def test_phase_code_bits():
    assert phase_code(511) == 0
    assert phase_code(512) == 1
    assert phase_code(65535) == 127


# =============================================================================
# Level adaptation and slicer codes
# =============================================================================

def test_level_clamp():
    assert level_update((10, 4090, 2000, 0), (-10, 10, 0, -1), 4) == (0, 4095, 2000, 0)
    assert level_update((1000,) * 4, (10, -10, 1, 0), 15) == (1150, 850, 1015, 1000)
    assert level_update((1000,) * 4, (10, -10, 1, 0), 0) == (1000,) * 4


def test_threshold_rounding():
    assert threshold_code(575, 1600) == 16
    assert threshold_code(576, 1600) == 17
    assert threshold_code(4095, 4095) == 63
    assert threshold_code(0, 127) == 0
    assert level_code(575) == 8
    assert level_code(576) == 9
    assert level_code(4095) == 63


def test_reset_codes():
    assert RESET_CODES == (16, 32, 48, 8, 24, 40, 56)
    assert tuple(level_code(level) for level in RESET_LEVELS) == RESET_SHADOW


# =============================================================================
# Pin pipeline
# =============================================================================

def test_reset_synchronizer_release():
    lane = LaneLoopModel()
    lane.edge(0, 0)
    assert lane.in_reset()
    lane.edge(0, 1)
    assert lane.in_reset()
    lane.edge(0, 1)
    assert not lane.in_reset()
    lane.edge(0, 0)
    assert lane.in_reset()


def test_steady_word_loop_by_hand():
    # raw reset low at edges 0..3, so edge 6 is the first edge out of reset
    lane, history = run_steady(9)
    # I = -2, -4, -6 and P = 65528, 65519, 65510 after edges 6, 7, 8
    assert lane.pins[0].integral == -6
    assert lane.pins[0].phase == 65510
    assert history[7][0] == 0
    assert history[8][0] == 127
    # L0 += 4 and L3 -= 28 per edge from edge 6
    assert history[7][1] == RESET_CODES
    assert history[8][1] == (16, 32, 47, 8, 24, 40, 55)
    assert lane.pins[0].levels == (524, 1536, 2560, 3500)


def test_outputs_undefined_until_reset():
    lane = LaneLoopModel()
    for _ in range(6):
        lane.edge(STEADY_WORD, 1)
    assert lane.phase_output(0) is None and lane.threshold_output(0) is None
    lane, history = run_steady(3)
    assert history[1] == (None, None)
    assert history[2] == (0, RESET_CODES)


def test_datapath_reset_option_starts_later():
    lane, _ = run_steady(9, reset_datapath=True)
    # V and S registers hold zero at edge 6; L moves from edge 7, I from edge 8
    assert lane.pins[0].integral == -2
    assert lane.pins[0].levels == (520, 1536, 2560, 3528)


# Raw reset low at edges 0 to 3, so edges 0 to 5 are in reset and edge 6 is
# the first edge out of it. Only a word loaded at one of the last four edges in
# reset reaches I and P, and only one of the last three reaches the estimates.
@pytest.mark.parametrize("loud_edge, reaches_integral, reaches_levels", [
    (0, False, False), (1, False, False), (2, True, False),
    (3, True, True), (4, True, True), (5, True, True),
])
def test_words_loaded_in_reset(loud_edge, reaches_integral, reaches_levels):
    quiet = same_on_every_pin((1,) * 10, (0, 1) * 5)
    loud = same_on_every_pin((0, 3, 3, 0, 0, 3, 3, 0, 0, 3), (0, 0, 1, 1, 0, 0, 1, 1, 0, 1))

    def run(loud_at):
        lane = LaneLoopModel()
        states = []
        for edge in range(16):
            assert lane.in_reset() is (None if edge < 1 else edge < 6)
            lane.edge(loud if edge == loud_at else quiet, 0 if edge < 4 else 1)
            states.append((lane.pins[0].integral, lane.pins[0].phase, lane.pins[0].levels))
        return states

    base = run(None)
    changed = run(loud_edge)
    assert changed[:6] == base[:6]
    assert (changed[-1][:2] != base[-1][:2]) is reaches_integral
    assert (changed[-1][2] != base[-1][2]) is reaches_levels


def test_words_in_reset_use_reset_shadow_and_default_span():
    # levels 1 and 2 differ by 16 codes after reset: span 20 passes no vote,
    # span 16 would
    word = same_on_every_pin((1, 2) * 5, (0,) * 10)
    lane = LaneLoopModel(LaneConfig(span=16))
    for edge in range(9):
        lane.edge(word, 0 if edge < 4 else 1)
    assert lane.pins[0].shadow == RESET_SHADOW
    assert lane.pins[0].integral == 0


def test_phase_latency_five_edges():
    config = LaneConfig(phase_gain=7, integral_gain=0, level_step=15)
    # quiet: no transitions and S = 0; loud: five pairs that all vote +1
    quiet = same_on_every_pin((1,) * 10, (0, 1) * 5)
    loud = same_on_every_pin((0, 3, 3, 0, 0, 3, 3, 0, 0, 3), (0, 0, 1, 1, 0, 0, 1, 1, 0, 0))

    def run(loud_edge):
        lane = LaneLoopModel()
        outputs = []
        for edge in range(30):
            if edge == 6:
                lane.load_config(config)
            lane.edge(loud if edge == loud_edge else quiet, 0 if edge < 4 else 1)
            outputs.append((lane.phase_output(0), lane.threshold_output(0),
                            lane.pins[0].phase, lane.pins[0].levels))
        return outputs

    base = run(None)
    changed = run(12)

    def first_difference(index):
        return next(edge for edge in range(30) if base[edge][index] != changed[edge][index])
    # outputs[e] holds the registers just after edge e
    assert first_difference(2) == 12 + 4
    assert first_difference(0) == 12 + 5
    assert first_difference(3) == 12 + 3
    assert first_difference(1) == 12 + 4


def test_shadow_loads_at_count_63():
    lane = LaneLoopModel()
    for edge in range(69):
        lane.edge(STEADY_WORD, 0 if edge < 4 else 1)
    assert lane.pins[0].shadow == RESET_SHADOW
    # after edge 68 the estimates have taken 63 updates: L0 = 764, L3 = 1820
    assert lane.pins[0].levels == (764, 1536, 2560, 1820)
    lane.edge(STEADY_WORD, 1)
    assert lane.pins[0].shadow == (11, 24, 40, 28)
    assert lane.counter == 0
    # codes 11 and 28 now differ by 17, below span 20: the votes stop
    for _ in range(3):
        lane.edge(STEADY_WORD, 1)
    assert lane.pins[0].vote_sum == 0


def test_holds():
    held = LaneConfig(phase_hold=True, level_hold=True)
    lane = LaneLoopModel()
    for edge in range(12):
        lane.edge(STEADY_WORD, 0 if edge < 4 else 1)
    lane.load_config(held)
    snapshot = (lane.pins[0].integral, lane.pins[0].phase, lane.pins[0].levels)
    for _ in range(5):
        lane.edge(STEADY_WORD, 1)
    assert (lane.pins[0].integral, lane.pins[0].phase, lane.pins[0].levels) == snapshot


def test_lane_reset_restores_default_config():
    lane = LaneLoopModel(LaneConfig(level_step=0))
    lane.edge(0, 0)
    assert lane.config == DEFAULT_CONFIG


def test_config_layouts():
    assert DEFAULT_CONFIG == LaneConfig(3, 1, 4, 20, False, False)
    assert DEFAULT_CONFIG.to_register() == 0x00014413
    assert DEFAULT_CONFIG.packed() == 3 | 1 << 3 | 4 << 6 | 20 << 10
    full = LaneConfig(7, 7, 15, 63, True, True)
    assert full.to_register() == CONFIG_MASK
    assert full.packed() == 0x3FFFF


def test_phy_output_bit_placement():
    lane = LaneLoopModel()
    for pin in range(PINS):
        lane.pins[pin].phase_out = 0
        lane.pins[pin].codes = (0,) * 7
    lane.pins[3].phase_out = 0x55
    lane.pins[4].codes = (0, 0, 0, 0, 0, 0x2A, 0)
    assert lane.phy_phase() == 0x55 << 21
    assert lane.phy_threshold() == 0x2A << (42 * 4 + 6 * 5)


# =============================================================================
# Elastic buffer
# =============================================================================

TABLE = {
    6:  (1, 2, (2.5, 3.5), (0.5, 1.5), (4.5, 5.5)),
    8:  (2, 3, (3.5, 4.5), (0.5, 1.5), (6.5, 7.5)),
    10: (3, 4, (4.5, 5.5), (0.5, 1.5), (8.5, 9.5)),
}


def exact_pair(pair):
    return tuple(Fraction(str(value)) for value in pair)


@pytest.mark.parametrize("depth", DEPTHS)
def test_derived_figures_table(depth):
    figures = derived_figures(depth)
    threshold, moves, centered, advance_end, retard_end = TABLE[depth]
    assert figures["threshold"] == threshold
    assert figures["moves"] == moves
    assert figures["centered"] == exact_pair(centered)
    assert figures["advance_end"] == exact_pair(advance_end)
    assert figures["retard_end"] == exact_pair(retard_end)
    assert figures["advance_guard"] == Fraction("0.16")
    assert figures["oldest_age"] == depth - Fraction("0.16")
    assert figures["retard_guard"] == Fraction("0.07")
    assert figures["latency"] == (Fraction(depth, 2) + Fraction(7, 2), Fraction(depth, 2) + Fraction(9, 2))
    assert figures["latency"][1] + WRITE_DELAY_MAX < figures["latency_limit"]
    assert legal_fills(depth).count(illegal_fill(depth)) == 0
    assert len(set(legal_fills(depth))) == depth - 1


def test_cycle_fractions_from_picoseconds():
    assert round(SETTLE_PS / PERIOD_PS, 2) == SAFE_AGE_MINIMUM
    assert round(HOLD_SKEW_PS / PERIOD_PS, 2) == HOLD_ALLOWANCE


def move_walker(direction, count, first_cycle=20):
    state = {"left": count, "last": -10}

    def controller(cycle, lanes):
        lane = lanes[0]
        if cycle < first_cycle or state["left"] == 0 or lane.busy or cycle - state["last"] < 2:
            return [MOVE_NONE]
        state["left"] -= 1
        state["last"] = cycle
        return [direction]
    return controller


def steady_ages(lane, after):
    return {record.age for record in lane.records if record.loaded and record.cycle >= after}


PHASES = [Fraction(i, 8) for i in range(8)] + [Fraction(1, 3)]
DELAYS = [Fraction(0), Fraction("0.2"), WRITE_DELAY_MAX]


@pytest.mark.parametrize("depth", DEPTHS)
def test_centered_and_end_ages(depth):
    figures = derived_figures(depth)
    windows = {MOVE_NONE: figures["centered"], MOVE_RETARD: figures["retard_end"],
               MOVE_ADVANCE: figures["advance_end"]}
    for delay in DELAYS:
        for phase in PHASES:
            for direction, window in windows.items():
                lane = BufferLane(depth, phase=phase, write_delay=delay)
                run_lanes([lane], 100, move_walker(direction, figures["moves"]))
                ages = steady_ages(lane, 80)
                assert len(ages) == 1
                age = ages.pop()
                assert window[0] + delay <= age < window[1] + delay
                assert is_safe_age(age, depth)
                assert all(record.valid for record in lane.records[12:])
                assert not any(record.refused for record in lane.records)


@pytest.mark.parametrize("depth", DEPTHS)
def test_start_fill_and_read_latency(depth):
    figures = derived_figures(depth)
    for delay in DELAYS:
        for phase in PHASES:
            lane = BufferLane(depth, phase=phase, write_delay=delay)
            run_lanes([lane], 40)
            start = next(record for record in lane.records if record.loaded)
            assert start.fill == start_threshold(depth)
            assert start.payload == 0 and start.pin == 0
            for record in lane.records:
                if record.loaded:
                    low, high = figures["latency"]
                    assert low + delay <= record.latency < high + delay
                    assert record.latency < figures["latency_limit"]


@pytest.mark.parametrize("depth", DEPTHS)
def test_move_refusals(depth):
    limit = move_limit(depth)
    plan = {5: MOVE_RETARD}
    plan.update({30 + 20 * i: MOVE_RETARD for i in range(limit + 1)})
    plan[200] = MOVE_ADVANCE
    plan[201] = MOVE_ADVANCE
    plan[202] = MOVE_RETARD
    plan[240] = MOVE_RECENTER
    lane = BufferLane(depth, phase=Fraction(1, 4))
    run_lanes([lane], 300, lambda cycle, lanes: [plan.get(cycle, MOVE_NONE)])
    refused = [record.cycle for record in lane.records if record.refused]
    # before start, one past the limit, and both moves while the advance is busy
    assert refused == [5, 30 + 20 * limit, 201, 202]
    recenter = lane.records[240]
    assert not recenter.refused and not recenter.valid
    assert lane.records[-1].valid
    assert lane.skipped == 1


@pytest.mark.parametrize("depth", DEPTHS)
def test_word_sequence_through_moves(depth):
    limit = move_limit(depth)
    plan = {40: MOVE_RETARD, 80: MOVE_ADVANCE, 120: MOVE_ADVANCE}
    lane = BufferLane(depth, phase=Fraction(3, 5), write_delay=Fraction(1, 10))
    run_lanes([lane], 200, lambda cycle, lanes: [plan.get(cycle, MOVE_NONE)])
    payloads = [record.payload for record in lane.records if record.valid]
    steps = [b - a for a, b in zip(payloads, payloads[1:])]
    # one repeated word for the retard, one dropped word per advance
    assert steps.count(0) == 1
    assert steps.count(2) == 2
    assert set(steps) == {0, 1, 2}
    assert limit >= 2


def drift_run(depth, direction, rate, phase, delay):
    figures = derived_figures(depth)
    start = 120

    def phase_of(k):
        return phase + (rate * (k - start) if k > start else 0)
    lane = BufferLane(depth, phase=phase_of, write_delay=delay)
    run_lanes([lane], 480, move_walker(direction, figures["moves"]))
    flags = [record for record in lane.records
             if record.status & (1 << STATUS_UNDERFLOW | 1 << STATUS_OVERFLOW)]
    return lane, flags, start


@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("direction, rate, flag", [
    (MOVE_ADVANCE, Fraction(1, 200), STATUS_UNDERFLOW),
    (MOVE_RETARD, Fraction(-1, 200), STATUS_OVERFLOW),
])
def test_flag_raised_before_unsafe_read(depth, direction, rate, flag):
    figures = derived_figures(depth)
    tolerances = []
    for delay in (Fraction(0), WRITE_DELAY_MAX):
        for phase in [Fraction(i, 6) for i in range(6)]:
            lane, flags, start = drift_run(depth, direction, rate, phase, delay)
            assert flags, "drift past the end raised no flag"
            first = flags[0]
            assert first.status & (1 << flag)
            assert not first.valid
            for record in lane.records[start:first.cycle + 1]:
                if record.loaded:
                    assert is_safe_age(record.age, depth)
            # drift taken before the flag is the distance to the bin edge
            age = lane.records[start].age
            if direction == MOVE_ADVANCE:
                distance = age - (figures["advance_end"][0] + delay)
            else:
                distance = figures["retard_end"][1] + delay - age
            taken = abs(rate) * (first.cycle - start)
            assert 0 <= distance <= 1
            assert abs(taken - distance) <= Fraction(3, 100)
            tolerances.append(taken)
    assert abs(sum(tolerances) / len(tolerances) - Fraction(1, 2)) < Fraction(1, 10)


def test_flag_holds_until_next_start():
    depth = 8
    lane, flags, start = drift_run(depth, MOVE_ADVANCE, Fraction(1, 200), Fraction(1, 2), 0)
    first = flags[0].cycle
    assert all(record.status & (1 << STATUS_UNDERFLOW) for record in lane.records[first:])
    lane.core_edge(480, MOVE_RECENTER)
    run_lanes([lane], 30, first_cycle=481)
    assert lane.records[-1].valid
    assert not lane.records[-1].status & (1 << STATUS_UNDERFLOW)


@pytest.mark.parametrize("depth", DEPTHS)
def test_lane_reset_recenters(depth):
    lane = BufferLane(depth, phase=Fraction(2, 7), lane_resets=[(60, 85)])
    plan = {20: MOVE_RETARD, 30: MOVE_RETARD}
    run_lanes([lane], 200, lambda cycle, lanes: [plan.get(cycle, MOVE_NONE)])
    assert lane.records[60].valid is False
    assert lane.records[60].status & (1 << STATUS_LANE_RESET)
    ages = steady_ages(lane, 150)
    centered = derived_figures(depth)["centered"]
    assert len(ages) == 1 and centered[0] <= ages.pop() < centered[1]
    restart = next(record for record in lane.records[60:] if record.loaded)
    assert restart.pin == 0 and restart.fill == start_threshold(depth)


# =============================================================================
# Alignment
# =============================================================================

def check_aligned(alignment, cycles):
    result = alignment.results[0]
    assert result.aligned and not result.failed
    assert result.final_offsets == [0] * LANES
    first = alignment.aligned_history.index(True)
    for cycle in range(first, cycles):
        payloads = {lane.records[cycle].payload for lane in alignment.lanes}
        assert len(payloads) == 1
    return result


def test_training_word_pattern():
    training = pack_core_symbols([[3] * 10, [0] * 10] + [[1] * 10] * 8)
    assert is_training_word(training)
    assert not is_training_word(pack_core_symbols([[3] * 9 + [2], [0] * 10]))
    assert not is_training_word(pack_core_symbols([[3] * 10, [0] * 9 + [1]]))
    assert not is_training_word(pack_core_symbols([[0] * 10, [3] * 10]))


def test_offset_wrap_and_target():
    assert lane_offsets([5, 9, 1, 31, 20, 5, 5, 5]) == [0, 4, -4, -6, 15, 0, 0, 0]
    assert wrap_offset(16) == -16 and wrap_offset(-17) == 15
    assert alignment_target([0, 3]) == 1
    assert alignment_target([-3, 0]) == -2
    assert move_plan([0, 0, 0, 0, 0, 0, 0, 6]) == [3] * 7 + [-3]


@pytest.mark.parametrize("depth", DEPTHS)
@pytest.mark.parametrize("pattern", ["seven_early", "seven_late", "reference_early", "reference_late"])
def test_dr2_seven_against_one(depth, pattern):
    spread = depth - 2
    layouts = {
        "seven_early":     [0] * 7 + [spread],
        "seven_late":      [spread] * 7 + [0],
        "reference_early": [0] + [spread] * 7,
        "reference_late":  [spread] + [0] * 7,
    }
    skews = [Fraction(s) + Fraction(3, 10) for s in layouts[pattern]]
    alignment = align_lanes(depth, skews, cycles=360)
    result = check_aligned(alignment, 360)
    assert max(abs(count) for count in result.plan) == depth // 2 - 1
    assert result.moves_taken == [abs(count) for count in result.plan]
    assert result.refusals == [0] * LANES


@pytest.mark.parametrize("depth", DEPTHS)
def test_dr7_offsets_unambiguous(depth):
    spread = depth - 2
    for reference in (0, spread):
        layout = [reference] + [0, spread, 1, spread - 1, 2, 0, spread]
        skews = [Fraction(s) + Fraction(7, 10) for s in layout]
        alignment = align_lanes(depth, skews, cycles=360)
        result = check_aligned(alignment, 360)
        assert result.offsets == [s - reference for s in layout]
        assert 2 * spread < TRAINING_PERIOD


def test_dr7_short_period_aliases():
    # with a 16-cycle period, a spread of 8 wraps to -8 and the midpoint is wrong
    layout = [0] * 7 + [8]
    skews = [Fraction(s) + Fraction(7, 10) for s in layout]
    alignment = align_lanes(10, skews, cycles=360, period=16, train=False)
    result = alignment.results[0]
    assert result.offsets[7] == -8
    assert result.plan == [-4] * 7 + [4]
    # the second measurement aliases too: lane 7 ends one period behind
    last = [lane.records[-1].payload for lane in alignment.lanes]
    assert last[0] - last[7] == 16


@pytest.mark.parametrize("depth", DEPTHS)
def test_alignment_with_random_skews(depth):
    generator = random.Random(depth)
    for _ in range(3):
        skews = [Fraction(generator.randrange(0, 100 * (depth - 2) - 34), 100) for _ in range(LANES)]
        delays = [Fraction(generator.randrange(0, 35), 100) for _ in range(LANES)]
        alignment = align_lanes(depth, skews, cycles=360, write_delays=delays)
        result = check_aligned(alignment, 360)
        assert max(result.offsets) - min(result.offsets) <= depth - 2
        assert max(abs(count) for count in result.plan) <= depth // 2 - 1
        assert result.refusals == [0] * LANES
        for lane in alignment.lanes:
            assert all(is_safe_age(record.age, depth) for record in lane.records[300:] if record.loaded)


@pytest.mark.parametrize("depth", DEPTHS)
def test_realignment_after_lane_reset(depth):
    spread = depth - 2
    skews = [Fraction(s) + Fraction(3, 10) for s in [0] * 7 + [spread]]
    resets = [()] * 7 + [((300, 325),)]
    alignment = align_lanes(depth, skews, cycles=700, lane_resets=resets)
    assert len(alignment.results) == 2
    first, second = alignment.results
    assert second.aligned and second.offsets == first.offsets
    assert second.refusals == [0] * LANES
    assert max(abs(count) for count in second.moves_taken) == depth // 2 - 1
    assert alignment.aligned_history[-1]


@pytest.mark.parametrize("depth", DEPTHS)
def test_realignment_without_recenter_is_refused(depth):
    spread = depth - 2
    skews = [Fraction(s) + Fraction(3, 10) for s in [0] * 7 + [spread]]
    resets = [()] * 7 + [((300, 325),)]
    alignment = align_lanes(depth, skews, cycles=500, lane_resets=resets, recenter_all=False)
    second = alignment.results[1]
    assert not second.aligned
    assert sum(second.refusals) > 0


# =============================================================================
# Histograms
# =============================================================================

def test_word_map():
    assert counter_location(0, 0) == (0, 0)
    assert counter_location(0, 15) == (7, 1)
    assert counter_location(0, 16) == (8, 0)
    assert counter_location(0, 23) == (11, 1)
    assert counter_location(3, 5) == (38, 1)
    assert counter_location(9, 23) == (119, 1)
    locations = {counter_location(pin, b) for pin in range(PINS) for b in range(BINS)}
    assert locations == {(word, half) for word in range(USED_WORDS) for half in (0, 1)}


def ramp_word(pin, valid=True):
    # level of symbol s is s mod 4, error sign of symbol s is s mod 2
    levels = [[s % 4 for s in range(10)] for _ in range(PINS)]
    return LaneWord(pack_core_symbols(levels), pack_error([s % 2 for s in range(10)]), pin, valid)


def test_sampling_rule_rotations():
    words = [ramp_word(pin) for _ in range(40) for pin in range(PINS)]
    samples = expected_samples(words)
    for rotation in range(40):
        for pin in range(PINS):
            sample = samples[rotation * PINS + pin]
            if rotation % 2 == 0:
                kt = (rotation // 2) % 9
                assert sample == (pin, 4 * (kt % 4) + (kt + 1) % 4)
            else:
                ke = (rotation // 2) % 10
                assert sample == (pin, 16 + 2 * (ke % 4) + ke % 2)


def test_rotation_ends_only_on_lower_pin():
    words = [ramp_word(pin) for pin in (0, 1, 2, 2, 5, 9, 3, 4, 0)]
    samples = [b for _, b in expected_samples(words)]
    # transitions at kt 0 (bin 1) until pin 3, errors at ke 0 until pin 0, then kt 1
    assert samples == [1] * 6 + [16] * 2 + [6]


def test_invalid_words_skipped():
    words = [ramp_word(pin, valid=pin != 4) for pin in range(PINS)]
    counts = histogram_counts(words)
    assert sum(counts[4]) == 0
    assert sum(sum(row) for row in counts) == 9


def test_engine_counts_match_rule_without_repeats():
    generator = random.Random(7)
    words = []
    pin = 0
    for _ in range(600):
        levels = [[generator.randrange(4) for _ in range(10)] for _ in range(PINS)]
        signs = [generator.randrange(2) for _ in range(10)]
        words.append(LaneWord(pack_core_symbols(levels), pack_error(signs), pin, generator.random() > 0.1))
        pin = (pin + (2 if generator.random() < 0.02 else 1)) % PINS
    expected = [[0] * BINS for _ in range(PINS)]
    for sample_pin, b in expected_samples(words):
        expected[sample_pin][b] += 1
    assert histogram_counts(words) == expected


def test_repeated_word_is_dropped():
    words = [ramp_word(pin) for pin in (0, 1, 2, 3, 3, 4, 5)]
    engine = HistogramEngine()
    counts = histogram_counts(words, engine=engine)
    assert engine.dropped == 1
    assert sum(counts[3]) == 1
    assert sum(sum(row) for row in counts) == 6


def test_apb_read_waits_for_pipeline():
    engine = HistogramEngine()
    while engine.clearing():
        engine.step()
    word = ramp_word(3)
    engine.step(word)
    engine.step(ramp_word(4))
    engine.request_read(3, 1)
    engine.step()
    assert engine.read_result is None
    engine.step()
    assert engine.read_result is None
    engine.step()
    assert engine.read_result == 1


def test_apb_read_takes_slot_and_drops_sample():
    engine = HistogramEngine()
    while engine.clearing():
        engine.step()
    engine.step(ramp_word(3))
    engine.request_read(3, 1)
    engine.step(ramp_word(4))
    assert engine.read_result == 0
    assert engine.dropped == 1
    engine.idle()
    assert engine.counter(3, 1) == 0
    assert engine.counter(4, 1) == 1


def test_clear_zeroes_and_blocks_sampling():
    engine = HistogramEngine()
    histogram_counts([ramp_word(pin) for pin in range(PINS)], engine=engine)
    assert engine.counter(0, 1) == 1
    engine.clear()
    cycles = 0
    while engine.clearing():
        engine.step(ramp_word(cycles % PINS))
        cycles += 1
    assert cycles >= WORDS
    assert all(value == 0 for row in engine.counters() for value in row)
    assert engine.rule.errors_turn is False and engine.rule.transition_position == 0


def test_read_during_clear_returns_zero():
    engine = HistogramEngine()
    histogram_counts([ramp_word(pin) for pin in range(PINS)], engine=engine)
    engine.clear()
    engine.request_read(0, 1)
    cycles = 0
    while engine.read_result is None:
        engine.step()
        cycles += 1
    assert cycles > WORDS
    assert engine.read_result == 0


def test_counter_saturates():
    engine = HistogramEngine()
    while engine.clearing():
        engine.step()
    word, half = counter_location(2, 1)
    engine.memory[word][half] = COUNTER_MAXIMUM
    engine.step(ramp_word(2))
    engine.idle()
    assert engine.counter(2, 1) == COUNTER_MAXIMUM


# =============================================================================
# Registers
# =============================================================================

@pytest.mark.parametrize("depth", DEPTHS)
def test_register_reset_values(depth):
    registers = RegisterModel(depth)
    for address, value in reset_values(depth).items():
        assert registers.read(address) == (value, False), hex(address)
    assert registers.read(ID)[0] == 0x45470100 + depth
    for lane in range(LANES):
        assert registers.read(LANE_STATUS + 4 * lane) == (0, False)


def test_register_error_rules():
    registers = RegisterModel(8)
    assert registers.read(0x014) == (0, True)
    assert registers.read(0x001) == (0, True)
    assert registers.read(0x060) == (0, True)
    assert registers.write(ID, 0) is True
    assert registers.write(ALIGN_STATUS, 1) is True
    assert registers.write(CONFIG, 0, strobe=0x7) is True
    assert registers.read(CONFIG)[0] == 0x00014413
    assert registers.write(CONFIG, 0xFFFFFFFF) is False
    assert registers.read(CONFIG)[0] == 0x0033FF77


def test_register_hist_index_range():
    registers = RegisterModel(8, hist_data=lambda lane, pin, b: 100 * pin + b)
    registers.read(HIST_DATA)
    assert registers.write(HIST_INDEX, 0xFFFFFFFF) is False
    assert registers.read(HIST_INDEX)[0] == 0x1FF7
    assert registers.read(HIST_DATA) == (0, True)
    registers.write(HIST_INDEX, 9 << 4 | 23 << 8)
    assert registers.read(HIST_DATA) == (923, False)
    registers.write(HIST_INDEX, 10 << 4)
    assert registers.read(HIST_DATA)[1] is True
    registers.write(HIST_INDEX, 24 << 8)
    assert registers.read(HIST_DATA)[1] is True


def test_register_domain_in_reset():
    registers = RegisterModel(8, lane_status=lambda lane, select: 0x100 + lane)
    registers.set_lane_reset(3, True)
    assert registers.read(LANE_STATUS + 12) == (0, True)
    assert registers.read(LANE_STATUS + 8) == (0x102, False)
    assert registers.read(RESET_STATUS)[0] == 1 << 3
    assert registers.write(CONFIG, 0x00014414) is False
    registers.set_core_reset(True)
    assert registers.read(RESET_STATUS)[0] == 1 << 3 | 1 << 8
    for address in (ALIGN_CONTROL, ALIGN_STATUS, ALIGN_OFFSET, HIST_CONTROL, HIST_STATUS, HIST_INDEX, HIST_DATA):
        assert registers.read(address) == (0, True)
    assert registers.write(HIST_CONTROL, 1) is True
    registers.set_core_reset(False)
    assert registers.read(HIST_CONTROL) == (0, False)


def test_register_pulses_and_apb_reset():
    registers = RegisterModel(8)
    registers.write(ALIGN_CONTROL, 3)
    registers.write(HIST_CONTROL, 3)
    assert registers.read(ALIGN_CONTROL)[0] == 1
    assert registers.read(HIST_CONTROL)[0] == 1
    assert [name for name, _ in registers.events] == ["align_start", "hist_clear"]
    registers.write(CONFIG, 0)
    registers.write(STATUS_SELECT, 0x1A)
    assert registers.read(STATUS_SELECT)[0] == 0xA
    registers.apb_reset()
    assert registers.read(CONFIG)[0] == 0x00014413
    assert registers.read(STATUS_SELECT)[0] == 0
    assert registers.read(ALIGN_CONTROL)[0] == 1


def test_status_word_layouts():
    assert lane_status_word(0x7F, (1, 2, 3, 63)) == 0x7F | 1 << 8 | 2 << 14 | 3 << 20 | 63 << 26
    assert lane_config_status(DEFAULT_CONFIG.packed(), 5) == DEFAULT_CONFIG.packed() | 5 << 24
    assert pack_offsets([0, -1, 2, -8, 7, 0, 0, 0]) == 0x000782F0
    assert pack_offsets([8, -9, 15, -16, 10, -10, 0, 0]) == 0x00878787
    assert [offset_field(offset) for offset in (-16, -9, -8, 7, 8, 15)] == [8, 8, 8, 7, 7, 7]


def test_offset_field_end_at_depth_10():
    # lane 0 at the early end and lane 7 at the late end of the deskew range:
    # d_7 = 8 aligns but reads 7 in the field
    skews = [Fraction(s) + Fraction(3, 10) for s in [0] * 7 + [8]]
    alignment = align_lanes(10, skews, cycles=360)
    result = check_aligned(alignment, 360)
    assert result.offsets[7] == 8
    assert pack_offsets(result.offsets) >> 28 == 7


# =============================================================================
# Trace cross-check script
# =============================================================================

def run_check(lines, *options):
    return subprocess.run([sys.executable, CHECK_TRACE, *options], input="\n".join(lines) + "\n",
                          capture_output=True, text=True, timeout=120)


@pytest.fixture(scope="module")
def good_trace():
    return generate_trace(random.Random(11), 400)


def test_trace_self_check_passes(good_trace):
    result = run_check(good_trace)
    assert result.returncode == 0, result.stdout
    assert "pin 9: 398 passed, 0 failed" in result.stdout


def test_trace_with_other_lines_and_short_fields(good_trace):
    lines = ["VCD info: dumpfile lane.vcd opened", "reset released"]
    for line in good_trace:
        tokens = line.split()
        if tokens[0] == "TRACE":
            tokens[4] = tokens[4].lstrip("0") or "0"
        lines.append(" ".join(tokens))
    assert run_check(lines).returncode == 0


def corrupt(lines, edge, token, digit):
    changed = list(lines)
    tokens = changed[edge].split()
    value = list(tokens[token])
    value[digit] = "%x" % (int(value[digit], 16) ^ 1)
    tokens[token] = "".join(value)
    changed[edge] = " ".join(tokens)
    return changed


def test_trace_corrupted_phase_fails(good_trace):
    result = run_check(corrupt(good_trace, 200, 4, -1))
    assert result.returncode == 1
    assert "MISMATCH edge 200 pin 0: phase" in result.stdout
    assert "pin 0: 397 passed, 1 failed" in result.stdout


def test_trace_corrupted_threshold_fails(good_trace):
    result = run_check(corrupt(good_trace, 300, 5, 0))
    assert result.returncode == 1
    assert "MISMATCH edge 300 pin 9: ref3" in result.stdout


def test_trace_corrupted_symbols_fail(good_trace):
    result = run_check(corrupt(good_trace, 100, 3, 50))
    assert result.returncode == 1


def test_trace_without_end_fails(good_trace):
    assert run_check(good_trace[:-1]).returncode == 2


def test_trace_malformed_fails(good_trace):
    skipped = good_trace[:50] + good_trace[51:]
    assert run_check(skipped).returncode == 2
    short = list(good_trace)
    short[10] = " ".join(short[10].split()[:5])
    assert run_check(short).returncode == 2
    assert run_check(["TRACE_END"]).returncode == 2


def test_trace_without_reset_fails(good_trace):
    lines = [line.replace("TRACE %d 0 " % edge, "TRACE %d 1 " % edge)
             for edge, line in enumerate(good_trace)]
    result = run_check(lines)
    assert result.returncode == 1
    assert "no edge compared" in result.stdout


def test_trace_unknown_output_fails(good_trace):
    changed = list(good_trace)
    tokens = changed[250].split()
    tokens[4] = "x" * len(tokens[4])
    changed[250] = " ".join(tokens)
    assert run_check(changed).returncode == 1


def test_trace_datapath_reset_option_differs(good_trace):
    assert run_check(good_trace, "--reset-datapath").returncode == 1
    lines = generate_trace(random.Random(11), 200, reset_datapath=True, reset_outputs=True)
    assert run_check(lines, "--reset-datapath", "--reset-outputs").returncode == 0
