#!/usr/bin/env python3
"""Bit-exact reference model of the Berea-BF beamformer."""

import argparse
import sys

import numpy as np

FRAME_BEATS = 1024
BINS = 64
PAIRS = 16
ELEMENTS = 32
BEAMS = 48
LANES = 6
GROUPS = BEAMS // LANES
SUBBANDS = 4
BINS_PER_SUBBAND = BINS // SUBBANDS
WORDS_PER_LANE = 512
MAX_SHIFT = 10
SUM_BITS = 26
OUTPUT_MIN = -32768
OUTPUT_MAX = 32767


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_beat(even_i, even_q, odd_i, odd_q):
    return ((even_i & 0xFFF)
            | (even_q & 0xFFF) << 12
            | (odd_i & 0xFFF) << 24
            | (odd_q & 0xFFF) << 36)


def unpack_beat(data):
    return (signed(data, 12), signed(data >> 12, 12),
            signed(data >> 24, 12), signed(data >> 36, 12))


def pack_weight_word(even_i, even_q, odd_i, odd_q):
    return ((even_i & 0xFF)
            | (even_q & 0xFF) << 8
            | (odd_i & 0xFF) << 16
            | (odd_q & 0xFF) << 24)


def weight_address(subband, group, pair):
    return subband << 7 | group << 4 | pair


def beat_markers(beat):
    """Markers of a well-formed beat n: (snap_frame, snap_bin)."""
    return int(beat == 0), beat % BINS


def frame_samples(beats):
    """Samples x[bin][element] of one frame, as I and Q arrays."""
    if len(beats) != FRAME_BEATS:
        raise ValueError(f"a frame has {FRAME_BEATS} beats, got {len(beats)}")
    samples_i = np.zeros((BINS, ELEMENTS), dtype=np.int64)
    samples_q = np.zeros((BINS, ELEMENTS), dtype=np.int64)
    for beat, data in enumerate(beats):
        pair, bin_number = divmod(beat, BINS)
        even_i, even_q, odd_i, odd_q = unpack_beat(data)
        samples_i[bin_number, 2 * pair] = even_i
        samples_q[bin_number, 2 * pair] = even_q
        samples_i[bin_number, 2 * pair + 1] = odd_i
        samples_q[bin_number, 2 * pair + 1] = odd_q
    return samples_i, samples_q


def unpack_weights(words):
    """Weights w[subband][beam][element] from the 6 x 512 lane words."""
    words = np.asarray(words, dtype=np.int64).reshape(LANES, WORDS_PER_LANE)
    weights_i = np.zeros((SUBBANDS, BEAMS, ELEMENTS), dtype=np.int64)
    weights_q = np.zeros((SUBBANDS, BEAMS, ELEMENTS), dtype=np.int64)
    for beam in range(BEAMS):
        lane, group = beam % LANES, beam // LANES
        for subband in range(SUBBANDS):
            for pair in range(PAIRS):
                word = int(words[lane, weight_address(subband, group, pair)])
                weights_i[subband, beam, 2 * pair] = signed(word, 8)
                weights_q[subband, beam, 2 * pair] = signed(word >> 8, 8)
                weights_i[subband, beam, 2 * pair + 1] = signed(word >> 16, 8)
                weights_q[subband, beam, 2 * pair + 1] = signed(word >> 24, 8)
    return weights_i, weights_q


def beam_sums(samples_i, samples_q, weights_i, weights_q):
    """Exact complex sums y[bin][beam], no conjugation."""
    subband_of_bin = np.arange(BINS) // BINS_PER_SUBBAND
    bin_weights_i = weights_i[subband_of_bin]
    bin_weights_q = weights_q[subband_of_bin]
    sums_i = (np.einsum("be,bme->bm", samples_i, bin_weights_i)
              - np.einsum("be,bme->bm", samples_q, bin_weights_q))
    sums_q = (np.einsum("be,bme->bm", samples_i, bin_weights_q)
              + np.einsum("be,bme->bm", samples_q, bin_weights_i))
    limit = 1 << (SUM_BITS - 1)
    for sums in (sums_i, sums_q):
        if sums.min() < -limit or sums.max() >= limit:
            raise OverflowError("beam sum outside 26 bits")
    return sums_i, sums_q


def rounded(sums, shift):
    """Round half up and shift right arithmetically by k, before saturation."""
    if not 0 <= shift <= MAX_SHIFT:
        raise ValueError(f"shift {shift} outside 0 to {MAX_SHIFT}")
    sums = np.asarray(sums, dtype=np.int64)
    if shift > 0:
        sums = (sums + (1 << (shift - 1))) >> shift
    return sums


def output_stage(sums, shift):
    """Round half up, shift right arithmetically by k and saturate."""
    return np.clip(rounded(sums, shift), OUTPUT_MIN, OUTPUT_MAX)


def clipped(sums, shift):
    """True where the output stage saturates; the limits themselves pass."""
    values = rounded(sums, shift)
    return (values < OUTPUT_MIN) | (values > OUTPUT_MAX)


def frame_beams(beats, words, shift):
    """Every result of a frame in output order: (data, index, bin, saturated)."""
    samples_i, samples_q = frame_samples(beats)
    weights_i, weights_q = unpack_weights(words)
    sums_i, sums_q = beam_sums(samples_i, samples_q, weights_i, weights_q)
    result_i = output_stage(sums_i, shift)
    result_q = output_stage(sums_q, shift)
    saturated = clipped(sums_i, shift) | clipped(sums_q, shift)
    beams = []
    for bin_number in range(BINS):
        for beam in range(BEAMS):
            data = ((int(result_q[bin_number, beam]) & 0xFFFF) << 16
                    | (int(result_i[bin_number, beam]) & 0xFFFF))
            beams.append((data, beam, bin_number, bool(saturated[bin_number, beam])))
    return beams


class Outcome:
    """What the writer made of a beat. closing is set for a beat taken when beat 1,023 was due, whatever
    its markers: snap_ready at the next edge then follows the waiting rule for the other half."""
    __slots__ = ("stored", "frame", "frame_error", "bin_error", "closing")

    def __init__(self):
        self.stored = False
        self.frame = None
        self.frame_error = False
        self.bin_error = False
        self.closing = False


class Writer:
    """Corner-turn writer marker rules, for beats that the block takes."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.inside = False
        self.silent = False
        self.beats = []

    def _start(self, outcome, bin_number, data):
        if bin_number == 0:
            self.inside = True
            self.beats = [data]
            outcome.stored = True
        else:
            outcome.bin_error = True
            self.silent = True

    def take(self, frame, bin_number, data=0):
        outcome = Outcome()
        if not self.inside:
            if frame:
                self._start(outcome, bin_number, data)
            elif not self.silent:
                outcome.frame_error = True
                self.silent = True
            return outcome

        beat = len(self.beats)
        outcome.closing = beat == FRAME_BEATS - 1
        if frame:
            outcome.frame_error = True
            self.inside = False
            self.beats = []
            self._start(outcome, bin_number, data)
        elif bin_number != beat % BINS:
            outcome.bin_error = True
            self.inside = False
            self.silent = True
            self.beats = []
        else:
            self.beats.append(data)
            outcome.stored = True
            if len(self.beats) == FRAME_BEATS:
                outcome.frame = self.beats
                self.inside = False
                self.silent = False
                self.beats = []
        return outcome


def run_writer(markers):
    """Totals of a marker sequence: frames completed, frame errors, bin errors."""
    writer = Writer()
    frames = frame_errors = bin_errors = 0
    for frame, bin_number in markers:
        outcome = writer.take(frame, bin_number)
        frames += outcome.frame is not None
        frame_errors += outcome.frame_error
        bin_errors += outcome.bin_error
    return frames, frame_errors, bin_errors


def counted_stalls(edges):
    """Numbers of the clk edges that raise a stall event. Each edge is (snap_valid, snap_ready, enable),
    with enable the core's enable through the cycle that ends at that edge. A held-off beat counts
    when the enable was set through both cycles before its edge."""
    counted = []
    for number in range(1, len(edges)):
        valid, ready, enable = edges[number]
        if valid and not ready and enable and edges[number - 1][2]:
            counted.append(number)
    return counted


def closing_beats(markers):
    """Positions of the beats taken when beat 1,023 was due."""
    writer = Writer()
    return [position for position, (frame, bin_number) in enumerate(markers)
            if writer.take(frame, bin_number).closing]


def good_frame():
    return [beat_markers(beat) for beat in range(FRAME_BEATS)]


def one_element_case():
    """Frame and weights with a single nonzero product, element 5 of bin 17."""
    beats = [0] * FRAME_BEATS
    pair = 5 // 2
    beats[pair * BINS + 17] = pack_beat(0, 0, 3, 4)
    words = np.zeros((LANES, WORDS_PER_LANE), dtype=np.int64)
    beam = 13
    lane, group, subband = beam % LANES, beam // LANES, 17 // BINS_PER_SUBBAND
    words[lane, weight_address(subband, group, pair)] = pack_weight_word(0, 0, 2, -5)
    return beats, words, beam


def full_scale_case():
    """Every sample -2048 - 2048j and every weight -128 - 128j."""
    beats = [pack_beat(-2048, -2048, -2048, -2048)] * FRAME_BEATS
    words = np.full((LANES, WORDS_PER_LANE), pack_weight_word(-128, -128, -128, -128),
                    dtype=np.int64)
    return beats, words


def self_check():
    failures = []
    checks = []

    def expect(name, seen, wanted):
        checks.append(name)
        if seen != wanted:
            failures.append(f"{name}: expected {wanted}, got {seen}")

    # output stage at k = 0, 1 and 10
    stage_cases = [
        (0, 5, 5), (0, -3, -3), (0, 32767, 32767), (0, 32768, 32767),
        (0, -32768, -32768), (0, -32769, -32768),
        (1, 1, 1), (1, 3, 2), (1, -1, 0), (1, -3, -1), (1, -2, -1),
        (1, 65533, 32767), (1, 65534, 32767), (1, -65536, -32768), (1, -65537, -32768),
        (10, 511, 0), (10, 512, 1), (10, -512, 0), (10, -513, -1), (10, 1535, 1),
        (10, 1536, 2), (10, 33554431, 32767), (10, -33554432, -32768),
        (10, 33553919, 32767), (10, -33553920, -32767), (10, -33553921, -32768),
    ]
    for shift, total, wanted in stage_cases:
        expect(f"output stage k={shift} y={total}", int(output_stage(total, shift)), wanted)

    # saturation flag: a result that rounds to exactly a limit is not clipped
    flag_cases = [
        (0, 32767, False), (0, 32768, True), (0, -32768, False), (0, -32769, True),
        (0, 33554431, True), (0, -33554432, True),
        (1, 65534, False), (1, 65535, True), (1, -65537, False), (1, -65538, True),
        (10, 33553919, False), (10, 33553920, True),
        (10, -33554944, False), (10, -33554945, True),
    ]
    for shift, total, wanted in flag_cases:
        expect(f"saturation flag k={shift} y={total}", bool(clipped(total, shift)), wanted)

    # one product, (3 + 4j)(2 - 5j) = 26 - 7j
    beats, words, beam = one_element_case()
    results = frame_beams(beats, words, 0)
    expect("one product index", results[17 * BEAMS + beam][1:], (beam, 17, False))
    expect("one product data", results[17 * BEAMS + beam][0], 0xFFF9_001A)
    nonzero = [entry for entry in results if entry[0] != 0]
    expect("one product elsewhere", len(nonzero), 1)
    expect("one product k=1", frame_beams(beats, words, 1)[17 * BEAMS + beam][0], 0xFFFD_000D)

    # full scale: I = 0, Q = 32 * 2 * 2048 * 128 = 16,777,216
    beats, words = full_scale_case()
    for shift, wanted, saturated in ((0, 0x7FFF_0000, True), (1, 0x7FFF_0000, True),
                                     (10, 0x4000_0000, False)):
        results = frame_beams(beats, words, shift)
        expect(f"full scale k={shift}", results[0][0], wanted)
        expect(f"full scale k={shift} last", results[-1], (wanted, 47, 63, saturated))

    # beat packing
    expect("beat round trip", unpack_beat(pack_beat(-2048, 2047, -1, 1)), (-2048, 2047, -1, 1))

    # writer marker rules
    frame = good_frame()
    expect("good frame", run_writer(frame), (1, 0, 0))
    expect("unframed beats", run_writer([(0, 0), (0, 1), (0, 2)]), (0, 1, 0))
    expect("start with bad bin", run_writer([(1, 3), (0, 4), (1, 0)] + frame[1:]), (1, 0, 1))
    short = frame[:100] + frame
    expect("short frame", run_writer(short), (1, 1, 0))
    expect("long frame", run_writer(frame + [(0, 0), (0, 1), (0, 2)]), (1, 1, 0))
    expect("wrong bin inside", run_writer(frame[:40] + [(0, 7)] + [(0, 41)] + frame), (1, 0, 1))
    expect("restart with bad bin", run_writer(frame[:10] + [(1, 7)]), (0, 1, 1))
    expect("two restarts", run_writer(frame[:10] + [(1, 0), (1, 0)] + frame[1:]), (1, 2, 0))
    expect("silent after bin error", run_writer([(1, 1), (0, 0), (0, 1)]), (0, 0, 1))
    expect("not silent after frame", run_writer(frame + [(0, 0)] + frame + [(0, 5)]), (2, 2, 0))

    # beats due as beat 1,023, completing or not
    expect("closing beats", closing_beats(frame + frame), [1023, 2047])
    expect("closing beat with a bin error", closing_beats(frame[:1023] + [(0, 0)] + frame), [1023, 2047])
    expect("closing restart", closing_beats(frame[:1023] + frame + frame[1:]), [1023, 2046])
    expect("no closing after a drop", closing_beats(frame[:600] + [(0, 3)] + frame[1:]), [])

    # stall events: the enable set through both cycles before the held-off edge
    running = [(1, 1, 1), (1, 0, 1), (1, 0, 1), (1, 1, 1), (0, 0, 1), (1, 0, 1)]
    expect("stalls while running", counted_stalls(running), [1, 2, 5])
    enabling = [(1, 0, 0), (1, 0, 0), (1, 0, 1), (1, 1, 1), (1, 1, 1)]
    expect("no stall at the first edges after an enable", counted_stalls(enabling), [])
    clearing = [(1, 0, 1), (1, 0, 1), (1, 0, 0), (1, 0, 0), (1, 0, 1), (1, 0, 1)]
    expect("no stall after the enable clears", counted_stalls(clearing), [1, 5])

    for line in failures:
        print("FAIL", line)
    print(f"{len(checks) - len(failures)} passed, {len(failures)} failed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-check", action="store_true",
                        help="run the hand-computed cases")
    arguments = parser.parse_args()
    if not arguments.self_check:
        parser.print_usage()
        return 2
    return 0 if self_check() else 1


if __name__ == "__main__":
    sys.exit(main())
