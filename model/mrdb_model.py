"""Reference model of the MRDB core as seen at its ports and registers."""

import bisect
import math
from dataclasses import dataclass, field

# Port latencies in core edges, equal in both modes
LW = 12
LR = 14

BURST_UIS = 16
ALIGN_DEPTH = 96
LANES = 8
RANKS = 4
CHANNELS = 2

ID_VALUE = 0x4D524442
LAT_RESET = 0x00001008
DISCARDS_MAX = 0xFFFF
ERROR_COUNT_MAX = 0xFFFF


def ui_per_cycle(mode_mr):
    return 4 if mode_mr else 8


# PRBS31

class Prbs31Generator:
    """x[n] = x[n-31] ^ x[n-28], seeded with 31 ones when switched on."""

    def __init__(self):
        self.history = [1] * 31

    def next_ui(self):
        bit = self.history[-31] ^ self.history[-28]
        self.history.append(bit)
        del self.history[0]
        return bit

    def next_cycle(self, width, invert_first=False):
        bits = [self.next_ui() for _ in range(width)]
        if invert_first:
            bits[0] ^= 1
        return bits


class Prbs31Checker:
    """Self-synchronizing checker with one saturating counter per UI position.

    A judged UI counts one error when it breaks the recurrence or when it ends
    a run of 31 zeros, which PRBS31 never holds. The first 31 UIs after the
    checker is switched on only fill its history.
    """

    def __init__(self, width):
        self.width = width
        self.enabled = True
        self.history = []
        self.counts = [0] * 8

    def check_cycle(self, bits):
        assert len(bits) == self.width
        if not self.enabled:
            return
        for position, bit in enumerate(bits):
            if len(self.history) >= 31:
                mismatch = bit ^ self.history[-28] ^ self.history[-31]
                zero_run = bit == 0 and not any(self.history[-30:])
                if mismatch or zero_run:
                    self.counts[position] = min(self.counts[position] + 1, ERROR_COUNT_MAX)
            self.history.append(bit)
            if len(self.history) > 31:
                del self.history[0]

    # Switching on starts a new fill, and the counters keep their values
    def enable(self):
        self.enabled = True
        self.history = []

    def disable(self):
        self.enabled = False
        self.history = []

    def clear(self, positions=range(8)):
        for position in positions:
            self.counts[position] = 0


def prbs_word(bits):
    return sum(bit << position for position, bit in enumerate(bits))


# Lane tables

@dataclass
class HostEntry:
    write_ui: int = 0
    write_delay: int = 0
    read_shift: int = 0

    def encode(self):
        return self.write_ui | (self.write_delay << 4) | (self.read_shift << 8)

    @classmethod
    def decode(cls, value):
        return cls(value & 0x7, (value >> 4) & 0x3, (value >> 8) & 0x7)


@dataclass
class AlignEntry:
    delay: int = 0
    shift: int = 0

    def encode(self):
        return self.delay | (self.shift << 8)

    @classmethod
    def decode(cls, value):
        return cls(value & 0x7F, (value >> 8) & 0x7)


@dataclass
class LaneTables:
    host: list = field(default_factory=lambda: [HostEntry(), HostEntry()])
    # align[mode][rank][channel][direction], direction 0 = write, 1 = read
    align: list = field(default_factory=lambda: [
        [[[AlignEntry(), AlignEntry()] for _ in range(CHANNELS)] for _ in range(RANKS)]
        for _ in range(2)])

    def host_entry(self, mode_mr):
        return self.host[int(mode_mr)]

    def align_entry(self, mode_mr, rank, channel, read):
        entry = self.align[int(mode_mr)][rank][channel][int(read)]
        width = ui_per_cycle(mode_mr)
        return AlignEntry(entry.delay, entry.shift % width)


def table_offset(mode_mr, rank, channel, read):
    return 0x80 + 0x40 * int(mode_mr) + 0x10 * rank + 8 * channel + 4 * int(read)


# Port timing of one burst

@dataclass
class Command:
    edge: int
    write: bool
    channel: int
    rank: int


def write_host_positions(command, tables, mode_mr, write_latency):
    """Host stream positions (hwck cycle x 8 + bit) of UIs 0 to 15 for one lane."""
    host = tables.host_entry(mode_mr)
    first = (command.edge + write_latency - host.write_delay) * 8 + host.write_ui
    return [first + ui for ui in range(BURST_UIS)]


def write_pc_positions(command, tables, mode_mr, write_latency):
    """(launch edge, bit) at pcN_wdata of UIs 0 to 15 for one lane."""
    width = ui_per_cycle(mode_mr)
    align = tables.align_entry(mode_mr, command.rank, command.channel, False)
    base = command.edge + write_latency + LW + align.delay
    return [(base + (align.shift + ui) // width, (align.shift + ui) % width)
            for ui in range(BURST_UIS)]


def write_pc_start(command, tables, mode_mr, write_latency):
    """PC port UI position of UI 0 (cycle x W + bit), used by the spacing rule."""
    width = ui_per_cycle(mode_mr)
    edge, bit = write_pc_positions(command, tables, mode_mr, write_latency)[0]
    return edge * width + bit


def read_pc_positions(command, tables, mode_mr, read_latency):
    """(rckN cycle, bit) at pcN_rdata of UIs 0 to 15 for one lane."""
    width = ui_per_cycle(mode_mr)
    align = tables.align_entry(mode_mr, command.rank, command.channel, True)
    first = (command.edge + read_latency - align.delay) * width + align.shift
    return [((first + ui) // width, (first + ui) % width) for ui in range(BURST_UIS)]


def read_pc_start(command, tables, mode_mr, read_latency):
    width = ui_per_cycle(mode_mr)
    cycle, bit = read_pc_positions(command, tables, mode_mr, read_latency)[0]
    return cycle * width + bit


def read_host_start(command_edge, read_latency, previous_start=None):
    start = command_edge + read_latency + LR
    if previous_start is not None:
        start = max(start, previous_start + 2)
    return start


def read_host_positions(start, tables, mode_mr):
    """(launch edge, bit) at host_rdata of UIs 0 to 15 for one lane."""
    shift = tables.host_entry(mode_mr).read_shift
    return [(start + (shift + ui) // 8, (shift + ui) % 8) for ui in range(BURST_UIS)]


def spacing_ok(first_start, second_start):
    return second_start >= first_start + BURST_UIS


def min_command_spacing(mode_mr):
    return BURST_UIS // ui_per_cycle(mode_mr)


# Registers

class LaneRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.tables = LaneTables()
        self.prbs_ctrl = 0
        self.fifo_centred = [0, 0, 0]
        self.slip = [0, 0, 0]
        self.host_errors = [0] * 8
        self.dram_errors = [0] * 8
        self.inject_host = 0
        self.inject_dram = 0

    def decode_table(self, offset):
        index = offset - 0x80
        mode = index // 0x40
        rank = (index % 0x40) // 0x10
        channel = (index % 0x10) // 8
        read = (index % 8) // 4
        return mode, rank, channel, read

    def read(self, offset):
        if offset in (0x00, 0x04):
            return self.tables.host[offset // 4].encode(), False
        if offset == 0x08:
            return self.prbs_ctrl & 0x1F, False
        if offset == 0x0C:
            value = sum(bit << index for index, bit in enumerate(self.fifo_centred))
            value |= sum(bit << (4 + index) for index, bit in enumerate(self.slip))
            return value, False
        if 0x40 <= offset < 0x60:
            return self.host_errors[(offset - 0x40) // 4], False
        if 0x60 <= offset < 0x80:
            return self.dram_errors[(offset - 0x60) // 4], False
        if 0x80 <= offset < 0x100:
            mode, rank, channel, read = self.decode_table(offset)
            return self.tables.align[mode][rank][channel][read].encode(), False
        return 0, True

    def write(self, offset, value):
        value &= 0xFFFF
        if offset in (0x00, 0x04):
            self.tables.host[offset // 4] = HostEntry.decode(value)
        elif offset == 0x08:
            self.prbs_ctrl = value & 0x1F
            self.inject_host = (value >> 8) & 1
            self.inject_dram = (value >> 9) & 1
        elif offset == 0x0C:
            for index in range(3):
                if (value >> (4 + index)) & 1:
                    self.slip[index] = 0
        elif 0x40 <= offset < 0x60:
            self.host_errors[(offset - 0x40) // 4] = 0
        elif 0x60 <= offset < 0x80:
            self.dram_errors[(offset - 0x60) // 4] = 0
        elif 0x80 <= offset < 0x100:
            mode, rank, channel, read = self.decode_table(offset)
            self.tables.align[mode][rank][channel][read] = AlignEntry.decode(value)
        else:
            return True
        return False


# Map of every lane register offset to (access, reset value, writable mask)
LANE_REGISTER_MAP = {0x00: ("RW", 0, 0x0737), 0x04: ("RW", 0, 0x0737),
                     0x08: ("RW", 0, 0x001F), 0x0C: ("W1C", 0, 0)}
for _k in range(8):
    LANE_REGISTER_MAP[0x40 + 4 * _k] = ("WC", 0, 0)
    LANE_REGISTER_MAP[0x60 + 4 * _k] = ("WC", 0, 0)
for _offset in range(0x80, 0x100, 4):
    LANE_REGISTER_MAP[_offset] = ("RW", 0, 0x077F)

TOP_REGISTER_MAP = {0x000: ("RO", ID_VALUE, 0), 0x004: ("RW", 0, 0x1),
                    0x008: ("W1C", 0, 0), 0x010: ("RW", LAT_RESET, 0x3F3F),
                    0x014: ("RW", LAT_RESET, 0x3F3F), 0x018: ("WC", 0, 0)}


class Core:
    """Register file, command acceptance and clock switch of the whole core."""

    def __init__(self):
        self.lanes = [LaneRegisters() for _ in range(LANES)]
        self.core_reset()

    def core_reset(self):
        for lane in self.lanes:
            lane.reset()
        self.clk_ctrl = 0
        self.mode_mr = 0
        self.switching = 0
        self.ready = 0
        self.slip = 0
        self.lat = [LAT_RESET, LAT_RESET]
        self.discards = 0
        self.pending_mode = None
        self.in_reset = False
        self.bursts_in_flight = 0

    # Registers

    def apb_read(self, address):
        address &= 0xFFC
        if self.in_reset:
            return 0, True
        if address >= 0x400:
            lane = (address - 0x400) >> 8
            if lane >= LANES:
                return 0, True
            return self.lanes[lane].read(address & 0xFF)
        if address == 0x000:
            return ID_VALUE, False
        if address == 0x004:
            return self.clk_ctrl, False
        if address == 0x008:
            return (self.mode_mr | (self.switching << 1) | (self.ready << 2)
                    | (self.slip << 3)), False
        if address in (0x010, 0x014):
            return self.lat[(address - 0x010) // 4] & 0x3F3F, False
        if address == 0x018:
            return self.discards, False
        return 0, True

    def apb_write(self, address, value):
        address &= 0xFFC
        if self.in_reset:
            return True
        if address >= 0x400:
            lane = (address - 0x400) >> 8
            if lane >= LANES:
                return True
            return self.lanes[lane].write(address & 0xFF, value)
        if address == 0x004:
            self.clk_ctrl = value & 1
            if self.switching:
                self.pending_mode = value & 1
            elif (value & 1) != self.mode_mr:
                self.start_switch(value & 1)
            return False
        if address == 0x008:
            if (value >> 3) & 1:
                self.slip = 0
            return False
        if address in (0x010, 0x014):
            self.lat[(address - 0x010) // 4] = value & 0x3F3F
            return False
        if address == 0x018:
            self.discards = 0
            return False
        return address != 0x000

    def latencies(self):
        value = self.lat[self.mode_mr]
        return value & 0x3F, (value >> 8) & 0x3F

    # Commands and the clock switch

    def command(self, valid):
        """Returns True when a valid command is accepted."""
        if not valid or self.in_reset:
            return False
        if self.ready and not self.switching:
            self.bursts_in_flight += 1
            return True
        self.discards = min(self.discards + 1, DISCARDS_MAX)
        return False

    def start_switch(self, mode):
        self.switching = 1
        self.target_mode = mode

    def drained(self):
        """Every accepted burst has left its port: the mux may switch."""
        self.bursts_in_flight = 0
        if self.switching:
            self.mode_mr = self.target_mode
            self.ready = 0

    def fifos_centred(self):
        self.ready = 1
        self.switching = 0
        if self.pending_mode is not None:
            mode, self.pending_mode = self.pending_mode, None
            if mode != self.mode_mr:
                self.start_switch(mode)

    def fifo_slipped(self):
        self.slip = 1


class ReadReturn:
    """Host return order of read bursts, with the interleaver's hold."""

    def __init__(self):
        self.previous_start = None

    def start(self, command_edge, read_latency):
        start = read_host_start(command_edge, read_latency, self.previous_start)
        self.previous_start = start
        return start


# Crossing edge of a capture FIFO
#
# Times are in picoseconds and count from a rising decision point. In RTL
# simulation the decision points are the core edges themselves.

# The falling point's offset is the duty error (14 ps) and the samplers'
# skew (15 ps). The inverter in the falling stage's clock measured 12.9 ps at
# SS on the routed lane.
JITTER_PS = 20
FALLING_OFFSET_PS = 29
INVERTER_PS = 13

# Half-bit exemptions around the rising and the falling decision point. The
# falling sampler carries the half bit's boundary with it, so its side takes
# the offset and the inverter as well.
HALF_MARGIN_PS = 29
HALF_FALLING_MARGIN_PS = FALLING_OFFSET_PS + INVERTER_PS


def strobe_label(arrival_ps, period_ps, falling):
    """k: the strobe cycle of an edge arriving at arrival_ps, less the core edge."""
    if falling:
        return (2 * arrival_ps + period_ps) // (2 * period_ps)
    return arrival_ps // period_ps


def strobe_phase(arrival_ps, period_ps):
    return arrival_ps - (arrival_ps // period_ps) * period_ps


def choose_edge(phase_ps, period_ps):
    """True (falling) when the nearest decision point is the rising one."""
    phase = phase_ps % period_ps
    return 4 * phase < period_ps or 4 * phase > 3 * period_ps


def decision_distances(phase_ps, period_ps):
    """Distances from the rising and the falling decision point."""
    phase = phase_ps % period_ps
    rising = min(phase, period_ps - phase)
    falling = abs(phase - period_ps / 2)
    return rising, falling


def estimate_bound_ps(period_ps):
    """Largest error of an arrival estimate that keeps every label right."""
    return math.floor(period_ps / 4 - JITTER_PS - FALLING_OFFSET_PS - INVERTER_PS)


def rule_bound_ps(period_ps):
    """Largest error that also keeps the 10% rule after the alignment."""
    return math.floor(period_ps / 4 - FALLING_OFFSET_PS - INVERTER_PS - period_ps / 10)


def phase_consistent(half, changed, phase_ps, period_ps, error_ps, near=False, slip=False):
    """The check after a switch, for one FIFO with estimated phase phase_ps and error error_ps."""
    if near or slip:
        return False
    rising, falling = decision_distances(phase_ps, period_ps)
    if changed:
        return (rising <= error_ps + JITTER_PS
                or falling <= error_ps + JITTER_PS + FALLING_OFFSET_PS + INVERTER_PS)
    if rising <= error_ps + HALF_MARGIN_PS or falling <= error_ps + HALF_FALLING_MARGIN_PS:
        return True
    expected_half = 1 if 2 * (phase_ps % period_ps) >= period_ps else 0
    return half == expected_half


# Centring of a capture FIFO
#
# Core edges count from the release of core_rst_n: edge 1 is the first at
# which the core's reset synchronizer takes the port high, and the lane's own
# reset register lets the FIFO's registers run from edge 4. Times are in ps
# from core edge 0, and a core edge n lies at n periods.

CENTRING_WINDOW = 16
CENTRING_COUNTS = range(15, 18)
LANE_RESET_EDGES = 3
SETTLE_EDGES = 8
READY_PIPELINE_EDGES = 3
READY_BOUND_EDGES = 48

# Release 2.2 starts the first window after a reset at the first advance that
# the FIFO sees, and centres only on a window whose pointer kept within one
# entry of one entry an edge throughout and never stood still at two edges
# in a row (the drift check). "2.1" starts the
# window at the release and checks the total alone, as every earlier release
# does. Its edge numbers follow the release 2.0 lane, which 2.1 keeps.
CENTRING_RELEASES = ("2.1", "2.2")
POINTER_ENTRIES = 8
DRIFT_BAND = range(-1, 2)


def window_centres(count, steady=True):
    return count in CENTRING_COUNTS and steady


def wrap_drift(value):
    """The two-bit signed drift register."""
    return (value + 2) % 4 - 2


@dataclass
class CentringRecord:
    first_edge: int
    last_edge: int
    count: int
    steady: bool = True

    @property
    def centres(self):
        return window_centres(self.count, self.steady)


class CentringWindow:
    """Window counter, drift check and centring of one capture FIFO, register for register.

    Each call of edge() is one core edge, given the synchronized write pointer
    that the FIFO's registers see at it, as a count that never wraps.
    """

    def __init__(self, release="2.2"):
        if release not in CENTRING_RELEASES:
            raise ValueError(f"no centring rule for release {release}")
        self.release = release
        self.reset()

    def reset(self):
        self.last_pointer = 0
        self.advance = 0
        self.started = False
        self.drift = 0
        self.stood = False
        self.steady = True
        self.window_count = 0
        self.window_sum = 0
        self.window_good = False
        self.window_first = None
        self.centred = False
        self.centred_edge = None
        self.centred_pointer = None
        self.windows = []

    def edge(self, number, pointer, recentre=False):
        total = self.window_sum + self.advance
        waiting = self.release == "2.2" and not self.started and self.advance == 0
        drift_next = self.drift + self.advance - 1
        stands_twice = self.stood and self.advance == 0
        steady_next = self.release == "2.1" or (
            self.steady and drift_next in DRIFT_BAND and not stands_twice)

        # Window and drift
        good = False
        if recentre:
            self.window_count = 0
            self.window_sum = 0
            self.drift = 0
            self.steady = True
        elif not waiting:
            if self.window_count == 0:
                self.window_first = number
            if self.window_count == CENTRING_WINDOW - 1:
                self.windows.append(CentringRecord(self.window_first, number, total, steady_next))
                good = window_centres(total, steady_next)
                self.window_count = 0
                self.window_sum = 0
                self.drift = 0
                self.steady = True
            else:
                self.window_count += 1
                self.window_sum = total
                self.drift = wrap_drift(drift_next)
                self.steady = steady_next

        # Centring on the window that ended at the edge before
        if recentre:
            self.centred = False
        elif self.window_good and not self.centred:
            self.centred = True
            self.centred_edge = number
            self.centred_pointer = pointer

        self.window_good = good
        self.started = self.started or self.advance != 0
        self.stood = self.advance == 0
        self.advance = (pointer - self.last_pointer) % POINTER_ENTRIES
        self.last_pointer = pointer


def strobe_edges(first_ps, period_ps, end_ps, change_ps=None, new_period_ps=None):
    """Rising strobe edges from first_ps, at new_period_ps after the last edge before change_ps."""
    edges = []
    time = first_ps
    period = period_ps
    while time < end_ps:
        edges.append(time)
        if change_ps is not None and time <= change_ps < time + period:
            period = new_period_ps
        time += period
    return edges


def first_edge_at_rate(edges, period_ps, tolerance_ps=1e-6):
    """The first edge that ends a gap of period_ps, with every later gap equal to it."""
    first = None
    for before, after in zip(edges, edges[1:]):
        if abs(after - before - period_ps) <= tolerance_ps:
            if first is None:
                first = after
        else:
            first = None
    return first


def strobe_writes(edges, lane_release_ps, reset_delay_ps=0):
    """Strobe edges that move the write pointer after the lane leaves reset.

    The strobe domain's reset synchronizer takes the release at the first
    strobe edge after it and lets go at the second, so the third one writes.
    reset_delay_ps is the lane reset's delay and recovery at the strobe side.
    """
    after = [time for time in sorted(edges) if time > lane_release_ps + reset_delay_ps]
    return after[2:]


def pointer_seen(writes, sample_ps, setup_ps=0):
    """Writes taken by the first synchronizer stage at a core edge at sample_ps."""
    return bisect.bisect_left(writes, sample_ps - setup_ps)


@dataclass
class ResetCentring:
    centred_edges: list
    ready_edge: object
    windows: list


def centre_after_reset(strobes, core_period_ps=1250, release="2.2", edges=200,
                       reset_delay_ps=0, setup_ps=0, pulse_edges=()):
    """Core edges at which each FIFO centres after a release, and STATUS.ready rises.

    strobes holds each FIFO's rising strobe edges. The pointer that the
    registers see at edge n was taken by the first synchronizer stage at edge
    n - 2. pulse_edges are the edges that see a recentre pulse.
    """
    lane_release_ps = LANE_RESET_EDGES * core_period_ps
    fifos = []
    for edges_ps in strobes:
        writes = strobe_writes(edges_ps, lane_release_ps, reset_delay_ps)
        fifo = CentringWindow(release)
        for number in range(LANE_RESET_EDGES + 1, edges + 1):
            fifo.edge(number, pointer_seen(writes, (number - 2) * core_period_ps, setup_ps),
                      recentre=number in pulse_edges)
        fifos.append(fifo)
    centred = [fifo.centred_edge for fifo in fifos]
    ready = None
    if all(edge is not None for edge in centred):
        ready = max(max(centred) + READY_PIPELINE_EDGES, LANE_RESET_EDGES + SETTLE_EDGES + 1)
    return ResetCentring(centred, ready, [fifo.windows for fifo in fifos])


def centre_after_pulse(edges_ps, core_period_ps, pulse_edge, release="2.2", edges=None, setup_ps=0):
    """The FIFO after a recentre pulse at core edge pulse_edge, with its pointer running from 0."""
    fifo = CentringWindow(release)
    last = edges if edges is not None else pulse_edge + 3 * CENTRING_WINDOW
    writes = sorted(edges_ps)
    for number in range(2, last + 1):
        fifo.edge(number, pointer_seen(writes, (number - 2) * core_period_ps, setup_ps),
                  recentre=number == pulse_edge)
    return fifo
