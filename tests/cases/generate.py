#!/usr/bin/env python3
"""Writes the sample streams and expected results read by the testbenches.

Run from anywhere: python3 tests/cases/generate.py [--ffe-taps N]
"""

import argparse
import itertools
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import rxmd_model as rx  # noqa: E402
from align import Aligner, LaneStream  # noqa: E402
from channel import Channel, pack_symbol_samples, pack_word_samples, symbol_levels, words_from_symbols  # noqa: E402

LANES = 8
MARKER_PERIOD = 64
STREAM_WORDS = 512
STREAM_SYMBOLS = 4 * STREAM_WORDS
DEFAULT_SKEWS = (0, 20, 7, 13, 2, 17, 11, 5)
BANNER = "// written by tests/cases/generate.py"


def write_hex(name, values, digits, note=""):
    path = os.path.join(HERE, name)
    with open(path, "w") as handle:
        handle.write(BANNER + (" " + note if note else "") + "\n")
        for value in values:
            handle.write(format(value, "0{}x".format(digits)) + "\n")


# transmitted data

def marker_positions(symbols):
    found = []
    for start in range(len(symbols)):
        window = tuple(symbols[(start + p) % len(symbols)] for p in range(4))
        if window == rx.MARKER_SYMBOLS:
            found.append(start)
    return found


def data_stream(generator):
    """Random symbols with the marker word every MARKER_PERIOD words and the
    marker pattern nowhere else, so that alignment takes one search."""
    symbols = generator.integers(0, 8, STREAM_SYMBOLS)
    marker_starts = set(range(0, STREAM_SYMBOLS, 4 * MARKER_PERIOD))
    for start in marker_starts:
        symbols[start:start + 4] = rx.MARKER_SYMBOLS
    while True:
        false_starts = [start for start in marker_positions(symbols) if start not in marker_starts]
        if not false_starts:
            return symbols
        for start in false_starts:
            for position in range(4):
                index = (start + position) % STREAM_SYMBOLS
                if all(index - marker not in range(4) for marker in marker_starts):
                    symbols[index] = generator.integers(0, 8)
                    break


def check_unique_words(streams):
    """Two aligned words in a row must be unique so that the bench can place
    the stream after a gap."""
    seen = set()
    for word in range(STREAM_WORDS):
        key = tuple(tuple(np.roll(stream, -4 * word)[:8]) for stream in streams)
        if key in seen:
            raise SystemExit("aligned word {} repeats".format(word))
        seen.add(key)


# per-symbol expectation with fixed coefficients

def symbol_expectation(samples, shadow, adapt_cfg, ffe_taps):
    """Decided symbols and flags of a cyclic stream with adaptation off.
    The result must not depend on where the lane's words start."""
    results = []
    for start in range(4):
        tripled = np.concatenate([samples, samples, samples])
        words = words_from_symbols(tripled, start)
        lane = rx.LaneModel(shadow, adapt_cfg, ffe_taps)
        result = lane.run(words)
        decided = result.symbols()
        flags = result.invalid
        offset = STREAM_SYMBOLS - start
        decided = decided[offset:offset + STREAM_SYMBOLS]
        flags = flags[offset:offset + STREAM_SYMBOLS]
        results.append((decided, [int(flag) for flag in flags]))
    for other in results[1:]:
        if other != results[0]:
            raise SystemExit("fixed-coefficient decisions depend on the word start")
    return results[0]


def check_adaptive_clean(samples, symbols, ffe_taps, label, starts=(0, 1, 2, 3, 101, 250, 333, 402)):
    """With the default set and adaptation on, decisions must equal the
    transmitted symbols without flags from early on, wherever the lane starts."""
    settle = 40
    worst = 0
    for start in starts:
        rolled = np.roll(samples, -start, axis=0)
        tripled = np.concatenate([rolled, rolled, rolled])
        words = words_from_symbols(tripled, 0)
        result = rx.LaneModel(None, rx.CFG_DEFAULT, ffe_taps).run(words)
        decided = result.symbols()
        expected = list(np.roll(symbols, -start)) * 3
        for index in range(4 * settle, len(decided)):
            if decided[index] != expected[index] or result.invalid[index]:
                raise SystemExit("{}: start {} symbol {} not clean".format(label, start, index))
        worst = max(worst, max(abs(value) for snap in result.snapshots for value in snap[:6]))
    return worst


def check_alignment(streams, flags, label):
    lanes = [LaneStream(list(streams[k]), list(flags[k]), DEFAULT_SKEWS[k]) for k in range(LANES)]
    aligner = Aligner(lanes, MARKER_PERIOD)
    output = aligner.run(6 * MARKER_PERIOD)
    if not output:
        raise SystemExit("{}: word-level aligner never aligned".format(label))
    _, first = output[0]
    starts = [entry[2] % STREAM_SYMBOLS for entry in first]
    if len(set(starts)) != 1 or starts[0] % (4 * MARKER_PERIOD):
        raise SystemExit("{}: lanes aligned on different markers {}".format(label, starts))
    if aligner.drops:
        raise SystemExit("{}: alignment dropped".format(label))


def write_top_case(name, samples_per_lane, expected_per_lane, flags_per_lane, symbols_per_lane, note):
    for lane in range(LANES):
        values = []
        for index in range(STREAM_SYMBOLS):
            value = pack_symbol_samples(samples_per_lane[lane][index])
            value |= int(expected_per_lane[lane][index]) << 28
            value |= int(flags_per_lane[lane][index]) << 31
            value |= int(symbols_per_lane[lane][index]) << 32
            values.append(value)
        write_hex("top_{}_lane{}.hex".format(name, lane), values, 9, note)


# channels

def mild_channel(generator):
    pulse = {-1: 0.04, 0: 1.0, 1: 0.10, 2: 0.06, 3: 0.03, 4: 0.02}
    coupling = np.eye(4) + generator.uniform(-0.02, 0.02, (4, 4))
    return Channel(pulse, coupling)


def strong_channel(generator, seed):
    pulse = {-1: 0.10 + generator.uniform(0, 0.04), 0: 0.80, 1: 0.22 + generator.uniform(0, 0.06),
             2: 0.12, 3: 0.06 + generator.uniform(0, 0.02), 4: 0.04}
    coupling = np.eye(4) + generator.uniform(-0.05, 0.05, (4, 4))
    return Channel(pulse, coupling, noise=1.2, seed=seed)


def converge(samples, ffe_taps, steps=((4, 600), (2, 800), (0, 800))):
    """Coefficient set reached by the lane's own sign-sign LMS from the
    default set, coarse steps first."""
    shadow = rx.default_set()
    position = 0
    for step, words in steps:
        count = words + 1
        indices = (np.arange(4 * count) + position) % len(samples)
        chunk = samples[indices].reshape(count, 4, 4)
        result = rx.LaneModel(shadow, 0x78 | step, ffe_taps).run(chunk)
        shadow = result.snapshots[-1]
        position += 4 * words
    return shadow


# designed invalid symbols

def invalid_disturbance(generator, symbols, lane):
    """Disturbances on a clean stream: common-mode offsets on both sides of
    the flag limits and modes pulled into the dead zone, at every symbol
    position of a word.  Returns the wire disturbance per symbol."""
    disturbance = np.zeros((STREAM_SYMBOLS, 4))
    levels = symbol_levels(symbols)
    kinds = ["cm_plus_48", "cm_plus_47", "cm_minus_48", "cm_minus_49", "mode_zero", "mode_32", "all_zero"]
    word = 2
    serial = 0
    while word < STREAM_WORDS - 2:
        if word % MARKER_PERIOD in (0, MARKER_PERIOD - 1, 1):
            word += 1
            continue
        positions = [serial % 4]
        if serial % 5 == 4:
            positions.append((serial + 2) % 4)
        for position in positions:
            index = 4 * word + position
            kind = kinds[(serial + lane) % len(kinds)]
            mode = (serial // 4 + lane) % 3
            if kind == "cm_plus_48":
                disturbance[index] = [12, 12, 12, 12]
            elif kind == "cm_plus_47":
                disturbance[index] = [12, 12, 12, 11]
            elif kind == "cm_minus_48":
                disturbance[index] = [-12, -12, -12, -12]
            elif kind == "cm_minus_49":
                disturbance[index] = [-12, -13, -12, -12]
            elif kind == "mode_zero":
                sign = 1 if (symbols[index] >> mode) & 1 else -1
                disturbance[index] = -16 * sign * rx_hadamard_row(mode)
            elif kind == "mode_32":
                sign = 1 if (symbols[index] >> mode) & 1 else -1
                disturbance[index] = -8 * sign * rx_hadamard_row(mode)
            else:
                disturbance[index] = -levels[index]
        serial += 1
        word += 1 + int(generator.integers(0, 3))
    return disturbance


def rx_hadamard_row(mode):
    from channel import HADAMARD
    return HADAMARD[mode + 1].astype(np.float64)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ffe-taps", type=int, default=1)
    parser.add_argument("--seed", type=int, default=20240611)
    arguments = parser.parse_args()
    ffe_taps = arguments.ffe_taps
    generator = np.random.default_rng(arguments.seed)
    note = "(FFE_TAPS {})".format(ffe_taps)

    streams = [data_stream(generator) for _ in range(LANES)]
    check_unique_words(streams)

    # clean channel, adaptation on
    clean_samples = [symbol_levels(stream) for stream in streams]
    for lane in range(LANES):
        check_adaptive_clean(clean_samples[lane], streams[lane], ffe_taps, "clean lane {}".format(lane))
    zeros = [np.zeros(STREAM_SYMBOLS, dtype=int)] * LANES
    check_alignment(streams, zeros, "clean")
    write_top_case("clean", clean_samples, streams, zeros, streams, note)

    # mild channel, adaptation on from the default set
    isi_samples = []
    for lane in range(LANES):
        samples = mild_channel(generator).samples(streams[lane])
        check_adaptive_clean(samples, streams[lane], ffe_taps, "isi lane {}".format(lane))
        isi_samples.append(samples)
    write_top_case("isi", isi_samples, streams, zeros, streams, note)

    # designed invalid symbols, default set, adaptation off
    invalid_samples = []
    invalid_decided = []
    invalid_flags = []
    for lane in range(LANES):
        disturbance = invalid_disturbance(generator, streams[lane], lane)
        samples = Channel().samples(streams[lane], disturbance)
        decided, flags = symbol_expectation(samples, rx.default_set(), 0x00, ffe_taps)
        invalid_samples.append(samples)
        invalid_decided.append(decided)
        invalid_flags.append(flags)
        covered = {index % 4 for index in range(STREAM_SYMBOLS) if flags[index]}
        if covered != {0, 1, 2, 3}:
            raise SystemExit("invalid lane {} covers positions {}".format(lane, covered))
    check_alignment(invalid_decided, invalid_flags, "invalid")
    write_top_case("invalid", invalid_samples, invalid_decided, invalid_flags, streams, note)

    # strong channel, converged set loaded through the store, adaptation off
    fixed_samples = []
    fixed_decided = []
    fixed_flags = []
    fixed_sets = []
    for lane in range(LANES):
        channel = strong_channel(generator, arguments.seed + lane)
        disturbance = np.zeros((STREAM_SYMBOLS, 4))
        for word in range(5, STREAM_WORDS, 37):
            if word % MARKER_PERIOD in (0, 1, MARKER_PERIOD - 1):
                continue
            disturbance[4 * word + (word + lane) % 4] += generator.uniform(-30, 30, 4)
        samples = channel.samples(streams[lane], disturbance)
        shadow = converge(samples, ffe_taps)
        decided, flags = symbol_expectation(samples, shadow, 0x00, ffe_taps)
        fixed_samples.append(samples)
        fixed_decided.append(decided)
        fixed_flags.append(flags)
        fixed_sets.append(rx.pack_set(shadow, spare=0xA500 | lane))
    check_alignment(fixed_decided, fixed_flags, "fixed")
    write_top_case("fixed", fixed_samples, fixed_decided, fixed_flags, streams, note)
    store_words = []
    for vector in fixed_sets:
        store_words += rx.set_words(vector)
    write_hex("top_fixed_sets.hex", store_words, 16, "lane k set words at 4k .. 4k+3")

    write_limit_case(streams, clean_samples, ffe_taps, note)

    write_lane_cases(generator, ffe_taps, note, arguments.seed)
    write_edge_cases(np.random.default_rng(arguments.seed + 300), ffe_taps, note)
    write_limits_case(np.random.default_rng(arguments.seed + 400), ffe_taps, note)
    write_pinned_case(streams, ffe_taps, note)


# decoupling saturation on lane 1 and compares off the 8-level grid on lane 6

LIMIT_SATURATE_LANE = 1
LIMIT_COMPARE_LANE = 6
LIMIT_COUPLING = 511
LIMIT_LEVEL = 76


def limit_words():
    """Words that carry the probes, clear of the markers and their neighbours,
    at every symbol position."""
    return [word for word in range(3, STREAM_WORDS - 3, 6) if word % MARKER_PERIOD not in (0, 1, MARKER_PERIOD - 1)]


def limit_saturate(symbols, samples):
    """Lane 1 decouples mode 1 with c10 at +2 and c12 at -2, which leaves
    clean symbols whose b0 equals b2 (the marker's among them) decided as
    sent.  Probe symbols push m0 - m2 to its limit so that u1 overruns
    10 bits on both sides."""
    coefs = rx.default_set()
    coefs[rx.MATRIX_INDEX[(1, 0)]] = LIMIT_COUPLING
    coefs[rx.MATRIX_INDEX[(1, 2)]] = -LIMIT_COUPLING
    samples = samples.copy()
    for serial, word in enumerate(limit_words()):
        index = 4 * word + serial % 4
        samples[index] = (8, 8, 63, -64) if serial % 2 == 0 else (-8, -8, -64, 63)
    modes, _ = rx.hadamard(samples)
    totals = modes[:, 1] + ((LIMIT_COUPLING * modes[:, 0]) >> 8) + ((-LIMIT_COUPLING * modes[:, 2]) >> 8)
    overruns = {index % 4 for index in range(len(totals)) if not -512 <= totals[index] <= 511}
    if overruns != {0, 1, 2, 3}:
        raise SystemExit("saturation probes reach positions {} only".format(sorted(overruns)))
    return coefs, samples


def limit_compare(symbols, samples):
    """Lane 6 uses r0 = 76, so GP and GN of mode 0 sit at +38 and -38.
    Probe symbols put m0 at +40 (clear of the dead zone) or at -36 (inside
    it), values whose bit 3 is set."""
    coefs = rx.default_set()
    coefs[rx.level_index(0)] = LIMIT_LEVEL
    samples = samples.copy()
    from channel import HADAMARD
    for serial, word in enumerate(limit_words()):
        index = 4 * word + (serial + 2) % 4
        shift = -6 if symbols[index] & 1 else 7
        samples[index] = samples[index] + shift * HADAMARD[1]
    return coefs, samples


def write_limit_case(streams, clean_samples, ffe_taps, note):
    samples_per_lane = list(clean_samples)
    decided_per_lane = list(streams)
    flags_per_lane = [np.zeros(STREAM_SYMBOLS, dtype=int)] * LANES
    set_words = []
    for lane in range(LANES):
        coefs = rx.default_set()
        if lane == LIMIT_SATURATE_LANE:
            coefs, samples = limit_saturate(streams[lane], clean_samples[lane])
        elif lane == LIMIT_COMPARE_LANE:
            coefs, samples = limit_compare(streams[lane], clean_samples[lane])
        if lane in (LIMIT_SATURATE_LANE, LIMIT_COMPARE_LANE):
            decided, flags = symbol_expectation(samples, coefs, 0x00, ffe_taps)
            if any(start % (4 * MARKER_PERIOD) for start in marker_positions(decided)):
                raise SystemExit("limit lane {} decides a marker off the period".format(lane))
            samples_per_lane[lane] = samples
            decided_per_lane[lane] = decided
            flags_per_lane[lane] = flags
        set_words += rx.set_words(rx.pack_set(coefs))
    probes = [4 * word + (serial + 2) % 4 for serial, word in enumerate(limit_words())]
    inside = [index for index in probes if not streams[LIMIT_COMPARE_LANE][index] & 1]
    flagged = [index for index in range(STREAM_SYMBOLS) if flags_per_lane[LIMIT_COMPARE_LANE][index]]
    if flagged != inside or not {index % 4 for index in inside} == {0, 1, 2, 3}:
        raise SystemExit("limit lane {} flags symbols {}".format(LIMIT_COMPARE_LANE, flagged))
    check_alignment(decided_per_lane, flags_per_lane, "limit")
    write_top_case("limit", samples_per_lane, decided_per_lane, flags_per_lane, streams, note)
    write_hex("top_limit_sets.hex", set_words, 16, "lane k set words at 4k .. 4k+3")


# lane bench cases

LANE_ADAPT_WORDS = 1600
LANE_ADAPT_CFG = 0x78 | 3
LANE_ADAPT_ROTATION = 1
LANE_ADAPT_COEF_FIRST = 1200
LANE_FIXED_WORDS = 600
LANE_FIXED_ROTATION = 3

# the lane keeps absent FFE slots as loaded, so the sets carry a pattern
# there and its complement in the other set
ABSENT_PATTERN = (0x2A5, 0x1CA, 0x335, 0x0F3, 0x26C, 0x159)


def fill_absent(coefs, ffe_taps, values):
    filled = list(coefs)
    present = rx.present_coefficients(ffe_taps)
    absent = [index for index in rx.FFE_GROUP if index not in present]
    for index, value in zip(absent, values):
        filled[index] = rx.signed(value, 10)
    return filled


def lane_stream(generator, words):
    symbols = generator.integers(0, 8, 4 * words)
    for start in range(0, 4 * words, 4 * MARKER_PERIOD):
        symbols[start:start + 4] = rx.MARKER_SYMBOLS
    return symbols


def lane_disturbance(generator, count):
    """Wire hits every few words, so that some symbols land near a threshold
    or in the dead zone."""
    disturbance = np.zeros((count, 4))
    for symbol in range(37, count - 8, 4 * 9 + 3):
        disturbance[symbol] += generator.uniform(-30, 30, 4)
    return disturbance


def write_lane_case(name, words, result, rotation, shadow_vector, note, reading=""):
    symbols = result.symbols()
    out_words, out_flags = rx.rotate_words(symbols, result.invalid, rotation)
    write_hex("lane_{}_samples.hex".format(name), [pack_word_samples(word) for word in words], 28, note)
    write_hex("lane_{}_expect{}.hex".format(name, "_" + reading if reading else ""),
              [(flag << 12) | word for word, flag in zip(out_words, out_flags)], 4,
              note + " rotation {}".format(rotation))
    write_hex("lane_{}_shadow.hex".format(name), [shadow_vector], 64, note)
    return out_words, out_flags


def write_lane_cases(generator, ffe_taps, note, seed):
    # adaptation on from a loaded set, written for each error sign that may be
    # taken before the first word; the bench keeps the readings that match
    symbols = lane_stream(generator, LANE_ADAPT_WORDS + 1)
    channel = strong_channel(generator, seed + 100)
    samples = channel.samples(symbols, lane_disturbance(generator, len(symbols)), cyclic=False)
    start_set = fill_absent(converge(np.concatenate([samples] * 2), ffe_taps, steps=((4, 300),)), ffe_taps,
                            ABSENT_PATTERN)
    words = words_from_symbols(samples, 0)
    for error_sign, suffix in ((1, "plus"), (-1, "minus"), (0, "none")):
        result = rx.LaneModel(start_set, LANE_ADAPT_CFG, ffe_taps, error_sign).run(words)
        write_lane_case("adapt", words, result, LANE_ADAPT_ROTATION, rx.pack_set(start_set, 0x3C5A), note,
                        suffix)
        snapshots = result.snapshots[LANE_ADAPT_COEF_FIRST:]
        write_hex("lane_adapt_coef_{}.hex".format(suffix), [rx.pack_set(snapshot) for snapshot in snapshots], 60,
                  note + " live set after the votes of word {} + line, pre-release error {}".format(
                      LANE_ADAPT_COEF_FIRST, suffix))

    # fixed set, adaptation off
    symbols = lane_stream(generator, LANE_FIXED_WORDS + 1)
    channel = strong_channel(generator, seed + 200)
    samples = channel.samples(symbols, lane_disturbance(generator, len(symbols)), cyclic=False)
    fixed_set = fill_absent(converge(np.concatenate([samples] * 4), ffe_taps), ffe_taps,
                            [value ^ 0x3FF for value in ABSENT_PATTERN])
    words = words_from_symbols(samples, 0)
    result = rx.LaneModel(fixed_set, 0x00, ffe_taps).run(words)
    write_lane_case("fixed", words, result, LANE_FIXED_ROTATION, rx.pack_set(fixed_set, 0xC3A5), note)


# samples on the DFE thresholds

EDGE_SETS = 10
EDGE_LEAD_WORDS = 32
EDGE_WORDS = 74
EDGE_MARGIN = 2
EDGE_SPARE = 0x5A3C
# edge compares that show at the lane's output: D, GP and GN
EDGE_KINDS = ("D", "GP", "GN")


def edge_outcome(previous, before):
    return 2 * int(before > 0) + int(previous > 0)


def edge_thresholds(coefs, mode):
    """Threshold of D, GP and GN per outcome."""
    first = coefs[rx.dfe1_index(mode)]
    second = coefs[rx.dfe2_index(mode)]
    half = coefs[rx.level_index(mode)] >> 1
    thresholds = []
    for outcome in range(4):
        previous = 1 if outcome & 1 else -1
        before = 1 if outcome & 2 else -1
        trail = previous * first + before * second
        thresholds.append({"D": trail, "GP": trail + half, "GN": trail - half})
    return thresholds


def edge_set(generator, spans, absent, ffe_taps):
    coefs = rx.default_set()
    for mode, (tap_span, level_span) in enumerate(spans):
        coefs[rx.dfe1_index(mode)] = int(generator.integers(-tap_span, tap_span + 1))
        coefs[rx.dfe2_index(mode)] = int(generator.integers(-tap_span, tap_span + 1))
        coefs[rx.level_index(mode)] = int(generator.integers(2, level_span + 1))
    return fill_absent(coefs, ffe_taps, absent)


def edge_coverage(coefs):
    covered = set()
    for mode in range(3):
        for outcome, thresholds in enumerate(edge_thresholds(coefs, mode)):
            for kind in EDGE_KINDS:
                value = thresholds[kind] & 0xFFF
                for bit in range(12):
                    covered.add((mode, outcome, kind, bit, (value >> bit) & 1))
    return covered


def edge_plan(generator):
    """Decision and target per symbol and mode, one probe to a symbol.
    Returns the per-mode lists and the probes as (symbol, mode, kind,
    offset, zone, block)."""
    count = 4 * (EDGE_WORDS + 1)
    decisions = [[None] * count for _ in range(3)]
    kinds = [[None] * count for _ in range(3)]
    probes = []

    def probe(symbol, mode, outcome, kind, offset, sign, zone, block):
        decisions[mode][symbol - 2] = 1 if outcome & 2 else -1
        decisions[mode][symbol - 1] = 1 if outcome & 1 else -1
        decisions[mode][symbol] = sign
        kinds[mode][symbol] = (kind, offset)
        probes.append((symbol, mode, kind, offset, zone, block))

    # D at each outcome: T decides +1 and T - 1 decides -1
    word = EDGE_LEAD_WORDS
    for mode in range(3):
        for serial, (outcome, sign) in enumerate(itertools.product(range(4), (1, -1))):
            probe(4 * word + 2 + 3 * serial + mode, mode, outcome, "D", 0 if sign > 0 else -1, sign, True,
                  "decision")
    word += 7

    # just outside the dead zone, many to a word
    for mode in range(3):
        for serial, (outcome, kind) in enumerate(itertools.product(range(4), ("GP", "GN"))):
            sign = 1 if kind == "GP" else -1
            probe(4 * word + 2 + 3 * serial + mode, mode, outcome, kind, 0 if kind == "GP" else -1, sign, False,
                  "clear")
    word += 7

    # just inside the dead zone, one to a word and at every position; a
    # probe sits at most one position earlier than the one before it, so
    # that its setup symbols never take that probe's place
    positions = (2, 3, 3, 2, 1, 0, 0, 1)
    serial = 0
    for mode in range(3):
        for outcome in range(4):
            for kind in ("GP", "GN"):
                symbol = 4 * word + positions[serial % len(positions)]
                if kind == "GP":
                    probe(symbol, mode, outcome, kind, -1, 1, True, "zone")
                else:
                    probe(symbol, mode, outcome, kind, 0, -1, True, "zone")
                serial += 1
                word += 1

    for mode in range(3):
        for symbol in range(count):
            if decisions[mode][symbol] is None:
                decisions[mode][symbol] = int(generator.choice((-1, 1)))
    return decisions, kinds, probes


def edge_values(coefs, decisions, kinds):
    """Mode values per symbol, each exactly on its target or clear of the
    dead zone on the planned side."""
    count = len(decisions[0])
    candidates = []
    for symbol in range(count):
        per_mode = []
        for mode in range(3):
            previous = decisions[mode][symbol - 1] if symbol >= 1 else 1
            before = decisions[mode][symbol - 2] if symbol >= 2 else 1
            thresholds = edge_thresholds(coefs, mode)[edge_outcome(previous, before)]
            target = kinds[mode][symbol]
            if target is not None:
                kind, offset = target
                per_mode.append([thresholds[kind] + offset])
            elif decisions[mode][symbol] > 0:
                low = max(thresholds["D"], thresholds["GP"]) + EDGE_MARGIN
                per_mode.append(sorted(range(low, max(low, 0) + 16), key=abs)[:8])
            else:
                high = min(thresholds["D"], thresholds["GN"]) - 1 - EDGE_MARGIN
                per_mode.append(sorted(range(min(high, 0) - 15, high + 1), key=abs)[:8])
        candidates.append(per_mode)
    return candidates


def edge_wires(options):
    """Wire samples of one symbol whose modes take one value from each
    option list and whose common mode stays inside the flag limits."""
    combos = sorted(((a, b, c) for a in options[0] for b in options[1] for c in options[2]),
                    key=lambda combo: sum(abs(value) for value in combo))
    for m0, m1, m2 in combos:
        if (m0 - m1) % 2 or (m1 - m2) % 2:
            continue
        for common in sorted(range(-48, 48), key=abs):
            if (common + m0 + m1 + m2) % 4:
                continue
            wires = [(common + m0 + m1 + m2) // 4, (common - m0 + m1 - m2) // 4,
                     (common + m0 - m1 - m2) // 4, (common - m0 - m1 + m2) // 4]
            if all(-64 <= wire <= 63 for wire in wires):
                return wires
    raise SystemExit("edge symbol {} has no wire samples".format(options))


def edge_segment(generator, coefs, ffe_taps):
    decisions, kinds, probes = edge_plan(generator)
    options = edge_values(coefs, decisions, kinds)
    samples = np.array([edge_wires(option) for option in options], dtype=np.int64)
    words = words_from_symbols(samples, 0)
    result = rx.LaneModel(coefs, 0x00, ffe_taps).run(words)

    # the model must put every probe where it was planned
    _, common = rx.hadamard(samples)
    if common.any():
        raise SystemExit("edge samples set the common-mode flag")
    for symbol, mode, kind, offset, zone, block in probes:
        sign = decisions[mode][symbol]
        if result.decisions[symbol][mode] != sign or result.dead_zone[symbol][mode] != zone:
            raise SystemExit("edge probe {} {} of mode {} at symbol {} missed".format(kind, offset, mode, symbol))
        word = symbol // 4
        flagged = [index for index in range(4 * word, 4 * word + 4) if result.invalid[index]]
        if block == "clear" and flagged:
            raise SystemExit("flag in an edge word that must stay clear, symbols {}".format(flagged))
        if block == "zone" and flagged != [symbol]:
            raise SystemExit("edge word {} flags symbols {}, only {} expected".format(word, flagged, symbol))
    for symbol in range(len(result.decisions)):
        if any(kinds[mode][symbol] is None and result.decisions[symbol][mode] != decisions[mode][symbol]
               for mode in range(3)):
            raise SystemExit("edge setup symbol {} decided against the plan".format(symbol))
    if min(probe[0] for probe in probes) < 4 * EDGE_LEAD_WORDS:
        raise SystemExit("edge probe inside the lead")
    if max(probe[0] for probe in probes) >= 4 * (EDGE_WORDS - 2):
        raise SystemExit("edge probe too close to the end")
    return words, result


def write_edge_cases(generator, ffe_taps, note):
    """Sets of DFE taps and levels, each with samples exactly on and one
    below the D, GP and GN thresholds of every outcome of every mode, chosen
    so that every threshold bit is seen at 0 and at 1."""
    wanted = {(mode, outcome, kind, bit, value) for mode in range(3) for outcome in range(4)
              for kind in EDGE_KINDS for bit in range(12) for value in (0, 1)}
    covered = set()
    sets = []
    for index in range(EDGE_SETS):
        # one mode with wide taps in some sets, so that large thresholds are taken too
        wide = index % 4 if index % 4 < 3 else None
        spans = [(60, 50) if mode == wide else (12, 24) for mode in range(3)]
        if index % 2:
            absent = [value ^ 0x3FF for value in sets[-1][2]]
        else:
            absent = [int(value) for value in generator.integers(0, 1024, 6)]
        spare = EDGE_SPARE ^ (0xFFFF if index % 2 else 0)
        best = None
        for _ in range(48):
            coefs = edge_set(generator, spans, absent, ffe_taps)
            gain = len(edge_coverage(coefs) - covered)
            if best is None or gain > best[0]:
                best = (gain, coefs)
        covered |= edge_coverage(best[1])
        sets.append((best[1], spare, absent))
    missing = wanted - covered
    if missing:
        raise SystemExit("edge sets leave {} threshold bits unseen, such as {}".format(len(missing),
                                                                                      sorted(missing)[:4]))

    samples_out = []
    expect_out = []
    shadows = []
    for coefs, spare, _ in sets:
        words, result = edge_segment(generator, coefs, ffe_taps)
        out_words, out_flags = rx.rotate_words(result.symbols(), result.invalid, 0)
        samples_out += [pack_word_samples(word) for word in words]
        expect_out += [(flag << 12) | word for word, flag in zip(out_words, out_flags)] + [0]
        shadows.append(rx.pack_set(coefs, spare))
    write_hex("lane_edges_samples.hex", samples_out, 28, note + " {} sets of {} words".format(EDGE_SETS,
                                                                                             EDGE_WORDS + 1))
    write_hex("lane_edges_expect.hex", expect_out, 4, note + " rotation 0")
    write_hex("lane_edges_shadow.hex", shadows, 64, note)


# accumulators held at their limits

LIMITS_WORDS = 400
LIMITS_CFG = 0x48 | 4
LIMITS_ROTATION = 2
LIMITS_START = 480
LIMITS_MAIN = 0.5
LIMITS_CONVERSION = 1.0625
LIMITS_SPARE = 0x69C3


def limits_channel():
    """Mode 1 leaks into modes 0 and 2 at about twice their own level, with
    opposite signs, which is more than the decoupling terms can take out."""
    from channel import HADAMARD
    modes = np.diag([1.0, LIMITS_MAIN, LIMITS_MAIN, LIMITS_MAIN])
    modes[1, 2] = LIMITS_CONVERSION
    modes[3, 2] = -LIMITS_CONVERSION
    return Channel({0: 1.0}, HADAMARD.T @ modes @ HADAMARD / 4.0)


def clamped_run(lane, words):
    """Model run that also counts the accumulator updates that sat16 clamps,
    high and low."""
    clamps = []
    plain = rx.saturate

    def watched(value, bits):
        if bits == 16 and value != plain(value, bits):
            clamps.append(value > 0)
        return plain(value, bits)

    rx.saturate = watched
    try:
        result = lane.run(words)
    finally:
        rx.saturate = plain
    return result, clamps.count(True), clamps.count(False)


def write_limits_case(generator, ffe_taps, note):
    """c01 and c21 start near their limits and adapt into them, so that both
    arms of the accumulator saturation are taken, the decisions staying right."""
    symbols = generator.integers(0, 8, 4 * (LIMITS_WORDS + 1))
    samples = limits_channel().samples(symbols, cyclic=False)
    coefs = rx.default_set()
    coefs[rx.MATRIX_INDEX[(0, 1)]] = -LIMITS_START
    coefs[rx.MATRIX_INDEX[(2, 1)]] = LIMITS_START
    coefs = fill_absent(coefs, ffe_taps, ABSENT_PATTERN[::-1])
    words = words_from_symbols(samples, 0)
    result, high, low = clamped_run(rx.LaneModel(coefs, LIMITS_CFG, ffe_taps), words)
    if not high or not low:
        raise SystemExit("limits case clamps {} high and {} low".format(high, low))
    if result.symbols() != list(symbols[:len(result.symbols())]):
        raise SystemExit("limits case decides against the sent symbols")
    write_lane_case("limits", words, result, LIMITS_ROTATION, rx.pack_set(coefs, LIMITS_SPARE), note)
    write_hex("lane_limits_coef.hex", [rx.pack_set(snapshot) for snapshot in result.snapshots], 60,
              note + " live set after the votes of word 0 + line, {} clamps high and {} low".format(high, low))


# top: coefficients that adapt and must stay where they are loaded

PINNED_SATURATE_LANE = 2
PINNED_SATURATE_CFG = 0x08
PINNED_LEVEL_LANE = 6
PINNED_LEVEL_CFG = 0x46
PINNED_LEVEL = 72


def pinned_saturate_samples(symbols):
    """Modes at +/-32 with mode 1 leaking +72 into mode 0 and -72 into mode 2.
    c01 at -512 and c21 at +511 take out all but 8 of the leak, so every
    symbol is decided as sent, and the residue votes both terms further out
    in every word."""
    signs = np.stack([np.where((np.asarray(symbols) >> bit) & 1, 1, -1) for bit in range(3)], axis=-1)
    modes = 32 * signs
    modes[:, 0] += 72 * signs[:, 1]
    modes[:, 2] -= 72 * signs[:, 1]
    return pinned_wires(modes)


def pinned_level_samples(symbols):
    """Odd symbols are strong and even ones weak, so any four symbols in a
    row hold two of each and the level votes cancel in every word.  Strong
    mode 0 symbols with b0 = 1 sit exactly on their EP threshold."""
    signs = np.stack([np.where((np.asarray(symbols) >> bit) & 1, 1, -1) for bit in range(3)], axis=-1)
    strong = (np.arange(len(symbols)) % 2 == 1)[:, None]
    modes = np.where(strong, 80, 56) * signs
    modes[:, 0] = np.where(strong[:, 0] & (signs[:, 0] > 0), PINNED_LEVEL, modes[:, 0])
    return pinned_wires(modes)


def pinned_wires(modes):
    from channel import HADAMARD
    samples = (modes @ HADAMARD[1:].astype(np.int64)) // 4
    if np.abs(samples).max() > 63 or rx.hadamard(samples)[1].any():
        raise SystemExit("pinned samples leave the 7-bit range or the common-mode window")
    if (rx.hadamard(samples)[0] != modes).any():
        raise SystemExit("pinned samples do not give the planned modes")
    return samples


def pinned_sets():
    saturate = rx.default_set()
    saturate[rx.MATRIX_INDEX[(0, 1)]] = -512
    saturate[rx.MATRIX_INDEX[(2, 1)]] = 511
    level = rx.default_set()
    for mode in range(3):
        saturate[rx.level_index(mode)] = 32
        level[rx.level_index(mode)] = PINNED_LEVEL
    # the other four matrix terms of lane 2 adapt freely from zero
    free = [rx.MATRIX_INDEX[pair] for pair in ((0, 2), (1, 0), (1, 2), (2, 0))]
    return {PINNED_SATURATE_LANE: (saturate, PINNED_SATURATE_CFG, free),
            PINNED_LEVEL_LANE: (level, PINNED_LEVEL_CFG, [])}


def check_pinned(label, samples, symbols, coefs, adapt_cfg, free, ffe_taps, starts=(0, 1, 2, 3, 101, 250, 333, 402)):
    """Wherever the lane starts, decisions are clean and the live set keeps
    the loaded values, but for the terms in free, which drift by a few steps."""
    fixed = [index for index in range(rx.COEF_COUNT) if index not in free]
    for start in starts:
        rolled = np.roll(samples, -start, axis=0)
        words = words_from_symbols(np.concatenate([rolled, rolled, rolled]), 0)
        result = rx.LaneModel(coefs, adapt_cfg, ffe_taps).run(words)
        expected = list(np.roll(symbols, -start)) * 3
        if result.symbols() != expected[:len(result.symbols())] or any(result.invalid):
            raise SystemExit("pinned {}: start {} is not decided clean".format(label, start))
        for snapshot in result.snapshots:
            if any(snapshot[index] != coefs[index] for index in fixed):
                raise SystemExit("pinned {}: start {} moves the live set".format(label, start))
            if any(abs(snapshot[index] - coefs[index]) > 4 for index in free):
                raise SystemExit("pinned {}: start {} lets a free term drift".format(label, start))


def write_pinned_case(streams, ffe_taps, note):
    """Only the two lanes that differ from the clean case are written, in the
    layout of the top cases."""
    samplers = {PINNED_SATURATE_LANE: pinned_saturate_samples, PINNED_LEVEL_LANE: pinned_level_samples}
    sets = pinned_sets()
    for lane, sampler in samplers.items():
        symbols = streams[lane]
        samples = sampler(symbols)
        coefs, adapt_cfg, free = sets[lane]
        check_pinned("lane {}".format(lane), samples, symbols, coefs, adapt_cfg, free, ffe_taps)
        values = []
        for index in range(STREAM_SYMBOLS):
            value = pack_symbol_samples(samples[index])
            value |= int(symbols[index]) << 28
            value |= int(symbols[index]) << 32
            values.append(value)
        write_hex("top_pinned_lane{}.hex".format(lane), values, 9, note)
    set_words = []
    for lane in range(LANES):
        set_words += rx.set_words(rx.pack_set(sets[lane][0] if lane in sets else rx.default_set()))
    write_hex("top_pinned_sets.hex", set_words, 16, "lane k set words at 4k .. 4k+3")

if __name__ == "__main__":
    main()
