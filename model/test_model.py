#!/usr/bin/env python3
import functools
import pathlib
import sys
import traceback

import numpy as np

import gen_cases
import iqc_model
from channel import (
    CASE_ORDER,
    FULL_ORDER,
    Channel,
    index_of,
    link_tones,
    pilot_symbol,
    rx_image_rejection,
    tx_image_rejection,
    word_coefficient,
)
from iqc_model import (
    ANTENNAS,
    FFT_SIZE,
    GROUPS,
    IDENTITY_WORD,
    ONE,
    STREAMS,
    Partition,
    Tone,
    Top,
    compensate,
    correlated_pairs,
    correlation_fields,
    identity_matrix,
    pack_iq,
    pilot,
    refined_matrix,
    restoring_divide,
    unpack_iq,
    unpack_word,
)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def collect(channel, order=CASE_ORDER, enable=(0xFF,) * 4, refined=False, joint=True):
    top = Top(joint)
    pairs = correlated_pairs(order)
    for stream in range(STREAMS):
        for group in range(GROUPS):
            matrix = refined_matrix(stream, pairs[group]) if refined and group in pairs else identity_matrix()
            top.write_matrix(stream * GROUPS + group, matrix)
    for partition, mask in zip(top.partitions, enable):
        partition.set_enable(mask)
    top.solver_enable = True
    samples = channel.samples(pilot_symbol())
    for link, partition in enumerate(top.partitions):
        partition.push(link_tones(samples, link, order, False))
        partition.push(link_tones(samples, link, order, True))
    return top


def word_difference(first, second):
    return max(abs(a - b) for x, y in zip(first, second) for a, b in zip(unpack_word(x), unpack_word(y)))


def flat_channel(seed, value, **options):
    channel = Channel(seed, **options)
    channel.h[:] = 0
    channel.h[:, 0, :] = value
    return channel


# arithmetic

@test
def pilot_streams_orthogonal():
    for block in range(-2048, 2048, 4):
        for first in range(STREAMS):
            for second in range(first + 1, STREAMS):
                total = sum(
                    complex(*pilot(first, k)) * complex(*pilot(second, k)).conjugate()
                    for k in range(block, block + 4)
                )
                assert total == 0, f"streams {first} and {second} correlate over tones {block} to {block + 3}"


@test
def pilot_mirror_cross_sum_zero():
    worst = 0.0
    for group, pairs in correlated_pairs(FULL_ORDER).items():
        for stream in range(STREAMS):
            for other in range(STREAMS):
                total = sum(complex(*pilot(other, partner)) * complex(*pilot(stream, k)) for k, partner in pairs)
                worst = max(worst, abs(total) / (2 * len(pairs)))
    cut = correlated_pairs(CASE_ORDER)[31]
    short = max(
        abs(sum(complex(*pilot(other, partner)) * complex(*pilot(stream, k)) for k, partner in cut)) / (2 * len(cut))
        for stream in range(STREAMS)
        for other in range(STREAMS)
    )
    print(f"    largest mirror cross-sum |G| / 2N over whole groups: {worst:.4f}, over group 31 without -128: {short:.4f}")
    assert worst == 0, f"mirror cross-sum {worst:.4f} of 2N in a whole group"


@test
def restoring_division_is_floor():
    rng = np.random.default_rng(7)
    cases = [(0, 5), (5, 0), (1, 1), (-1, 1), (2, 1), (-2, 1), (32767, 16384), ((1 << 34) - 1, (1 << 33) + 1)]
    cases += [(int(n), int(d)) for n, d in zip(rng.integers(-(1 << 36), 1 << 36, 2000), rng.integers(1, 1 << 37, 2000))]
    for numerator, denominator in cases:
        expected = 0
        if denominator:
            expected = min(abs(numerator) * ONE // denominator, 32767)
            expected = -expected if numerator > 0 else expected
        assert restoring_divide(numerator, denominator) == expected, f"{numerator} / {denominator}"


@test
def pass_through_is_exact():
    for x in [(-32768, 32767), (32767, -32768), (0, 0), (-1, 1), (12345, -23456)]:
        assert compensate(IDENTITY_WORD, x, (-32768, -32768)) == x


# pairing

@test
def broken_pair_drops_first_tone():
    partition = Partition()
    tones = [
        Tone(0, 5, pack_iq(5, 0)),
        Tone(0, -5, pack_iq(-5, 0)),
        Tone(0, 6, pack_iq(6, 0)),
        Tone(0, 7, pack_iq(7, 0)),
        Tone(0, -7, pack_iq(-7, 0)),
        Tone(0, 8, pack_iq(8, 0)),
        Tone(0, -8, pack_iq(-8, 0), gap=True),
        Tone(1, 8, pack_iq(9, 0)),
        Tone(1, -8, pack_iq(-9, 0), pilot=True),
        Tone(1, 8, pack_iq(10, 0)),
        Tone(1, -8, pack_iq(-10, 0)),
        Tone(2, -2048, pack_iq(11, 0)),
        Tone(2, -2048, pack_iq(12, 0)),
    ]
    out = partition.push(tones)
    assert [unpack_iq(tone.data)[0] for tone in out] == [5, -5, 7, -7, 10, -10, 11, 12], "wrong tones kept"
    assert partition.pair_errors == 5, f"PAIR_ERRORS {partition.pair_errors}, expected 5"
    assert partition.waiting is None, "a tone is left waiting"


@test
def k_zero_returned_twice_correlated_once():
    amplitude = 1000
    partition = Partition()
    partition.set_enable(1)
    warm_up = [Tone(0, k, 0, last=position == len(CASE_ORDER) - 1) for position, k in enumerate(CASE_ORDER)]
    partition.push(warm_up)
    tones = []
    for position, k in enumerate(CASE_ORDER):
        p_i, p_q = pilot(0, k)
        tones.append(Tone(0, k, pack_iq(amplitude * p_i, amplitude * p_q), True, position == len(CASE_ORDER) - 1))
    out = partition.push(tones)
    assert [tone.k for tone in out].count(0) == 2, "k = 0 not returned twice"
    assert partition.corr_done, "partition not done after its pilot symbol"
    d_i, d_q, _, _ = correlation_fields(partition.corr_read(0), 0)
    assert (d_i, d_q) == (2 * amplitude, 0), f"group 0 direct sum {(d_i, d_q)}, expected {(2 * amplitude, 0)}"


# correlation grouping

@test
def timing_offset_keeps_group_sums():
    channel = Channel(21, rx_imbalance=0.05, tx_imbalance=0.05, delay=0.97)
    top = collect(channel, FULL_ORDER)
    worst = np.inf
    for antenna in range(ANTENNAS):
        partition = top.partitions[antenna // 8]
        for group in range(GROUPS):
            word = partition.corr_read((antenna % 8) * GROUPS + group)
            centre = group * 128 + 64 - (FFT_SIZE if group >= 16 else 0)
            for stream in range(STREAMS):
                d_i, d_q, _, _ = correlation_fields(word, stream)
                expected = abs(channel.h[antenna, stream, index_of(centre)]) * channel.level
                worst = min(worst, abs(complex(d_i, d_q)) / expected)
    print(f"    smallest direct sum over its expected size, d = 0.97: {worst:.3f}")
    assert worst > 0.8, "a group's direct sum collapsed under the timing offset"


# combining

@test
def receive_word_same_for_h_one_and_h_j():
    words = []
    for value in (1, 1j):
        channel = flat_channel(31, value, rx_imbalance=0.1, tx_imbalance=0.0)
        words.append(collect(channel, refined=True).try_frame().rx_words)
    worst_difference = worst_error = 0.0
    for antenna in range(ANTENNAS):
        beta = channel.beta[antenna, index_of(1)]
        for group in (0, 31):
            one, quarter = (word_coefficient(w[antenna * GROUPS + group]) for w in words)
            worst_difference = max(worst_difference, abs(one - quarter))
            worst_error = max(worst_error, abs(one + beta), abs(quarter + beta))
    print(f"    largest difference between H = 1 and H = j: {worst_difference * ONE:.0f} LSB")
    print(f"    largest distance of b from -beta: {worst_error * ONE:.0f} LSB, beta up to {np.abs(channel.beta).max():.3f}")
    assert worst_difference < 0.005, "receive words differ between H = 1 and H = j"
    assert worst_error < 0.005, "receive word is not -beta"


@test
def words_independent_of_signal_level():
    words = []
    for factor in (1.0, 0.5):
        channel = Channel(41, rx_imbalance=0.1, tx_imbalance=0.05).scale(factor)
        frame = collect(channel).try_frame()
        words.append(frame.rx_words + frame.tx_words)
    difference = word_difference(words[0], words[1])
    print(f"    words at two levels 6 dB apart differ by at most {difference} LSB")
    assert difference <= 8, f"words differ by {difference} LSB"


@test
def words_independent_of_opposite_channel_phase():
    reference = Channel(42, rx_imbalance=0.1, tx_imbalance=0.05)
    frame = collect(reference).try_frame()
    flipped = Channel(42, rx_imbalance=0.1, tx_imbalance=0.05)
    flipped.h[16:] = -flipped.h[16:]
    other = collect(flipped).try_frame()
    difference = word_difference(frame.rx_words + frame.tx_words, other.rx_words + other.tx_words)
    print(f"    words with antennas 16 to 31 in opposite phase differ by at most {difference} LSB")
    assert difference <= 8, f"words differ by {difference} LSB"


@test
def image_suppression():
    channel = Channel(4, rx_imbalance=0.2, tx_imbalance=0.1, rx_slope=0.2)
    top = collect(channel, FULL_ORDER, refined=True)
    frame = top.try_frame()
    rx_before, rx_after = rx_image_rejection(top, channel, 5)
    tx_before, tx_after = tx_image_rejection(channel, frame.tx_words, 6)
    print(f"    receive image rejection, mean of 32 antennas: {rx_before.mean():.1f} dB before, {rx_after.mean():.1f} dB after")
    print(f"    receive image rejection, worst antenna: {rx_before.min():.1f} dB before, {rx_after.min():.1f} dB after")
    print(f"    transmit image rejection, mean of 4 streams: {tx_before.mean():.1f} dB before, {tx_after.mean():.1f} dB after")
    print(f"    transmit image rejection, worst stream: {tx_before.min():.1f} dB before, {tx_after.min():.1f} dB after")

    # one side's imbalance alone, to show how much of the other side's words it moves
    for rx_imbalance, tx_imbalance in ((0.2, 0.0), (0.0, 0.1)):
        alone = Channel(4, rx_imbalance=rx_imbalance, tx_imbalance=tx_imbalance, rx_slope=0.2)
        alone_top = collect(alone, FULL_ORDER, refined=True)
        alone_frame = alone_top.try_frame()
        _, rx_alone = rx_image_rejection(alone_top, alone, 5)
        _, tx_alone = tx_image_rejection(alone, alone_frame.tx_words, 6)
        print(
            f"    |beta| up to {rx_imbalance}, |nu| up to {tx_imbalance}: "
            f"{rx_alone.mean():.1f} dB receive, {tx_alone.mean():.1f} dB transmit after compensation"
        )

    assert rx_after.mean() >= rx_before.mean() + 3, "receive compensation gains less than 3 dB"
    assert tx_after.mean() >= tx_before.mean() + 3, "transmit precompensation gains less than 3 dB"


# limit of the estimate

ANGLES = (30, 45, 90)


def turned(channel, angle):
    channel.h = channel.h * np.exp(1j * np.pi * angle / 180)
    return channel


def correlation_sizes(top):
    # direct and mirror estimates of every antenna, stream and group, read before the frame releases them
    sizes = {}
    for antenna in range(ANTENNAS):
        partition = top.partitions[antenna // 8]
        for group in range(GROUPS):
            word = partition.corr_read((antenna % 8) * GROUPS + group)
            for stream in range(STREAMS):
                d_i, d_q, m_i, m_q = correlation_fields(word, stream)
                sizes[antenna, stream, group] = (abs(complex(d_i, d_q)), abs(complex(m_i, m_q)))
    return sizes


@functools.cache
def rotated_frame(rx_imbalance, tx_imbalance, angle, joint=True):
    channel = turned(Channel(42, rx_imbalance=rx_imbalance, tx_imbalance=tx_imbalance), angle)
    top = collect(channel, FULL_ORDER, joint=joint)
    sizes = correlation_sizes(top)
    return sizes, top.try_frame()


def rounding_error(terms, word):
    # every field is within 1.5 LSB of its unrounded value in each of the two runs
    error = 1.5 * np.sqrt(2)
    b = abs(word_coefficient(word))
    direct = sum(z for z, _ in terms)
    mirror = sum(w for _, w in terms)
    energy = sum(z * z for z, _ in terms)
    count = len(terms)
    numerator = error * (direct + mirror) + count * error**2 + b * (2 * error * direct + count * error**2)
    denominator = energy - 2 * error * direct
    if denominator <= 0:
        return np.inf
    return numerator / denominator


def rounding_bound(terms, word):
    return 1 + 2 * ONE * rounding_error(terms, word)


def joint_bounds(sizes, frame):
    # Each run's word lies within delta of its value without rounding and without the second-order
    # term beta conj(nu) conj(h') of the direct sums, to first order in the errors. For the group T
    # of a word, a is the direct size in the other group T', c the direct size in T, and beta and
    # nu of T and T' are read from the words.
    error = 1.5 * np.sqrt(2)
    size = lambda r, s, g: sizes[r, s, g][0]
    beta = lambda r, g: abs(word_coefficient(frame.rx_words[r * GROUPS + g]))
    nu = lambda s, g: abs(word_coefficient(frame.tx_words[s * GROUPS + g]))

    def residual(r, s, g):
        other = GROUPS - 1 - g
        return beta(r, g) * (nu(s, g) ** 2 * size(r, s, other) + beta(r, other) * nu(s, other) * size(r, s, g))

    tx_delta = {}
    for g in range(GROUPS):
        other = GROUPS - 1 - g
        for s in range(STREAMS):
            terms = [(size(r, s, g), sizes[r, s, other][1]) for r in range(ANTENNAS)]
            energy = sum(c * c for c, _ in terms)
            second = sum(size(r, s, g) * residual(r, s, g) for r in range(ANTENNAS)) / energy if energy else np.inf
            tx_delta[s, g] = rounding_error(terms, frame.tx_words[s * GROUPS + g]) + second
    rx_bounds = {}
    for g in range(GROUPS):
        other = GROUPS - 1 - g
        for r in range(ANTENNAS):
            a = [size(r, s, other) for s in range(STREAMS)]
            c = [size(r, s, g) for s in range(STREAMS)]
            terms = [(a[s], sizes[r, s, other][1]) for s in range(STREAMS)]
            energy = sum(x * x for x in a) - 2 * error * sum(a)
            if energy <= 0:
                rx_bounds[r, g] = np.inf
                continue
            second = sum(a[s] * residual(r, s, g) for s in range(STREAMS))
            coupling = sum(a[s] * c[s] * tx_delta[s, g] + (error * (a[s] + c[s]) + error**2) * nu(s, g) for s in range(STREAMS))
            delta = rounding_error(terms, frame.rx_words[r * GROUPS + g]) + (second + coupling) / energy
            rx_bounds[r, g] = 1 + 2 * ONE * delta
    tx_bounds = {key: 1 + 2 * ONE * value for key, value in tx_delta.items()}
    return rx_bounds, tx_bounds


def rotation_movement(rx_imbalance, tx_imbalance, angle, joint=True):
    sizes, first = rotated_frame(rx_imbalance, tx_imbalance, 0, joint)
    _, second = rotated_frame(rx_imbalance, tx_imbalance, angle, joint)
    rx_bounds, tx_bounds = joint_bounds(sizes, first)
    rx_moves = []
    for antenna in range(ANTENNAS):
        for group in range(GROUPS):
            index = antenna * GROUPS + group
            moved = word_difference([first.rx_words[index]], [second.rx_words[index]])
            rx_moves.append((moved, rx_bounds[antenna, group]))
    tx_moves = []
    for stream in range(STREAMS):
        for group in range(GROUPS):
            index = stream * GROUPS + group
            moved = word_difference([first.tx_words[index]], [second.tx_words[index]])
            tx_moves.append((moved, tx_bounds[stream, group]))
    return rx_moves, tx_moves


def worst_rejection(channel, joint=True, skip=None):
    top = collect(channel, FULL_ORDER, joint=joint)
    frame = top.try_frame()
    keep = [antenna for antenna in range(ANTENNAS) if antenna != skip]
    rx = min(rx_image_rejection(top, channel, 5, side)[1][keep].min() for side in (1, -1))
    tx = min(tx_image_rejection(channel, frame.tx_words, 6, side)[1].min() for side in (1, -1))
    return rx, tx


@test
def estimate_floor_without_imbalance():
    _, frame = rotated_frame(0.0, 0.0, 0)
    moved = [word for word in frame.rx_words + frame.tx_words if word != IDENTITY_WORD]
    assert not moved, f"{len(moved)} words are not a = 1, b = 0 without imbalance"
    for angle in ANGLES:
        rx_moves, tx_moves = rotation_movement(0.0, 0.0, angle)
        largest = max(moved for moved, _ in rx_moves + tx_moves)
        print(f"    flat channels without imbalance, turned by {angle} degrees: words move up to {largest} LSB")
        over = [moved for moved, limit in rx_moves + tx_moves if moved > limit]
        assert not over, f"turned by {angle} degrees: {len(over)} words past the rounding bound, up to {max(over)} LSB"
        if angle % 90 == 0:
            assert largest == 0, f"turned by {angle} degrees: words move by {largest} LSB"

    figures = []
    for name, options in (("d = 0.97", dict(delay=0.97)), ("3 taps", dict(taps=3))):
        rx, tx = worst_rejection(Channel(4, rx_imbalance=0.0, tx_imbalance=0.0, **options))
        figures.append((name, rx, tx))
        print(f"    without imbalance, {name}: worst image rejection {rx:.1f} dB receive, {tx:.1f} dB transmit")
    for name, rx, tx in figures:
        assert rx >= 45 and tx >= 45, f"{name}: the estimate leaves an image at {min(rx, tx):.1f} dB"


@test
def words_follow_common_rotation():
    for rx_imbalance, tx_imbalance in ((0.1, 0.0), (0.0, 0.05), (0.2, 0.1)):
        for angle in ANGLES:
            rx_moves, tx_moves = rotation_movement(rx_imbalance, tx_imbalance, angle)
            rx = max(moved for moved, _ in rx_moves)
            tx = max(moved for moved, _ in tx_moves)
            bound = min(limit for _, limit in rx_moves + tx_moves)
            print(
                f"    |beta| up to {rx_imbalance}, |nu| up to {tx_imbalance}, turned by {angle} degrees: "
                f"receive words move up to {rx} LSB, transmit words {tx} LSB, smallest bound {bound:.0f} LSB"
            )
            over = [moved for moved, limit in rx_moves + tx_moves if moved > limit]
            assert not over, f"turned by {angle} degrees: {len(over)} words past their bound, up to {max(over)} LSB"

    # the separate ratios take the other side's imbalance, which turns with twice the channel phase
    rx_moves, tx_moves = rotation_movement(0.2, 0.1, 90, joint=False)
    over = [moved for moved, limit in rx_moves + tx_moves if moved > limit]
    largest = max(moved for moved, _ in rx_moves + tx_moves)
    print(f"    separate ratios, |beta| up to 0.2, |nu| up to 0.1, quarter turn: {len(over)} words past their bound, up to {largest} LSB")
    assert over, "the separate ratios stay within the bound, so the check cannot tell them apart"


REJECTION_CHANNELS = (
    ("flat", dict(), 45.0),
    ("d = 0.97", dict(delay=0.97), 40.0),
    ("3 taps", dict(taps=3), 40.0),
)


@functools.cache
def rejection_figures(joint):
    figures = {}
    for name, options, _ in REJECTION_CHANNELS:
        figures[name] = worst_rejection(Channel(4, rx_imbalance=0.2, tx_imbalance=0.1, **options), joint)
    return figures


@test
def joint_estimate_rejection():
    joint = rejection_figures(True)
    separate = rejection_figures(False)
    for name, _, target in REJECTION_CHANNELS:
        rx, tx = joint[name]
        rx_separate, tx_separate = separate[name]
        print(
            f"    |beta| up to 0.2, |nu| up to 0.1, {name}: worst antenna {rx:.1f} dB, worst stream {tx:.1f} dB "
            f"(separate ratios {rx_separate:.1f} dB and {tx_separate:.1f} dB), target {target:.0f} dB"
        )
        assert min(rx, tx) >= target, f"{name}: {min(rx, tx):.1f} dB, below {target:.0f} dB"
        assert min(rx_separate, tx_separate) < target, f"{name}: the separate ratios pass, so the check cannot tell them apart"


def words_of(frame):
    return frame.rx_words + frame.tx_words


@test
def joint_falls_back_with_one_antenna():
    channel = Channel(14, rx_imbalance=0.2, tx_imbalance=0.1)
    top = collect(channel, FULL_ORDER, enable=(0x01, 0, 0, 0))
    frame = top.try_frame()
    separate = collect(channel, FULL_ORDER, enable=(0x01, 0, 0, 0), joint=False).try_frame()
    print(f"    one enabled antenna: {top.statistics.get('joint_fallbacks', 0)} of 32 groups fall back")
    assert top.statistics.get("joint_fallbacks", 0) == GROUPS, "a group solved four nu from one antenna"
    assert frame.rx_words == separate.rx_words, "the fallback receive words differ from the separate ratios"
    assert frame.tx_words == [IDENTITY_WORD] * (STREAMS * GROUPS), "a group that fell back corrected its transmit words"


@test
def joint_falls_back_on_equal_channels():
    channel = Channel(15, rx_imbalance=0.2, tx_imbalance=0.1)
    channel.h[:] = 1.0
    top = collect(channel, FULL_ORDER)
    frame = top.try_frame()
    separate = collect(channel, FULL_ORDER, joint=False).try_frame()
    print(f"    one channel for every antenna and stream: {top.statistics.get('joint_fallbacks', 0)} of 32 groups fall back")
    assert top.statistics.get("joint_fallbacks", 0) == GROUPS, "a group solved a singular system"
    assert frame.rx_words == separate.rx_words, "the fallback receive words differ from the separate ratios"
    assert frame.tx_words == [IDENTITY_WORD] * (STREAMS * GROUPS), "a group that fell back corrected its transmit words"

    # without the pivot limit the last pivot is rounding residue
    limit = iqc_model.PIVOT_SHIFT
    iqc_model.PIVOT_SHIFT = 40
    try:
        unchecked = collect(channel, FULL_ORDER).try_frame()
    finally:
        iqc_model.PIVOT_SHIFT = limit
    assert unchecked.rx_words != separate.rx_words, "the pivot limit is not what makes the fallback"


@test
def image_heavy_antenna_left_out():
    heavy = 5
    channel = Channel(16, rx_imbalance=0.2, tx_imbalance=0.1)
    channel.beta[heavy] = 2.5 * np.exp(0.7j)
    top = collect(channel, FULL_ORDER)
    frame = top.try_frame()
    excluded = top.statistics.get("excluded_antennas", 0)
    without = collect(channel, FULL_ORDER, enable=(0xFF & ~(1 << heavy), 0xFF, 0xFF, 0xFF)).try_frame()
    own = [heavy * GROUPS + g for g in range(GROUPS)]
    others = [index for index in range(ANTENNAS * GROUPS) if index not in own]
    print(f"    antenna {heavy} at |beta| = 2.5: left out of {excluded} of 32 groups")
    assert excluded == GROUPS, f"antenna {heavy} left out of {excluded} groups"
    assert [frame.rx_words[i] for i in others] == [without.rx_words[i] for i in others], "it moved other antennas' words"
    assert frame.tx_words == without.tx_words, "it moved the transmit words"

    rejection = worst_rejection(channel, True, skip=heavy)[0]
    limit = iqc_model.EXCLUSION_LIMIT
    iqc_model.EXCLUSION_LIMIT = 1 << 20
    try:
        kept = worst_rejection(channel, True, skip=heavy)[0]
    finally:
        iqc_model.EXCLUSION_LIMIT = limit
    print(f"    other antennas' worst receive rejection: {rejection:.1f} dB left out, {kept:.1f} dB kept in")
    assert rejection >= 45.0 and kept < 45.0, "the exclusion does not decide the other antennas' rejection"


# collection and frame start

@test
def partition_without_antennas_does_not_stop_frame():
    channel = Channel(51)
    top = collect(channel, enable=(0xFF, 0xFF, 0xFF, 0x00))
    assert not top.partitions[3].corr_done and not top.partitions[3].corr_enabled
    assert top.frame_can_start(), "frame held by a partition with no enabled antenna"
    frame = top.run_frame()
    assert all(frame.rx_words[antenna * GROUPS + g] == IDENTITY_WORD for antenna in range(24, 32) for g in range(GROUPS))

    reference = Channel(51)
    reference.h[24:] = 0
    reference.beta[24:] = 0
    expected = collect(reference).try_frame()
    assert frame.tx_words == expected.tx_words, "disabled antennas entered the transmit sums"


@test
def frame_start_condition():
    top = collect(Channel(52), enable=(0,) * 4)
    assert not top.frame_can_start(), "frame started with no enabled antenna"
    top = collect(Channel(52))
    top.solver_enable = False
    assert not top.frame_can_start(), "frame started with the solver disabled"
    top = Top()
    top.partitions[0].set_enable(1)
    top.solver_enable = True
    assert not top.frame_can_start(), "frame started before the enabled antenna completed a pilot symbol"


@test
def released_words_do_not_return():
    channel = Channel(61, rx_imbalance=0.1, tx_imbalance=0.05)
    top = collect(channel)
    top.try_frame()
    for partition, mask in zip(top.partitions, (0xFF, 0xFF, 0xFF, 0x0F)):
        partition.set_enable(mask)
    other_groups = [k for magnitude in range(128, 256) for k in (magnitude, -magnitude)]
    samples = channel.samples(pilot_symbol())
    for link, partition in enumerate(top.partitions):
        partition.push(link_tones(samples, link, other_groups, True))
    second = top.try_frame()
    fresh = collect(channel, other_groups, enable=(0xFF, 0xFF, 0xFF, 0x0F)).try_frame()
    assert second.tx_words == fresh.tx_words, "words from the previous collection entered the sums"
    assert second.rx_words == fresh.rx_words


@test
def held_memories_skip_pilot_symbol():
    top = collect(Channel(71), enable=(0x7F, 0xFF, 0xFF, 0xFF))
    partition = top.partitions[0]
    assert partition.corr_done
    partition.set_enable(0xFF)
    samples = Channel(72).samples(pilot_symbol())
    partition.push(link_tones(samples, 0, CASE_ORDER, True))
    assert partition.skipped_symbols == 8, f"SKIPPED_SYMBOLS {partition.skipped_symbols}, expected 8"
    assert partition.corr_read(7 * GROUPS) == 0, "antenna 7 accumulated while the memories were held"
    expected = collect(Channel(71), enable=(0x7F, 0xFF, 0xFF, 0xFF)).partitions[0].corr_read(0)
    assert partition.corr_read(0) == expected, "antenna 0 accumulated a second pilot symbol"


@test
def commit_switches_at_next_symbol_start():
    channel = Channel(81, rx_imbalance=0.1)
    top = collect(channel)
    partition = top.partitions[0]
    tones = link_tones(channel.samples(pilot_symbol()), 0, CASE_ORDER, False)
    out = partition.push(tones[:100])
    frame = top.try_frame()
    out += partition.push(tones[100:])
    size = len(CASE_ORDER)
    assert [tone.data for tone in out[:size]] == [tone.data for tone in tones[:size]], "antenna 0 switched inside its symbol"
    expected = []
    for position in range(size, 2 * size):
        tone = tones[position]
        word = frame.rx_words[1 * GROUPS + (tone.k & 0xFFF) // 128]
        partner = tones[position ^ 1]
        expected.append(pack_iq(*compensate(word, unpack_iq(tone.data), unpack_iq(partner.data))))
    assert [tone.data for tone in out[size:2 * size]] == expected, "antenna 1 did not switch at its symbol start"
    assert partition.pass_through == [True] + [False] * 7, "pass-through bits after the switch"
    assert partition.active == [0] + [1] * 7 and partition.pending[0], "bank bits after the switch"


@test
def transmit_stream_alternates_banks():
    channel = Channel(91, tx_imbalance=0.05)
    top = collect(channel)
    first = top.try_frame()
    assert [index for index, _ in first.stream] == list(range(STREAMS * GROUPS)), "stream order"
    assert [word for _, word in first.stream] == first.tx_words
    samples = Channel(92, tx_imbalance=0.05).samples(pilot_symbol())
    for link, partition in enumerate(top.partitions):
        partition.push(link_tones(samples, link, CASE_ORDER, True))
    second = top.try_frame()
    assert top.tx_active == 0 and top.tx_banks[1] == first.tx_words, "banks did not alternate"
    assert [word for _, word in second.stream] == second.tx_words != first.tx_words


# taking part in a frame

class ReleaseEvery(Top):
    # release 1.1 released every partition at every frame end
    def releases(self):
        return [True] * len(self.partitions)


class ReleaseTakingPart(Top):
    def releases(self):
        return list(self.taking_part)


def collect_orders(channel, orders, enable):
    top = Top()
    for index in range(STREAMS * GROUPS):
        top.write_matrix(index, identity_matrix())
    for partition, mask in zip(top.partitions, enable):
        partition.set_enable(mask)
    top.solver_enable = True
    samples = channel.samples(pilot_symbol())
    for link, partition in enumerate(top.partitions):
        partition.push(link_tones(samples, link, orders[link], False))
        partition.push(link_tones(samples, link, orders[link], True))
    return top


def case_words(name, top_class=Top, **options):
    result = gen_cases.run_case(name, top_class, **options)
    return result["top"], result["earlier_frames"][0], result["frame"]


@test
def symbol_across_frame_end_accumulated_whole():
    top, first, second = case_words("late_enable")
    assert top.taking_part == [True] * 4, "partition 3 did not take part in the second frame"

    channel = gen_cases.CASES["late_enable"]["channel"]
    alone = collect_orders(channel(), gen_cases.CASES["late_enable"]["orders"], (0xFF, 0xFF, 0xFF, 0x00)).try_frame()
    assert words_of(first) == words_of(alone), "partition 3 entered the frame that started without it"
    whole = collect_orders(channel(), gen_cases.CASES["late_enable"]["orders"], (0xFF, 0xFF, 0xFF, 0x01)).try_frame()
    assert words_of(second) == words_of(whole), "the pilot symbol across the frame end was not accumulated whole"

    for split in (2, 60, 254):
        _, _, frame = case_words("late_enable", split=split)
        assert words_of(frame) == words_of(whole), f"words depend on where the frame end met the symbol ({split} tones)"
    # a release of every partition ends the symbol across the frame end, so no second frame starts
    try:
        case_words("late_enable", ReleaseEvery)
    except RuntimeError:
        print("    release of every partition at the frame end: partition 3 is not held, no second frame")
    else:
        raise AssertionError("the case does not tell the release of every partition apart")


@test
def enable_in_start_cycle_takes_part_next_frame():
    result = gen_cases.run_case("taking_part")
    top = result["top"]
    first, second = result["earlier_frames"]
    assert top.taking_part == [True, False, True, True], f"third frame latched {top.taking_part}"
    assert not top.partitions[1].corr_done and top.partitions[1].complete == 0, "partition 1 was not released"

    # partition 3 is held during the first frame but reads zero, and keeps its words for the second
    channel = gen_cases.CASES["taking_part"]["channel"]
    expected = collect(channel(), enable=(0xFF, 0xFF, 0x00, 0x00), refined=True).try_frame()
    assert words_of(first) == words_of(expected), "the first frame did not read exactly partitions 0 and 1"
    kept = collect(channel(), enable=(0xFF, 0x00, 0x00, 0x01), refined=True).try_frame()
    assert words_of(second) == words_of(kept), "the second frame did not read partition 3's words of the first"


@test
def disabled_after_done_takes_part():
    channel = Channel(111, rx_imbalance=0.1, tx_imbalance=0.05)
    expected = collect(channel).try_frame()
    top = collect(channel)
    top.partitions[2].set_enable(0x00)
    assert top.partitions[2].corr_done and top.frame_can_start()
    frame = top.run_frame()
    assert top.taking_part == [True] * 4, "a held partition with no enabled antenna was left out"
    assert words_of(frame) == words_of(expected), "the held words of the disabled partition were not read"
    assert not top.partitions[2].corr_done and not any(top.partitions[2].first_touch), "it was not released"


@test
def symbol_left_by_disable_cleared_at_frame_end():
    top, _, second = case_words("taking_part")
    stale = top.partitions[2]
    assert stale.enable == 0x02 and not stale.corr_done, "partition 2 was not released after the second frame"

    # the third frame holds antenna 1 of partition 2 alone, beside antenna 0 of partition 3
    channel = gen_cases.CASES["taking_part"]["channel"]()
    fresh = collect(channel, enable=(0xFF, 0x00, 0x02, 0x00), refined=True)
    fresh.partitions[3].set_enable(0x01)
    fresh.partitions[3].push(gen_cases.antenna_tones(link_tones(channel.samples(pilot_symbol()), 3, CASE_ORDER, True), 0))
    assert words_of(second) == words_of(fresh.try_frame()), "the symbol left by the disable entered the next frame"

    _, _, kept = case_words("taking_part", ReleaseTakingPart)
    assert words_of(kept) != words_of(second), "the case does not tell a release of the partitions taking part alone apart"


@test
def held_partition_kept_at_frame_end_takes_part_next():
    result = gen_cases.run_case("taking_part")
    fourth, fifth = result["later_frames"]
    top = result["later_top"]
    assert top.taking_part == [False, True, False, False], f"fifth frame latched {top.taking_part}"
    assert top.frames_completed == 5

    channel = gen_cases.CASES["taking_part"]["channel"]
    alone = collect(channel(), enable=(0xFF, 0x00, 0x00, 0x00), refined=True).try_frame()
    assert words_of(fourth) == words_of(alone), "the fourth frame did not read partition 0 alone"
    late = collect(channel(), enable=(0x00, 0x01, 0x00, 0x00), refined=True).try_frame()
    assert words_of(fifth) == words_of(late), "the fifth frame did not read the words partition 1 kept"

    # releasing every partition at the fourth frame end leaves partition 1 empty, and no fifth frame starts
    every = result["top"]
    every.__class__ = ReleaseEvery
    frames = gen_cases.held_wait_frames(every, result["pilot_tones"], result["data_tones"])
    assert frames[-1] is None, "the case does not tell the release of every partition apart"


@test
def core_reset_ends_frame_without_frame_end():
    top = collect(Channel(121))
    top.start_frame()
    assert top.frame_running
    top.reset()
    assert not top.frame_running and top.taking_part == [False] * 4 and top.frames_completed == 0
    assert not any(partition.corr_done or any(partition.first_touch) for partition in top.partitions)
    assert not any(partition.pending[0] for partition in top.partitions), "a commit was sent"


# a release ends the symbol under way

class KeepSymbolPartition(Partition):
    # release 1.3 cleared the memories and left the symbol under way running
    def corr_release(self):
        self.held = False
        self.complete = 0
        self.first_touch = [False] * 256
        self._update_done()


class KeepSymbolTop(Top):
    def __init__(self, joint=True):
        super().__init__(joint)
        self.partitions = [KeepSymbolPartition(self.statistics) for _ in self.partitions]


def all_words(partition):
    return [partition.corr_read(address) for address in range(256)]


def released_in_symbol(partition_class, enable, disable=None):
    symbols = gen_cases.RELEASE_SYMBOLS
    partition = partition_class()
    partition.set_enable(enable)
    partition.push(symbols["step"])
    partition.push(symbols["other_step"])
    partition.push(symbols["first"][:gen_cases.OPEN_SUMS_SPLIT])
    if disable is not None:
        partition.set_enable(disable)
    partition.corr_release()
    partition.push(symbols["first"][gen_cases.OPEN_SUMS_SPLIT:])
    return partition


@test
def release_ends_symbol_under_way():
    one = 1 << gen_cases.RELEASE_ANTENNA
    partition = released_in_symbol(Partition, one, disable=0)
    assert partition.complete == 0, f"the rest of the dropped symbol set complete {partition.complete:02x}"
    partition.set_enable(one)
    assert not partition.corr_done, "held at once when the antenna was enabled again"
    partition.push(gen_cases.RELEASE_SYMBOLS["next"])
    assert partition.corr_done, "not held after a whole later symbol"
    expected = gen_cases.release_sequences()["next"]
    assert all_words(partition) == all_words(expected), "words other than the later symbol's alone"
    assert partition.skipped_symbols == 0, "a symbol of a disabled antenna was counted"


@test
def release_drops_open_sums():
    symbols = gen_cases.RELEASE_SYMBOLS
    both = 1 << gen_cases.RELEASE_ANTENNA | 1 << gen_cases.OTHER_ANTENNA
    partition = released_in_symbol(Partition, both)
    assert partition.open_sums == [None, None], "open sums kept across the release"
    partition.push(symbols["other"])
    partition.push(symbols["next"])
    expected = gen_cases.release_partition(both)
    expected.push(symbols["other"])
    expected.push(symbols["next"])
    assert partition.corr_done and expected.corr_done
    assert all_words(partition) == all_words(expected), "a dropped sum reached the memories"
    assert all_words(partition) == all_words(gen_cases.release_sequences()["restart"])


@test
def release_counts_symbol_of_enabled_antenna():
    one = 1 << gen_cases.RELEASE_ANTENNA
    counts = {
        "enabled": released_in_symbol(Partition, one).skipped_symbols,
        "disabled": released_in_symbol(Partition, one, disable=0).skipped_symbols,
    }
    idle = gen_cases.release_partition(one)
    idle.corr_release()
    counts["none under way"] = idle.skipped_symbols
    whole = gen_cases.release_partition(one)
    whole.push(gen_cases.RELEASE_SYMBOLS["first"])
    whole.corr_release()
    counts["after its last tone"] = whole.skipped_symbols
    assert counts == {"enabled": 1, "disabled": 0, "none under way": 0, "after its last tone": 0}, f"counted {counts}"
    twice = released_in_symbol(Partition, one)
    twice.corr_release()
    assert twice.skipped_symbols == 1, "a second release counted the same symbol again"


def enabled_around_frame_end(before_decision, first_pair_before_release):
    # partition 3 has no enabled antenna when the frame starts; antenna 0 is enabled before the
    # crossbar judges the enables or after, and its first pilot pair comes before the release or after
    channel = Channel(131, rx_imbalance=0.1, tx_imbalance=0.05)
    top = collect(channel, enable=(0xFF, 0xFF, 0xFF, 0x00))
    late = top.partitions[3]
    symbol = gen_cases.antenna_tones(link_tones(channel.samples(pilot_symbol()), 3, CASE_ORDER, True), 0)
    top.start_frame()

    def enable():
        late.set_enable(0x01)
        if first_pair_before_release:
            late.push(symbol[:2])

    if before_decision:
        enable()
        top.end_frame()
    else:
        top.end_frame(before_release=enable)
    late.push(symbol[0 if not first_pair_before_release else 2:])
    return late, symbol


@test
def enable_around_frame_end_drops_and_counts():
    outcomes = {}
    for before_decision in (True, False):
        for first_pair_before_release in (True, False):
            late, symbol = enabled_around_frame_end(before_decision, first_pair_before_release)
            outcomes[(before_decision, first_pair_before_release)] = (late.skipped_symbols, late.complete, late.corr_done)
    whole = (0, 0x01, True)
    assert outcomes[(True, True)] == whole, f"enabled before the decision: {outcomes[(True, True)]}"
    assert outcomes[(True, False)] == whole, f"enabled before the decision: {outcomes[(True, False)]}"
    assert outcomes[(False, False)] == whole, f"first pair after the release: {outcomes[(False, False)]}"
    assert outcomes[(False, True)] == (1, 0, False), f"first pair before the release: {outcomes[(False, True)]}"

    # the antenna's next symbol is accumulated whole
    late, symbol = enabled_around_frame_end(False, True)
    late.push(symbol)
    fresh = collect(Channel(131, rx_imbalance=0.1, tx_imbalance=0.05), enable=(0xFF, 0xFF, 0xFF, 0x01)).partitions[3]
    assert late.corr_done and all_words(late) == all_words(fresh), "the next symbol was not accumulated whole"


@test
def dropped_symbol_case_reads_later_symbol():
    result = gen_cases.run_case("dropped_symbol")
    first, second = result["earlier_frames"][0], result["frame"]
    top = result["top"]
    assert top.taking_part == [True, True, True, False], f"second frame latched {top.taking_part}"
    assert top.partitions[2].skipped_symbols == 0, "the symbol of the disabled antenna was counted"

    channel = gen_cases.CASES["dropped_symbol"]["channel"]
    orders = gen_cases.CASES["dropped_symbol"]["orders"]
    alone = collect_orders(channel(), orders, (0xFF, 0xFF, 0x00, 0x00)).try_frame()
    assert words_of(first) == words_of(alone), "the first frame did not read partitions 0 and 1 alone"
    whole = collect_orders(channel(), orders, (0xFF, 0xFF, 0x01, 0x00)).try_frame()
    assert words_of(second) == words_of(whole), "the second frame did not read a whole symbol of partition 2"
    for disable, split in ((2, 4), (16, 200), (200, 254)):
        _, _, frame = case_words("dropped_symbol", disable=disable, split=split)
        assert words_of(frame) == words_of(whole), f"words depend on where the release met the symbol ({split} tones)"

    _, _, kept = case_words("dropped_symbol", KeepSymbolTop)
    moved = sum(a != b for a, b in zip(words_of(kept), words_of(whole)))
    print(f"    release 1.3's release: {moved} receive and transmit words differ")
    assert moved > 0, "the case does not tell release 1.3's release apart"


@test
def symbol_wait_case_tells_the_frames_apart():
    # a switch that took the second frame's words would pass antenna 1's data through
    result = gen_cases.run_case("symbol_wait")
    first = result["frame"]
    (second,) = result["later_frames"]
    for group in (0, GROUPS - 1):
        address = GROUPS + group
        assert first.rx_words[address] != IDENTITY_WORD, f"the first frame gives antenna 1 no correction at group {group}"
        assert second.rx_words[address] == IDENTITY_WORD, f"the second frame corrects disabled antenna 1 at group {group}"
    data = gen_cases.antenna_tones(result["data_tones"][0], 1)
    out = gen_cases.antenna_tones(result["data_out"][0], 1)
    moved = sum(tone.data != sent.data for tone, sent in zip(out, data))
    print(f"    {moved} of antenna 1's {len(data)} data tones are changed by the first frame's words")
    assert moved > len(data) // 2, "the first frame's words leave antenna 1's data almost unchanged"


# generated cases

@test
def saturation_case_saturates():
    result = gen_cases.run_case("saturation")
    statistics = result["top"].statistics
    print("    " + ", ".join(f"{key} {value}" for key, value in sorted(statistics.items())))
    for key in ("closing_saturations", "solve_saturations", "division_limits", "output_saturations"):
        assert statistics.get(key, 0) > 0, f"no {key.replace('_', ' ')}"


@test
def committed_cases_are_current():
    committed = pathlib.Path(gen_cases.ROOT) / "tests" / "cases"
    generated = {name: gen_cases.case_files(name, gen_cases.run_case(name)) for name in gen_cases.CASES}
    generated.update({name: files() for name, files in gen_cases.PARTITION_CASES.items()})
    for name, files in generated.items():
        for file, text in files.items():
            path = committed / name / file
            assert path.exists(), f"{path} missing"
            assert path.read_text() == text, f"{path} differs from the model"


def main():
    passed = failed = 0
    chosen = [function for function in TESTS if not sys.argv[1:] or function.__name__ in sys.argv[1:]]
    for function in chosen:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
