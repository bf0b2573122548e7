import bisect
from functools import lru_cache
import math

import pytest

from mrdb_model import (
    JITTER_PS, LW, LR, AlignEntry, Command, Core, HostEntry, LaneTables, Prbs31Checker,
    Prbs31Generator, ReadReturn, LANE_REGISTER_MAP, TOP_REGISTER_MAP, ID_VALUE,
    min_command_spacing, prbs_word, read_host_positions, read_pc_positions,
    spacing_ok, table_offset, write_host_positions, write_pc_positions,
    write_pc_start, choose_edge, estimate_bound_ps, phase_consistent, rule_bound_ps, strobe_label,
    strobe_phase, CentringWindow, CENTRING_WINDOW, HALF_FALLING_MARGIN_PS, HALF_MARGIN_PS,
    READY_BOUND_EDGES, CENTRING_COUNTS, LANE_RESET_EDGES, centre_after_pulse, centre_after_reset,
    first_edge_at_rate, pointer_seen, strobe_edges, strobe_writes,
    window_centres)


# PRBS

def test_prbs_first_bits():
    generator = Prbs31Generator()
    bits = [generator.next_ui() for _ in range(40)]
    assert bits[:28] == [0] * 28
    assert bits[28:31] == [1, 1, 1]


def test_prbs_first_words_match_bench_constants():
    generator = Prbs31Generator()
    words = [prbs_word(generator.next_cycle(8)) for _ in range(6)]
    assert words[:3] == [0x00, 0x00, 0x00]
    assert words[3] == 0x70


def test_prbs_period_sample():
    generator = Prbs31Generator()
    checker = Prbs31Checker(8)
    for _ in range(500):
        checker.check_cycle(generator.next_cycle(8))
    assert checker.counts == [0] * 8


@pytest.mark.parametrize("width", [4, 8])
def test_injected_error_counts_three(width):
    generator = Prbs31Generator()
    checker = Prbs31Checker(width)
    for cycle in range(200):
        checker.check_cycle(generator.next_cycle(width, invert_first=(cycle == 50)))
    assert sum(checker.counts) == 3
    # UI n, n + 28 and n + 31, with n at position 0 of its cycle
    expected = [0] * 8
    for offset in (0, 28, 31):
        expected[offset % width] += 1
    assert checker.counts == expected


def test_checker_ignores_first_31_uis():
    checker = Prbs31Checker(8)
    checker.check_cycle([1] * 8)
    checker.check_cycle([0, 1] * 4)
    checker.check_cycle([1, 0] * 4)
    assert checker.counts == [0] * 8


# PRBS error rule
#
# Generator output UI j counts from its first UI after switch-on. The period
# holds its only run of 30 zeros at UIs 262,112 to 262,141, between the ones at
# 262,111 and 262,142.

ONE_BEFORE_LONG_RUN = 262111
ONE_AFTER_LONG_RUN = 262142


WIDTH_POSITIONS = [(width, position) for width in (4, 8) for position in range(width)]


@lru_cache(maxsize=None)
def prbs_uis(count):
    generator = Prbs31Generator()
    return tuple(generator.next_ui() for _ in range(count))


def run_checker(stream, width):
    """Counts of a checker switched on at stream UI 0, fed whole cycles."""
    checker = Prbs31Checker(width)
    stream = list(stream)
    for start in range(0, len(stream) - width + 1, width):
        checker.check_cycle(stream[start:start + width])
    return checker.counts


def judged_per_position(cycles, width):
    return [sum(1 for cycle in range(cycles) if cycle * width + position >= 31)
            if position < width else 0 for position in range(8)]


def expected_counts(offsets, first_position, width):
    counts = [0] * 8
    for offset in offsets:
        counts[(first_position + offset) % width] += 1
    return counts


@pytest.mark.parametrize("width", [4, 8])
@pytest.mark.parametrize("level", [0, 1])
def test_held_stream_counts_every_judged_ui(width, level):
    checker = Prbs31Checker(width)
    previous = 0
    for cycle in range(40):
        checker.check_cycle([level] * width)
        assert checker.counts == judged_per_position(cycle + 1, width)
        total = sum(checker.counts)
        # first judged UI is the 32nd: position 7 of cycle 3 or position 3 of cycle 7
        if cycle < 31 // width:
            assert total == 0
        elif cycle == 31 // width:
            assert total == 1
            assert checker.counts[width - 1] == 1
        else:
            assert total - previous == width
        previous = total
    assert checker.counts[width:] == [0] * (8 - width)


@pytest.mark.parametrize("width", [4, 8])
def test_held_at_zero_before_switch_on_is_not_read(width):
    checker = Prbs31Checker(width)
    checker.disable()
    for _ in range(20):
        checker.check_cycle([0] * width)
    assert checker.counts == [0] * 8
    checker.enable()
    for cycle in range(20):
        checker.check_cycle([0] * width)
    assert checker.counts == judged_per_position(20, width)


@pytest.mark.parametrize("width", [4, 8])
@pytest.mark.parametrize("phase", range(31))
def test_valid_stream_at_every_phase_counts_none(width, phase):
    stream = prbs_uis(400)[phase:]
    assert run_checker(stream, width) == [0] * 8


@pytest.mark.parametrize("width", [4, 8])
@pytest.mark.parametrize("phase", range(31))
def test_valid_stream_through_the_run_of_30_zeros_counts_none(width, phase):
    start = ONE_BEFORE_LONG_RUN - 40 + phase
    stream = prbs_uis(ONE_AFTER_LONG_RUN + 100)[start:]
    assert run_checker(stream, width) == [0] * 8


def test_only_two_flips_join_31_zeros():
    # Every 31-UI window other than all zeros occurs once per period, so a one
    # whose flip leaves 31 zeros or more lies in one of the windows
    # 0^k 1 0^(30-k). Extending each window both ways finds them all.
    flips = set()
    for ones_at in range(31):
        window = [0] * 31
        window[ones_at] = 1
        before = list(window)
        while len(before) < 31 + 64:
            before.insert(0, before[30] ^ before[2])
        after = list(window)
        while len(after) < 31 + 64:
            after.append(after[-31] ^ after[-28])
        zeros_before = 0
        while before[-31 + ones_at - 1 - zeros_before] == 0:
            zeros_before += 1
        zeros_after = 0
        while after[ones_at + 1 + zeros_after] == 0:
            zeros_after += 1
        flips.add((zeros_before, zeros_after))
    assert flips == {(2, 30), (30, 27)}
    stream = prbs_uis(ONE_AFTER_LONG_RUN + 40)
    assert stream[ONE_BEFORE_LONG_RUN - 3:ONE_BEFORE_LONG_RUN + 1] == (1, 0, 0, 1)
    assert stream[ONE_BEFORE_LONG_RUN + 1:ONE_AFTER_LONG_RUN] == (0,) * 30
    assert stream[ONE_AFTER_LONG_RUN:ONE_AFTER_LONG_RUN + 29] == (1,) + (0,) * 27 + (1,)


def flipped_counts(flip_at, position, width):
    """Counts with stream UI flip_at inverted at the given position of its cycle."""
    start = flip_at - position - 12 * width
    stream = list(prbs_uis(flip_at + 100)[start:])
    stream[flip_at - start] ^= 1
    return run_checker(stream, width)


@pytest.mark.parametrize("width", [4, 8])
def test_flip_zero_to_one_counts_three(width):
    stream = prbs_uis(1000)
    zeros = [index for index in range(200, 1000 - 100) if stream[index] == 0]
    for position in range(width):
        for flip_at in zeros[:40]:
            assert flipped_counts(flip_at, position, width) == \
                expected_counts((0, 28, 31), position, width)


@pytest.mark.parametrize("width", [4, 8])
def test_flip_one_to_zero_counts_three_elsewhere(width):
    stream = prbs_uis(1000)
    ones = [index for index in range(200, 1000 - 100) if stream[index] == 1]
    for position in range(width):
        for flip_at in ones[:40]:
            assert flipped_counts(flip_at, position, width) == \
                expected_counts((0, 28, 31), position, width)


@pytest.mark.parametrize("width, position", WIDTH_POSITIONS)
def test_flip_after_the_run_of_30_zeros_counts_thirty(width, position):
    # 58 zeros in a row: run errors at UIs n to n+27, mismatches at n, n+28, n+31
    counts = flipped_counts(ONE_AFTER_LONG_RUN, position, width)
    assert sum(counts) == 30
    assert counts == expected_counts(list(range(29)) + [31], position, width)
    if position == 0:
        assert counts[:width] == ([4, 4, 4, 4, 4, 3, 3, 4] if width == 8 else [8, 7, 7, 8])


@pytest.mark.parametrize("width, position", WIDTH_POSITIONS)
def test_flip_before_the_run_of_30_zeros_counts_five(width, position):
    # 33 zeros in a row: run errors at UIs n+28 to n+30
    counts = flipped_counts(ONE_BEFORE_LONG_RUN, position, width)
    assert counts == expected_counts((0, 28, 29, 30, 31), position, width)


@pytest.mark.parametrize("width", [4, 8])
@pytest.mark.parametrize("zeros", range(41))
def test_checker_on_before_generator_counts_each_line_ui(width, zeros):
    # The line's zeros stand where the generator's 31 seed ones belong, so every
    # judged UI up to the generator's UI 30 counts one error.
    stream = [0] * zeros + list(prbs_uis(600))
    counts = run_checker(stream, width)
    assert sum(counts) == zeros
    expected = [0] * 8
    for index in range(31, zeros + 31):
        expected[index % width] += 1
    assert counts == expected


@pytest.mark.parametrize("width", [4, 8])
@pytest.mark.parametrize("zeros", [0, 1, 2, 8, 16, 30, 32, 40])
def test_generator_started_with_inverted_first_ui(width, zeros):
    # The inverted first UI breaks the generator's first 28 zeros, so it
    # cancels the error at the generator's UI 28: k + 1 up to k = 2, three up
    # to k = 30, then k - 27.
    sequence = list(prbs_uis(600))
    sequence[0] ^= 1
    counts = run_checker([0] * zeros + sequence, width)
    if zeros <= 2:
        expected = zeros + 1
    elif zeros <= 30:
        expected = 3
    else:
        expected = zeros - 27
    assert sum(counts) == expected


def jump_errors(before, after, width):
    """Totals before the jump's cycle, after the 31 UIs that follow it, and at the end."""
    stream = list(before) + list(after)
    jump = len(before)
    checker = Prbs31Checker(width)
    totals = []
    for start in range(0, len(stream) - len(stream) % width, width):
        checker.check_cycle(stream[start:start + width])
        totals.append((start + width, sum(checker.counts)))
    ahead = max(total for end, total in totals if end <= jump)
    settled = min(total for end, total in totals if end >= jump + 31)
    return ahead, settled, totals[-1][1]


@pytest.mark.parametrize("width", [4, 8])
def test_jump_joining_two_runs_of_30_zeros(width):
    # the worst join: 60 zeros, run errors in the 30 UIs after the jump
    stream = prbs_uis(ONE_AFTER_LONG_RUN + 200)
    before = stream[ONE_BEFORE_LONG_RUN - 200:ONE_AFTER_LONG_RUN]
    after = stream[ONE_BEFORE_LONG_RUN + 1:]
    ahead, settled, final = jump_errors(before, after, width)
    assert ahead == 0
    assert settled == final
    assert final == 31


@pytest.mark.parametrize("width", [4, 8])
def test_jumps_count_at_most_31_just_after(width):
    stream = prbs_uis(20000)
    for trial in range(200):
        cut = 200 + (trial * 7919) % 9000
        resume = 200 + (trial * 104729 + 31) % 9000
        ahead, settled, final = jump_errors(stream[cut - 200:cut], stream[resume:resume + 200], width)
        assert ahead == 0
        assert settled == final <= 31


@pytest.mark.parametrize("width", [4, 8])
def test_enable_again_starts_a_new_fill_and_keeps_counts(width):
    checker = Prbs31Checker(width)
    for _ in range(20):
        checker.check_cycle([0] * width)
    kept = list(checker.counts)
    checker.disable()
    checker.check_cycle([0] * width)
    assert checker.counts == kept
    checker.enable()
    for cycle in range(20):
        checker.check_cycle([0] * width)
        added = [now - old for now, old in zip(checker.counts, kept)]
        assert added == judged_per_position(cycle + 1, width)


@pytest.mark.parametrize("width", [4, 8])
@pytest.mark.parametrize("position", range(8))
def test_clear_one_position(width, position):
    checker = Prbs31Checker(width)
    for _ in range(20):
        checker.check_cycle([1] * width)
    before = list(checker.counts)
    checker.clear([position])
    assert checker.counts[position] == 0
    assert all(checker.counts[other] == before[other] for other in range(8) if other != position)
    checker.check_cycle([1] * width)
    assert checker.counts[position] == int(position < width)


def test_counts_saturate():
    checker = Prbs31Checker(8)
    checker.counts = [0xFFFE] * 8
    for _ in range(10):
        checker.check_cycle([0] * 8)
    assert checker.counts == [0xFFFF] * 8


# Write and read timing

def test_write_latency_at_zero():
    tables = LaneTables()
    command = Command(edge=100, write=True, channel=0, rank=0)
    host = write_host_positions(command, tables, True, 8)
    pc = write_pc_positions(command, tables, True, 8)
    assert host[0] == (100 + 8) * 8
    assert pc[0] == (100 + 8 + LW, 0)
    assert pc[0][0] - host[0] // 8 == 12


def test_write_deskew_and_shift():
    tables = LaneTables()
    tables.host[1] = HostEntry(write_ui=5, write_delay=2, read_shift=0)
    tables.align[1][2][1][0] = AlignEntry(delay=3, shift=6)
    command = Command(edge=10, write=True, channel=1, rank=2)
    host = write_host_positions(command, tables, True, 8)
    assert host[0] == (10 + 8 - 2) * 8 + 5
    assert host[15] // 8 == 10 + 8 - 2 + 2
    pc = write_pc_positions(command, tables, True, 8)
    # MR takes the shift modulo 4
    assert pc[0] == (10 + 8 + LW + 3, 2)
    assert pc[15] == (10 + 8 + LW + 3 + 4, 1)


def test_read_latency_and_hold():
    tables = LaneTables()
    ret = ReadReturn()
    first = ret.start(100, 16)
    second = ret.start(101, 16)
    third = ret.start(104, 16)
    assert first == 100 + 16 + LR
    assert second - 101 - 16 == 15
    assert third == 104 + 16 + LR
    pc = read_pc_positions(Command(100, False, 0, 0), tables, True, 16)
    assert pc[0] == (116, 0)
    assert pc[15] == (119, 3)


def test_read_host_shift():
    tables = LaneTables()
    tables.host[0] = HostEntry(read_shift=3)
    positions = read_host_positions(50, tables, False)
    assert positions[0] == (50, 3)
    assert positions[5] == (51, 0)
    assert positions[15] == (52, 2)


def test_spacing_rule():
    tables = LaneTables()
    tables.align[1][1][0][0] = AlignEntry(delay=0, shift=3)
    first = write_pc_start(Command(0, True, 0, 0), tables, True, 8)
    second = write_pc_start(Command(4, True, 0, 1), tables, True, 8)
    assert spacing_ok(first, second)
    tables.align[1][0][0][0] = AlignEntry(delay=1, shift=0)
    first = write_pc_start(Command(0, True, 0, 0), tables, True, 8)
    assert not spacing_ok(first, second)
    assert min_command_spacing(True) == 4
    assert min_command_spacing(False) == 2


# Registers

def test_register_resets():
    core = Core()
    for offset, (_, reset, _) in TOP_REGISTER_MAP.items():
        assert core.apb_read(offset) == (reset, False)
    for lane in range(8):
        for offset, (_, reset, _) in LANE_REGISTER_MAP.items():
            assert core.apb_read(0x400 + 0x100 * lane + offset) == (reset, False)


def test_unmapped_offsets():
    core = Core()
    for address in (0x00C, 0x01C, 0x100, 0x3FC, 0x410, 0x43C, 0xC00, 0xFFC):
        assert core.apb_read(address) == (0, True)
        assert core.apb_write(address, 0xFFFFFFFF) is True


def test_read_only_and_clear_on_write():
    core = Core()
    assert core.apb_write(0x000, 0) is False
    assert core.apb_read(0x000)[0] == ID_VALUE
    core.ready = 0
    core.command(True)
    core.command(True)
    assert core.apb_read(0x018)[0] == 2
    core.apb_write(0x018, 0)
    assert core.apb_read(0x018)[0] == 0
    core.slip = 1
    core.apb_write(0x008, 0x4)
    assert core.apb_read(0x008)[0] & 0x8
    core.apb_write(0x008, 0x8)
    assert not core.apb_read(0x008)[0] & 0x8


def test_prbs_ctrl_pulses_read_zero():
    core = Core()
    core.apb_write(0x408, 0x31F)
    assert core.apb_read(0x408)[0] == 0x1F


def test_table_address():
    assert table_offset(False, 0, 0, False) == 0x80
    assert table_offset(True, 3, 1, True) == 0xFC
    core = Core()
    core.apb_write(0x500 + table_offset(True, 2, 1, False), 0xFFFF)
    entry = core.lanes[1].tables.align[1][2][1][0]
    assert (entry.delay, entry.shift) == (0x7F, 7)


# Clock switch and discards

def test_switch_discards_and_pending_write():
    core = Core()
    core.fifos_centred()
    assert core.command(True)
    core.apb_write(0x004, 1)
    assert core.switching
    assert not core.command(True)
    core.apb_write(0x004, 0)
    core.drained()
    assert core.mode_mr == 1
    core.fifos_centred()
    # the write made during the switch starts another one
    assert core.switching
    assert core.discards == 1


def test_discards_saturate_and_reset_not_counted():
    core = Core()
    for _ in range(0x10005):
        core.command(True)
    assert core.discards == 0xFFFF
    core.core_reset()
    core.in_reset = True
    core.command(True)
    assert core.discards == 0
    assert core.apb_read(0x000) == (0, True)


def test_same_mode_write_is_no_switch():
    core = Core()
    core.fifos_centred()
    core.apb_write(0x004, 0)
    assert not core.switching


# Crossing edge, labels and the check after a switch


def labels_over(arrival_ps, spread_ps, period_ps, falling):
    return {strobe_label(a, period_ps, falling) for a in range(arrival_ps - spread_ps, arrival_ps + spread_ps + 1)}


@pytest.mark.parametrize("period, arrival, phase, falling, k, rising_range, falling_range", [
    (909, -1815, 3, True, -2, {-3, -2}, {-2}),
    (909, -1360, 458, False, -2, {-2}, {-2, -1}),
    (909, -200, 709, True, 0, {-1}, {0}),
    (1250, -1240, 10, True, -1, {-2, -1}, {-1}),
    (1250, -640, 610, False, -1, {-1}, {-1, 0}),
])
def test_label_table(period, arrival, phase, falling, k, rising_range, falling_range):
    assert strobe_phase(arrival, period) == phase
    assert choose_edge(phase, period) == falling
    assert strobe_label(arrival, period, falling) == k
    assert labels_over(arrival, JITTER_PS, period, False) == rising_range
    assert labels_over(arrival, JITTER_PS, period, True) == falling_range



def test_label_conventions_example():
    # 3 ps and 700 ps after the rising decision point of a core edge
    assert labels_over(3, JITTER_PS, 909, True) == {0}
    assert labels_over(3, JITTER_PS, 909, False) == {-1, 0}
    assert strobe_label(700, 909, False) == 0
    assert strobe_label(700, 909, True) == 1


def test_label_drifted_lane_example():
    # lane 5's hwck FIFO: estimate -1,820 ps, good to 123 ps
    period = 909
    assert strobe_phase(-1820, period) == 907
    assert choose_edge(907, period)
    assert {strobe_label(a, period, True) for a in range(-1943, -1696)} == {-2}
    assert {strobe_label(a, period, False) for a in range(-1943, -1696)} == {-3, -2}


def test_edge_choice_quarters():
    assert choose_edge(0, 909)
    assert choose_edge(226, 909)
    assert not choose_edge(228, 909)
    assert not choose_edge(681, 909)
    assert choose_edge(682, 909)
    assert choose_edge(312, 1250)
    assert not choose_edge(313, 1250)


def test_label_rising_steps_at_core_edge():
    assert strobe_label(-1, 909, False) == -1
    assert strobe_label(0, 909, False) == 0
    assert strobe_label(908, 909, False) == 0
    assert strobe_label(909, 909, False) == 1


def test_label_falling_steps_at_half_period():
    assert strobe_label(453, 908, True) == 0
    assert strobe_label(454, 908, True) == 1
    assert strobe_label(-454, 908, True) == 0
    assert strobe_label(-455, 908, True) == -1


def test_check_near_or_slip_fails():
    assert not phase_consistent(0, False, 400, 909, 78, near=True)
    assert not phase_consistent(0, False, 400, 909, 78, slip=True)


def test_check_changed_at_rising_point():
    # estimate 885 ps (974 permille), 123 ps error: 24 ps from the rising point
    assert phase_consistent(0, True, 885, 909, 123)
    assert phase_consistent(0, True, 909 - 98, 909, 78)
    assert not phase_consistent(0, True, 909 - 99, 909, 78)


def test_check_changed_at_falling_point():
    assert phase_consistent(1, True, 454 + 140, 909, 78)
    assert not phase_consistent(1, True, 454 + 141, 909, 78)
    assert not phase_consistent(1, True, 300, 909, 78)


@pytest.mark.parametrize("period", [909, 833, 1250])
@pytest.mark.parametrize("error", [78, 123])
@pytest.mark.parametrize("side", [1, -1])
def test_check_changed_at_the_measured_falling_offset(period, error, side):
    # Jitter (20 ps), the falling point's own offset (29 ps) and the measured
    # inverter (12.9 ps) let a correctly aligned FIFO whose changed flag is
    # set lie E + 61.9 ps from the nominal falling point.
    assert phase_consistent(0, True, period / 2 + side * (error + 61.9), period, error)
    assert not phase_consistent(0, True, period / 2 + side * (error + 62.1), period, error)


@pytest.mark.parametrize("period, bound, rule", [(909, 165, 94), (1250, 250, 145), (833, 146, 82)])
def test_estimate_bounds(period, bound, rule):
    assert estimate_bound_ps(period) == bound
    assert rule_bound_ps(period) == rule


def test_check_half_bit():
    assert phase_consistent(0, False, 250, 909, 78)
    assert not phase_consistent(1, False, 250, 909, 78)
    assert phase_consistent(1, False, 700, 909, 78)
    assert not phase_consistent(0, False, 700, 909, 78)


def test_check_half_bit_near_a_decision_point_passes_either_way():
    for half in (0, 1):
        assert phase_consistent(half, False, 885, 909, 123)
        assert phase_consistent(half, False, 22, 909, 123)
        assert phase_consistent(half, False, 454, 909, 123)
        assert phase_consistent(half, False, 909 - 107, 909, 78)
    assert not phase_consistent(0, False, 909 - 108, 909, 78)


def test_check_wrong_estimate_caught():
    # trained for 974 permille but the strobe really sits mid low phase
    assert not phase_consistent(1, False, 200, 909, 78)


@pytest.mark.parametrize("period", [909, 833, 1250])
@pytest.mark.parametrize("error", [78, 123])
@pytest.mark.parametrize("side", [1, -1])
def test_check_half_bit_exempt_to_the_falling_sampler_offset(period, error, side):
    # The half bit's boundary follows the falling sampler, up to its 29 ps
    # offset and the 13 ps inverter past the nominal falling point.
    assert HALF_FALLING_MARGIN_PS == 42
    wrong_half = 0 if side > 0 else 1
    assert phase_consistent(wrong_half, False, period / 2 + side * (error + 41.9), period, error)
    assert not phase_consistent(wrong_half, False, period / 2 + side * (error + 42.1), period, error)
    assert phase_consistent(1 - wrong_half, False, period / 2 + side * (error + 42.1), period, error)


@pytest.mark.parametrize("period", [909, 833, 1250])
def test_check_half_bit_exempt_at_the_rising_point_unchanged(period):
    assert HALF_MARGIN_PS == 29
    assert phase_consistent(0, False, period - (78 + 28.9), period, 78)
    assert not phase_consistent(0, False, period - (78 + 29.1), period, 78)
    assert phase_consistent(1, False, 78 + 28.9, period, 78)
    assert not phase_consistent(1, False, 78 + 29.1, period, 78)


# Centring window
#
# Core edge n lies at n x 1250 ps, edge 1 being the first to take the release
# of core_rst_n. Strobe edges are kept off the core edges, where RTL
# simulation has a race.

CORE_1N = 1250
MR_PERIODS = [833, 909]


def feed(window, advances, first_edge=4, idle=3):
    """Feeds idle edges at pointer 0, then the given advances, one per edge."""
    pointer = 0
    number = first_edge
    for _ in range(idle):
        window.edge(number, pointer)
        number += 1
    for advance in advances:
        pointer += advance
        window.edge(number, pointer)
        number += 1
    return window


def first_window_advances(count):
    advances = [1] * CENTRING_WINDOW
    step = 1 if count > CENTRING_WINDOW else -1
    for index in range(abs(count - CENTRING_WINDOW)):
        advances[2 + 4 * index] += step
    return advances


BOUNDARY_COUNTS = [(14, False), (15, True), (16, True), (17, True), (18, False)]


@pytest.mark.parametrize("count, centres", BOUNDARY_COUNTS)
def test_first_window_counts_at_the_boundaries(count, centres):
    assert window_centres(count) == centres
    advances = first_window_advances(count)
    assert sum(advances) == count
    window = feed(CentringWindow("2.2"), advances + [1] * 40, idle=0)
    first = window.windows[0]
    assert (first.first_edge, first.last_edge, first.count) == (5, 20, count)
    # centred at the edge after the window, else one window later on 16
    assert window.centred_edge == (21 if centres else 37)
    assert window.windows[1].count == CENTRING_WINDOW


@pytest.mark.parametrize("count, centres", BOUNDARY_COUNTS)
@pytest.mark.parametrize("release", ["2.1", "2.2"])
def test_window_after_a_pulse_counts_at_the_boundaries(count, centres, release):
    # pulse at edge 30; the window counts the advances of edges 30 to 45
    window = CentringWindow(release)
    pointer = 0
    advances = [1] * 26 + first_window_advances(count) + [1] * 40
    for number, advance in zip(range(4, 100), advances):
        pointer += advance
        window.edge(number, pointer, recentre=number == 30)
    record = [record for record in window.windows if record.first_edge == 31][0]
    assert (record.last_edge, record.count) == (46, count)
    assert window.centred_edge == (47 if centres else 63)


def test_first_window_waits_for_the_first_advance():
    window = feed(CentringWindow("2.2"), [0, 0, 0] + [1] * 40, idle=2)
    # the pointer moves at edge 9, and its advance is registered there and counted from 10
    first = window.windows[0]
    assert (first.first_edge, first.last_edge, first.count) == (10, 25, 16)
    assert window.centred_edge == 26


def test_release_2_1_window_starts_at_the_release():
    window = feed(CentringWindow("2.1"), [0, 0, 0] + [1] * 40, idle=2)
    first = window.windows[0]
    assert (first.first_edge, first.last_edge, first.count) == (4, 19, 10)
    assert window.centred_edge == 36


def test_unknown_release_refused():
    with pytest.raises(ValueError):
        CentringWindow("2.0")


def test_recentre_pulse_restarts_the_window_and_keeps_started():
    window = CentringWindow("2.2")
    pointer = 0
    for number in range(4, 60):
        pointer += 1 if number > 6 else 0
        window.edge(number, pointer, recentre=number == 30)
    assert window.windows[0].first_edge == 8
    restarted = [record for record in window.windows if record.first_edge == 31]
    assert restarted and restarted[0].last_edge == 46 and restarted[0].count == 16
    assert window.centred_edge == 47


# Strobes through a reset

def steady_strobe(phase_ps, period_ps):
    return strobe_edges(phase_ps - 200 * period_ps, period_ps, 400_000)


@pytest.mark.parametrize("phase", [3, 100, 625, 1000, 1247])
def test_ready_after_reset_with_1n_strobes(phase):
    result = centre_after_reset([steady_strobe(phase, CORE_1N)])
    windows = result.windows[0]
    assert (windows[0].first_edge, windows[0].last_edge, windows[0].count) == (9, 24, 16)
    assert result.centred_edges == [25]
    assert result.ready_edge == 28


@pytest.mark.parametrize("phase", [3, 100, 625, 1000, 1247])
def test_release_2_1_ready_after_reset_with_1n_strobes(phase):
    result = centre_after_reset([steady_strobe(phase, CORE_1N)], release="2.1")
    assert [record.count for record in result.windows[0][:2]] == [11, 16]
    assert result.centred_edges == [36]
    assert result.ready_edge == 39


def test_ready_one_edge_later_for_a_strobe_at_a_core_edge():
    # 60 ps of lane reset delay and recovery at the strobe side, 30 ps of setup
    edges = {}
    for phase in range(1, CORE_1N, 3):
        result = centre_after_reset([steady_strobe(phase, CORE_1N)], reset_delay_ps=60, setup_ps=30)
        edges.setdefault(result.ready_edge, []).append(phase)
    assert set(edges) == {28, 29}
    assert all(phase <= 60 or phase >= CORE_1N - 30 for phase in edges[29])
    release_2_1 = {centre_after_reset([steady_strobe(phase, CORE_1N)], release="2.1",
                                      reset_delay_ps=60, setup_ps=30).ready_edge
                   for phase in range(1, CORE_1N, 3)}
    assert release_2_1 == {39}


def test_mr_strobe_through_the_reset_no_longer_centres_on_16():
    # 909 ps strobe 124 ps after the core edges, still at the MR rate
    strobe = steady_strobe(124, 909)
    old = centre_after_reset([strobe], release="2.1")
    assert old.windows[0][0].count == 16
    assert old.centred_edges == [20]
    new = centre_after_reset([strobe], release="2.2")
    assert new.centred_edges == [None] and new.ready_edge is None
    assert {record.count for record in new.windows[0]} <= {21, 22, 23}


@pytest.mark.parametrize("period", MR_PERIODS)
def test_release_2_1_centres_on_an_mr_strobe_at_some_phases(period):
    centred = [phase for phase in range(3, period, 11)
               if centre_after_reset([steady_strobe(phase, period)], release="2.1",
                                     edges=60).centred_edges[0] is not None]
    assert centred
    assert not [phase for phase in range(3, period, 11)
                if centre_after_reset([steady_strobe(phase, period)], edges=100).centred_edges[0]
                is not None]


# A whole window at the other mode's rate

@pytest.mark.parametrize("period, counts", [(833, {24, 25}), (909, {22, 23})])
def test_whole_window_of_mr_strobe_in_1n_core(period, counts):
    for phase in range(3, period, 17):
        result = centre_after_reset([steady_strobe(phase, period)], edges=120)
        assert result.centred_edges == [None]
        windows = result.windows[0]
        # the first window starts up to a core cycle before the first write
        assert windows[0].count in counts | {min(counts) - 1}
        assert {record.count for record in windows[1:]} <= counts


@pytest.mark.parametrize("period, counts", [(833, {10, 11}), (909, {11, 12})])
def test_whole_window_of_1n_strobe_in_mr_core(period, counts):
    for phase in range(3, CORE_1N, 23):
        fifo = centre_after_pulse(strobe_edges(phase, CORE_1N, 200_000), period, 20, edges=120)
        assert fifo.centred_edge is None
        assert {record.count for record in fifo.windows} <= counts


# A rate change inside a window opened by a recentre pulse at edge 20. That
# window counts the writes that the first synchronizer stage takes from edge
# 17 to edge 32, and m is the time from edge 17 to the last edge at the old
# rate, in core cycles.

PULSE = 20


def changed_strobe(core_ps, old_ps, new_ps, cycles):
    junction = (PULSE - 3 + cycles) * core_ps
    before = [junction - count * old_ps for count in range(60, 0, -1)]
    return before + [junction + count * new_ps for count in range(100)]


def window_after_pulse(core_ps, old_ps, new_ps, cycles):
    strobe = changed_strobe(core_ps, old_ps, new_ps, cycles)
    fifo = centre_after_pulse(strobe, core_ps, PULSE)
    record = [record for record in fifo.windows if record.first_edge == PULSE + 1][0]
    start, end = (PULSE - 3) * core_ps, (PULSE + 13) * core_ps
    assert record.count == len([time for time in strobe if start <= time < end])
    nominal = cycles * core_ps / old_ps + (CENTRING_WINDOW - cycles) * core_ps / new_ps
    assert math.floor(nominal) <= record.count <= math.ceil(nominal)
    centred = fifo.centred_edge == record.last_edge + 1
    assert centred == record.centres
    return record.count, centred


CHANGE_CASES = [
    # core, old rate, new rate, last whole m that always centres, first that never does
    (CORE_1N, 833, CORE_1N, 1, 4),
    (CORE_1N, 909, CORE_1N, 1, 6),
    (833, CORE_1N, 833, 2, 5),
    (909, CORE_1N, 909, 3, 7),
]


@pytest.mark.parametrize("core, old, new, passing, failing", CHANGE_CASES)
def test_rate_change_inside_a_window(core, old, new, passing, failing):
    for fraction in [0.03, 0.25, 0.5, 0.75, 0.97]:
        assert window_after_pulse(core, old, new, passing + fraction)[1]
        assert not window_after_pulse(core, old, new, failing + fraction)[1]


@pytest.mark.parametrize("core, old, new, passing, failing", CHANGE_CASES)
def test_rate_change_between_the_bounds_depends_on_phase(core, old, new, passing, failing):
    for whole in range(passing + 1, failing):
        outcomes = {window_after_pulse(core, old, new, whole + step / 20)[1] for step in range(20)}
        assert outcomes == {True, False}


def test_rate_change_examples():
    # 833 ps to 1N, 3.5 cycles in: 3.5 x 1.5 + 12.5 = 17.75 entries
    assert window_after_pulse(CORE_1N, 833, CORE_1N, 3.5) == (18, False)
    # 1.5 cycles in: 16.75 entries
    assert window_after_pulse(CORE_1N, 833, CORE_1N, 1.5) == (17, True)
    # 1N to 909 ps, 3.5 cycles in: 3.5 x 0.727 + 12.5 = 15.05 entries
    assert window_after_pulse(909, CORE_1N, 909, 3.5) == (15, True)


# Ready after the last strobe returns to the 1N rate

def returning_strobe(phase, period, change_ps):
    return strobe_edges(phase - 200 * period, period, 500_000, change_ps, CORE_1N)


@pytest.mark.parametrize("period", MR_PERIODS)
def test_ready_within_the_bound_of_the_last_strobe_at_1n(period):
    worst = 0
    for phase in range(5, period, 61):
        for change in range(-9000, 110_000, 997):
            strobe = returning_strobe(phase, period, change)
            first = first_edge_at_rate(strobe, CORE_1N)
            result = centre_after_reset([strobe], edges=300)
            # counted from the release for a strobe back before it
            lag = result.ready_edge - max(first / CORE_1N, 0)
            assert 0 < lag <= READY_BOUND_EDGES
            worst = max(worst, lag)
    assert worst > 2 * CENTRING_WINDOW


def test_ready_follows_the_last_of_several_strobes():
    strobes = [returning_strobe(40, 833, 5_000), steady_strobe(700, CORE_1N),
               returning_strobe(300, 909, 60_000)]
    result = centre_after_reset(strobes, edges=300)
    last = first_edge_at_rate(strobes[2], CORE_1N) / CORE_1N
    assert result.ready_edge == max(result.centred_edges) + 3
    assert result.centred_edges.index(max(result.centred_edges)) == 2
    assert result.ready_edge - last <= READY_BOUND_EDGES


# Drift check of release 2.2

def writes_after_reset(strobe):
    return strobe_writes(strobe, LANE_RESET_EDGES * CORE_1N)


def running_edges(strobe, record):
    """Edges of a window up to the last at which the FIFO's advance is not zero."""
    writes = writes_after_reset(strobe)
    moving = [number for number in range(record.first_edge, record.last_edge + 1)
              if pointer_seen(writes, (number - 3) * CORE_1N) != pointer_seen(writes, (number - 4) * CORE_1N)]
    return max(moving) - record.first_edge + 1 if moving else 0


def stopping_strobe(phase, period, stop_ps):
    return [time for time in steady_strobe(phase, period) if time < stop_ps]


@pytest.mark.parametrize("period, running", [(909, range(11, 14)), (833, range(10, 13))])
def test_mr_strobe_that_stops_in_a_1n_window_never_centres(period, running):
    # some windows total 15 to 17, which the total alone would centre on
    running_seen = set()
    for phase in range(3, period, 29):
        for stop in range(5_000, 40_000, 113):
            strobe = stopping_strobe(phase, period, stop)
            result = centre_after_reset([strobe], edges=100)
            assert result.centred_edges == [None]
            for record in result.windows[0]:
                if record.count in CENTRING_COUNTS:
                    assert not record.steady and not record.centres
                    running_seen.add(running_edges(strobe, record))
    assert running_seen == set(running)


@pytest.mark.parametrize("period", MR_PERIODS)
def test_mr_strobe_that_stops_after_a_switch_to_1n_never_centres(period):
    for phase in range(3, period, 37):
        totals = set()
        for stop in range(50_000, 75_000, 131):
            strobe = stopping_strobe(phase, period, stop)
            result = centre_after_reset([strobe], edges=100, pulse_edges=(40,))
            assert result.windows[0][-1].count == 0
            after = [record for record in result.windows[0] if record.first_edge > 40]
            assert not any(record.centres for record in after)
            totals |= {record.count for record in after}
        assert totals & set(CENTRING_COUNTS)


def pausing_strobe(phase, period, start_ps, length_ps):
    return [time for time in steady_strobe(phase, period)
            if not start_ps <= time < start_ps + length_ps]


@pytest.mark.parametrize("period", [833, 909])
def test_mr_strobe_that_pauses_in_a_1n_window_never_centres(period):
    # a pause of whole core cycles, then the MR rate again
    pauses = set()
    for phase in range(3, period, 41):
        for start in range(12_000, 30_000, 509):
            for cycles in range(1, 9):
                strobe = pausing_strobe(phase, period, start, cycles * CORE_1N)
                result = centre_after_reset([strobe], edges=80)
                assert result.centred_edges == [None]
                if any(record.count in CENTRING_COUNTS for record in result.windows[0]):
                    pauses.add(cycles)
    assert pauses >= {5, 6}


def missing_strobe(phase, missed_edges, first_missed_ps):
    strobe = steady_strobe(phase, CORE_1N)
    index = bisect.bisect_left(strobe, first_missed_ps)
    return strobe[:index] + strobe[index + missed_edges:]


@pytest.mark.parametrize("phase", [40, 625, 1210])
def test_core_rate_strobe_missing_one_edge_still_centres(phase):
    # the first window counts writes taken at edges 6 to 21
    for missed_at in range(7, 22):
        strobe = missing_strobe(phase, 1, (missed_at - 1) * CORE_1N + phase)
        result = centre_after_reset([strobe])
        first = result.windows[0][0]
        assert (first.count, first.steady) == (15, True)
        assert result.centred_edges == [25]


@pytest.mark.parametrize("phase", [40, 625, 1210])
def test_core_rate_strobe_missing_two_edges_centres_a_window_later(phase):
    for missed_at in range(7, 21):
        strobe = missing_strobe(phase, 2, (missed_at - 1) * CORE_1N + phase)
        result = centre_after_reset([strobe])
        first = result.windows[0][0]
        assert not first.steady and not first.centres
        assert result.centred_edges == [41]


def test_two_edge_pause_fails_the_drift_check_with_a_passing_total():
    # two missed entries made up at once keep the total at 16
    window = CentringWindow("2.2")
    pointer = 0
    advances = [1] * 26 + [1, 1, 0, 0, 3] + [1] * 11 + [1] * 40
    for number, advance in zip(range(4, 120), advances):
        pointer += advance
        window.edge(number, pointer, recentre=number == 30)
    record = [record for record in window.windows if record.first_edge == 31][0]
    assert (record.count, record.steady) == (16, False)
    assert window.centred_edge == 63


@pytest.mark.parametrize("advances, centres", [
    ([1, 0, 2], True),          # one entry late, made up
    ([1, 0, 1, 2], True),       # late for two edges
    ([2, 0, 1], True),          # one entry early
    ([0, 0, 2, 2], False),      # two edges late
    ([2, 2, 0, 0], False),      # two entries ahead
    ([1, 0, 3, 0, 1], True),    # one behind to one ahead
    ([2, 0, 0], False),         # one entry early, then a two-cycle pause
])
def test_drift_band_edge_by_edge(advances, centres):
    window = CentringWindow("2.2")
    pointer = 0
    fill = [1] * (CENTRING_WINDOW - len(advances))
    for number, advance in zip(range(4, 80), [1] * 26 + advances + fill + [1] * 40):
        pointer += advance
        window.edge(number, pointer, recentre=number == 30)
    record = [record for record in window.windows if record.first_edge == 31][0]
    assert record.count == sum(advances) + len(fill)
    assert record.steady == centres
    assert (window.centred_edge == 47) == centres


@pytest.mark.parametrize("jump, centres", [(1, True), (2, False), (3, False)])
def test_jump_at_the_start_of_a_window(jump, centres):
    # the pointer jumps at the first edge after the pulse, as after the clock pause
    window = CentringWindow("2.2")
    pointer = 0
    for number in range(4, 80):
        pointer += 1 if number > 6 else 0
        if number == 31:
            pointer += jump
        window.edge(number, pointer, recentre=number == 30)
    record = [record for record in window.windows if record.first_edge == 31][0]
    assert record.count == CENTRING_WINDOW + jump
    assert record.steady == centres
    assert (window.centred_edge == 47) == centres


def test_jump_of_two_inside_the_total_band_still_fails():
    # a two-entry jump with one edge missed later keeps the total at 17
    window = CentringWindow("2.2")
    pointer = 0
    for number, advance in zip(range(4, 80), [1] * 26 + [3, 1, 0] + [1] * 13 + [1] * 40):
        pointer += advance
        window.edge(number, pointer, recentre=number == 30)
    record = [record for record in window.windows if record.first_edge == 31][0]
    assert (record.count, record.steady) == (17, False)


def test_mr_strobe_with_a_three_cycle_pause_at_1_1_ghz():
    # writes at 11,403 ps and then 15,948 ps; the first window runs from edge 8 to 23
    strobe = pausing_strobe(495, 909, 12_000, 3 * CORE_1N)
    result = centre_after_reset([strobe], edges=80)
    first = result.windows[0][0]
    assert (first.first_edge, first.last_edge, first.count) == (8, 23, 17)
    assert result.centred_edges == [None]


# A 1N strobe whose first missing edge lies just before core edge n, with the
# first window over edges 9 to 24. The synchronizers show the pointer three
# edges late, so one missed entry is the most that window can see.

@pytest.mark.parametrize("phase", [3, 100, 625, 1000, 1247])
@pytest.mark.parametrize("stop_edge, count, centres", [
    (20, 14, False), (21, 15, True), (22, 16, True), (23, 16, True), (24, 16, True)])
def test_strobe_that_stops_in_the_last_edges_of_a_window(phase, stop_edge, count, centres):
    strobe = [time for time in steady_strobe(phase, CORE_1N) if time < (stop_edge - 1) * CORE_1N + phase]
    result = centre_after_reset([strobe], edges=80)
    first = result.windows[0][0]
    assert (first.first_edge, first.last_edge, first.count) == (9, 24, count)
    assert result.centred_edges == [25 if centres else None]


def test_drift_check_keeps_ready_at_edge_28():
    for phase in range(1, CORE_1N, 7):
        result = centre_after_reset([steady_strobe(phase, CORE_1N)])
        first = result.windows[0][0]
        assert (first.first_edge, first.count, first.steady) == (9, 16, True)
        assert result.ready_edge == 28


@pytest.mark.parametrize("period, failing", [(833, 4), (909, 6)])
def test_centring_window_holds_at_most_a_remnant_of_the_mr_rate(period, failing):
    # the window that centres counts fewer than failing + 1 cycles of the MR rate
    earliest = None
    for phase in range(5, period, 37):
        for change in range(-9000, 110_000, 701):
            strobe = returning_strobe(phase, period, change)
            first = first_edge_at_rate(strobe, CORE_1N)
            result = centre_after_reset([strobe], edges=300)
            record = [record for record in result.windows[0]
                      if record.last_edge + 1 == result.centred_edges[0]][0]
            lag = result.ready_edge - max(first / CORE_1N, 0)
            assert 0 < lag <= READY_BOUND_EDGES
            if first > 0:
                lead = record.first_edge - 3 - first / CORE_1N
                earliest = lead if earliest is None else min(earliest, lead)
    assert -(failing + 1) < earliest < -1


# A strobe that stays at the MR rate for 16 periods after the release, stops
# for two core cycles and comes back at the 1N rate, as lane 2's in the
# resets run of the bench

class ForgetfulWindow(CentringWindow):
    """A window whose steady flag is set again at every edge."""

    def edge(self, number, pointer, recentre=False):
        self.steady = True
        super().edge(number, pointer, recentre)


def paused_return(phase, period):
    stop = 16 * period
    restart = stop + 2 * CORE_1N
    edges = strobe_edges(phase - 200 * period, period, stop)
    first_1n = CORE_1N // 2
    while first_1n < restart:
        first_1n += CORE_1N
    return edges + strobe_edges(first_1n, CORE_1N, 400_000)


def centred_edge(window, strobe):
    writes = strobe_writes(strobe, LANE_RESET_EDGES * CORE_1N)
    for number in range(LANE_RESET_EDGES + 1, 120):
        window.edge(number, pointer_seen(writes, (number - 2) * CORE_1N))
    return window.centred_edge


@pytest.mark.parametrize("period", MR_PERIODS)
def test_paused_return_fails_its_first_window_on_the_drift_check(period):
    for phase in range(3, period, 7):
        strobe = paused_return(phase, period)
        window = CentringWindow("2.2")
        centred = centred_edge(window, strobe)
        first = window.windows[0]
        assert first.count in CENTRING_COUNTS and not first.steady
        assert centred == first.last_edge + 1 + CENTRING_WINDOW

        # a window that forgot the drift would centre on the first window
        assert centred_edge(ForgetfulWindow("2.2"), strobe) == first.last_edge + 1
