#!/usr/bin/env python3
# =============================================================================
# check_trace.py
# Compare a lane 0 bench trace with the pin model
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from egret_pin_model import (LaneLoopModel, PINS, SLICER_CODES, PHASE_CODE_BITS,  # noqa: E402
                             SLICER_CODE_BITS, PHY_SYMBOL_BITS, PHY_PHASE_BITS,
                             PHY_CODE_BITS, hex_digits)

CODE_NAMES   = ("th01", "th12", "th23", "ref0", "ref1", "ref2", "ref3")
EXIT_PASS    = 0
EXIT_FAIL    = 1
EXIT_INVALID = 2


class TraceError(Exception):
    pass


# =============================================================================
# Parsing
# =============================================================================

def parse_hex(text, bits, name, line_number):
    """Value and unknown-bit mask of a %h field; x and z digits are unknown."""
    if not text or len(text) > hex_digits(bits):
        raise TraceError("line %d: %s field has %d digits, expected at most %d"
                         % (line_number, name, len(text), hex_digits(bits)))
    value = 0
    unknown = 0
    for digit in text:
        value <<= 4
        unknown <<= 4
        if digit in "xXzZ":
            unknown |= 0xF
        elif digit in "0123456789abcdefABCDEF":
            value |= int(digit, 16)
        else:
            raise TraceError("line %d: %s field has the character %r" % (line_number, name, digit))
    width_mask = (1 << bits) - 1
    if value & ~width_mask:
        raise TraceError("line %d: %s field is wider than %d bits" % (line_number, name, bits))
    return value, unknown & width_mask


def read_trace(stream):
    records = []
    ended = False
    for line_number, line in enumerate(stream, 1):
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "TRACE_END":
            ended = True
            break
        if tokens[0] != "TRACE":
            continue
        if len(tokens) != 6:
            raise TraceError("line %d: expected 6 fields, found %d" % (line_number, len(tokens)))
        try:
            edge = int(tokens[1])
        except ValueError:
            raise TraceError("line %d: edge number %r" % (line_number, tokens[1]))
        if tokens[2] not in ("0", "1"):
            raise TraceError("line %d: reset value %r" % (line_number, tokens[2]))
        if records and edge != records[-1][0] + 1:
            raise TraceError("line %d: edge %d follows edge %d" % (line_number, edge, records[-1][0]))
        symbols = parse_hex(tokens[3], PHY_SYMBOL_BITS, "symbols", line_number)
        phase = parse_hex(tokens[4], PHY_PHASE_BITS, "phase", line_number)
        threshold = parse_hex(tokens[5], PHY_CODE_BITS, "threshold", line_number)
        records.append((edge, int(tokens[2]), symbols, phase, threshold))
    if not ended:
        raise TraceError("no TRACE_END line")
    if not records:
        raise TraceError("no TRACE lines")
    return records


# =============================================================================
# Comparison
# =============================================================================

def field(value_and_mask, offset, bits):
    value, unknown = value_and_mask
    mask = (1 << bits) - 1
    if (unknown >> offset) & mask:
        return None
    return (value >> offset) & mask


def show(value):
    return "x" if value is None else "0x%02x" % value


def compare(records, model, max_report):
    passed = [0] * PINS
    failed = [0] * PINS
    reports = []
    comparing = False
    for edge, reset_n, symbols, phase, threshold in records:
        defined = all(model.phase_output(pin) is not None
                      and model.threshold_output(pin) is not None for pin in range(PINS))
        comparing = comparing or defined
        if comparing:
            for pin in range(PINS):
                problems = []
                expected_phase = model.phase_output(pin)
                actual_phase = field(phase, PHASE_CODE_BITS * pin, PHASE_CODE_BITS)
                if expected_phase is None or actual_phase != expected_phase:
                    problems.append("phase model %s trace %s" % (show(expected_phase), show(actual_phase)))
                expected_codes = model.threshold_output(pin) or (None,) * SLICER_CODES
                for code in range(SLICER_CODES):
                    offset = SLICER_CODE_BITS * (SLICER_CODES * pin + code)
                    actual = field(threshold, offset, SLICER_CODE_BITS)
                    if expected_codes[code] is None or actual != expected_codes[code]:
                        problems.append("%s model %s trace %s"
                                        % (CODE_NAMES[code], show(expected_codes[code]), show(actual)))
                if problems:
                    failed[pin] += 1
                    if len(reports) < max_report:
                        reports.append("edge %d pin %d: %s" % (edge, pin, ", ".join(problems)))
                else:
                    passed[pin] += 1
        model.edge(symbols[0], reset_n, symbols[1])
    return passed, failed, reports


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a +trace run of the lane 0 pin loops.")
    parser.add_argument("--reset-datapath", action="store_true",
                        help="the vote, error-sum and vote-sum registers are reset to zero")
    parser.add_argument("--reset-outputs", action="store_true",
                        help="the slicer and phase code registers are reset")
    parser.add_argument("--max-report", type=int, default=10,
                        help="mismatching edges to print")
    arguments = parser.parse_args()

    try:
        records = read_trace(sys.stdin)
    except TraceError as error:
        print("check_trace: invalid trace: %s" % error)
        return EXIT_INVALID

    model = LaneLoopModel(reset_datapath=arguments.reset_datapath,
                          reset_outputs=arguments.reset_outputs)
    passed, failed, reports = compare(records, model, arguments.max_report)

    print("model: datapath reset %s, output reset %s"
          % ("yes" if arguments.reset_datapath else "no", "yes" if arguments.reset_outputs else "no"))
    for report in reports:
        print("MISMATCH %s" % report)
    for pin in range(PINS):
        print("pin %d: %d passed, %d failed" % (pin, passed[pin], failed[pin]))
    compared = sum(passed) + sum(failed)
    if compared == 0:
        print("FAIL: no edge compared, the model outputs never became defined (no reset in the trace?)")
        return EXIT_FAIL
    if sum(failed):
        print("FAIL: %d of %d pin-edges mismatch over %d edges" % (sum(failed), compared, len(records)))
        return EXIT_FAIL
    print("PASS: %d pin-edges over %d edges" % (compared, len(records)))
    return EXIT_PASS


if __name__ == "__main__":
    sys.exit(main())
