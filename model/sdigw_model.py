import bisect
from dataclasses import dataclass, field

import packets

NET_PS = 12800
VID_PS = 13468
VID4_PS = 4 * VID_PS

# RASTER AND WINDOW

LINE_CYCLES = 550
FRAME_LINES = 1125
LINE_STEPS = 275
FRAME_STEPS = FRAME_LINES * LINE_STEPS
FRAME_CYCLES = FRAME_LINES * LINE_CYCLES
FIRST_ACTIVE_LINE = 42
CATCH_UP_SHOWN = (10, 12)                  # clk_vid4 edges from the net side's caught-up flag to rows shown
LAST_ACTIVE_LINE = 1121
GUARD = 4
SLOTS = 512
UHD_LINES = 2160

# LATENCIES
# Times are integer picoseconds, and rising edge n of a clock with period T lies at n * T + T / 2. A latency that
# the specification states is used as stated: the raster load after a sync, P's steps, and the window decision
# from the pins. One that it leaves to the implementation is an interval, and an outcome that depends on where in
# the interval it falls is kept as the set of possible outcomes, so that a check never assumes a pipeline depth.

FRAME_MESSAGE_PS = 40 * NET_PS             # frame-start handshake after the load
LEFT_UP_PS = 14 * NET_PS                   # load to the video side seeing the acknowledge, at the earliest
SETTLE_CYCLES = 14                         # position settling after a frame-start message
PINS_TO_SAMPLE = 10                        # capture of a row's last byte to the edge before which p is taken
SAMPLE_TO_HEAD = 3                         # that edge to the row's first cycle at the head of the write queue
REALIGNER_CYCLES = 4                       # extra cycles of a packet that is not one SRD of whole rows
CLEAR_WAIT_CYCLES = 2                      # a head row waiting for its slot to be cleared
CLEAR_CYCLES = (3, 12)                     # P reaching an opening step to the slot's clear in the SRAM
WRITE_PS = 3 * NET_PS                      # window decision to the SRAM write
QUEUE_ROWS = 4
ROW_CHOICES = 4                            # contents of a slot that the model follows at a read
COMMAND_PS = (1 * NET_PS, 40 * NET_PS)     # beat with a command's last word to its execution
COMMAND_CYCLES = (9, 10)                   # the same to the edge that clears REORDER_DEPTH
JUDGE_CYCLES = (6, 8)                      # beat that completes a packet's headers to the tracker's judgement
EVENT_PS = (1 * NET_PS, 40 * NET_PS)       # packet events after the beat that decides them
# The video domains leave reset on the first clk_vid4 edge, two clk_vid cycles after the release, and the request
# then passes two synchronizer flops before the load, so a sync captured up to 11 clk_vid cycles after the
# release loads the raster before the settings can be loaded.
SETTINGS_PS = (12 * VID_PS, 120 * NET_PS)  # video reset release to settings loaded
VIDEO_RESET_NET_PS = 2 * NET_PS            # video reset assertion seen by the write side
NET_RELEASE_PS = (1 * NET_PS, 4 * NET_PS)  # net reset release to the domain running

REGISTER_ID = 0x53444757
REGISTER_VERSION = 0x00010000

COUNTERS = {
    0x200: "packets", 0x204: "errored", 0x208: "malformed", 0x20C: "unmatched",
    0x210: "filter0", 0x214: "filter1", 0x218: "filter2", 0x21C: "filter3",
    0x220: "sequence_late", 0x224: "sequence_duplicate", 0x228: "sequence_lost",
    0x22C: "window_restart", 0x230: "row_late", 0x234: "row_early", 0x238: "row_lost",
    0x23C: "config", 0x240: "ready_violation", 0x244: "frames", 0x248: "relock",
}


def net_time(cycle):
    return cycle * NET_PS + NET_PS // 2


def vid_time(cycle):
    return cycle * VID_PS + VID_PS // 2


class ModelError(Exception):
    pass


# FRAMER

def _crc_table():
    # Ten steps of the reflected rule crc = (crc >> 1) ^ (0x23000 if (crc ^ b) & 1) for each value of the
    # low ten bits of crc ^ word, so that a word is taken in one step.
    table = []
    for index in range(1024):
        crc = index
        for _bit in range(10):
            crc = (crc >> 1) ^ (0x23000 if crc & 1 else 0)
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc18_words(words, crc=0):
    for word in words:
        crc = (crc >> 10) ^ CRC_TABLE[(crc ^ word) & 0x3FF]
    return crc


def trs_xyz(line, eav):
    f = 0
    v = 1 if (line <= 41 or line >= 1122) else 0
    h = 1 if eav else 0
    return ((1 << 9) | (f << 8) | (v << 7) | (h << 6) | ((v ^ h) << 5) | ((f ^ h) << 4)
            | ((f ^ v) << 3) | ((f ^ v ^ h) << 2))


def line_number_words(line):
    ln0 = ((((line >> 6) & 1) ^ 1) << 9) | ((line & 0x7F) << 2)
    ln1 = (1 << 9) | (((line >> 7) & 0xF) << 2)
    return ln0, ln1


def crc_words(crc):
    cr0 = ((((crc >> 8) & 1) ^ 1) << 9) | (crc & 0x1FF)
    cr1 = ((((crc >> 17) & 1) ^ 1) << 9) | ((crc >> 9) & 0x1FF)
    return cr0, cr1


def framed_line(line, active):
    """2200 words of one link line. active holds 1920 (y, c) pairs, or None for blanking."""
    if active is None:
        active = [(packets.BLACK_Y, packets.BLACK_C)] * 1920
    y_words = [y for y, _c in active]
    c_words = [c for _y, c in active]
    # A digital line begins with its EAV, so the words from the EAV to the SAV carry the next line's number and V.
    following = line % FRAME_LINES + 1
    ln0, ln1 = line_number_words(following)
    eav = [0x3FF, 0, 0, trs_xyz(following, True), ln0, ln1]
    y_crc = crc_words(crc18_words(y_words + eav))
    c_crc = crc_words(crc18_words(c_words + eav))
    sav = [0x3FF, 0, 0, trs_xyz(following, False)]
    words = [(y << 10) | c for y, c in active]
    words += [(w << 10) | w for w in eav]
    words += [(y_crc[0] << 10) | c_crc[0], (y_crc[1] << 10) | c_crc[1]]
    words += [(packets.BLACK_Y << 10) | packets.BLACK_C] * (2196 - 1928)
    words += [(w << 10) | w for w in sav]
    return words


def row_pixels(row):
    """16 (y, c) pixels of a 40-byte row."""
    pixels = []
    for group in range(8):
        cb, y0, cr, y1 = packets.unpack_pgroup(row[5 * group:5 * group + 5])
        pixels += [(y0, cb), (y1, cr)]
    return pixels


BLACK_PIXEL = (packets.BLACK_Y, packets.BLACK_C)


@dataclass(frozen=True)
class OrBlack:
    """A pixel or link word that is either value or black."""
    value: object


def exact(words):
    return all(isinstance(word, int) for word in words)


def choice_pixels(rows):
    """16 pixels of a row that may be any of rows. A pixel that only some of them leave black is OrBlack, and
    one that differs otherwise is None."""
    if rows is None:
        return [None] * 16
    if len(rows) == 1:
        return row_pixels(rows[0])
    choices = [row_pixels(row) for row in rows]
    pixels = []
    for index in range(16):
        values = {choice[index] for choice in choices}
        shown = values - {BLACK_PIXEL}
        if len(values) == 1:
            pixels.append(values.pop())
        elif len(shown) == 1:
            pixels.append(OrBlack(shown.pop()))
        else:
            pixels.append(None)
    return pixels


def split_2si(even_rows, odd_rows):
    """Active words of the four links for one sub-image line, from 240 rows of each UHD line.

    Each row is a list of the rows that it may be, or None for unknown content.
    """
    links = [[], [], [], []]
    for rows, first_link in ((even_rows, 0), (odd_rows, 2)):
        for row in rows:
            pixels = choice_pixels(row)
            for half in range(2):
                base = 8 * half
                for index in (0, 1, 4, 5):
                    links[first_link].append(pixels[base + index])
                for index in (2, 3, 6, 7):
                    links[first_link + 1].append(pixels[base + index])
    return links


# WINDOW ARITHMETIC

def read_step(line, row):
    return LINE_STEPS * (41 + line // 2) + row


def occupant_distance(line, row):
    if row >= 32:
        return 307
    return 342 if line % 2 == 0 else 67


def lower_edge(line, row):
    return read_step(line, row) - occupant_distance(line, row) + 1 + GUARD


def upper_edge(line, row):
    return read_step(line, row) - GUARD


def slot_of(parity, line, row):
    return (256 * parity + 240 * line + row) % SLOTS


def bank_byte(line, index):
    """Position in bank order of row byte index: bank b holds bytes 4b to 4b+3, halves swapped in odd lines."""
    if line % 2:
        return (index + 20) % packets.ROW_BYTES
    return index


# SETS OF OUTCOMES

@dataclass
class Event:
    lo: int
    hi: int
    certain: bool = True


def last_clear(clears, lo, hi, order=None):
    """Interval of the last clear before a read in [lo, hi], or (-1, -1). A clear by an earlier command
    comes before the read, and one by a later command after it."""
    base = (-1, -1)
    for clear in clears:
        written = clear[2] if len(clear) > 2 else None
        if order is not None and written is not None:
            if written < order and clear[0] > base[0]:
                base = clear[:2]
            continue
        if clear[1] <= lo:
            if clear[0] > base[0]:
                base = clear[:2]
        elif clear[0] < hi:
            raise ModelError("register or counter cleared while it is read")
    return base


def count_values(events, clears, lo, hi, order=None):
    base_lo, base_hi = last_clear(clears, lo, hi, order)
    least = sum(1 for e in events if e.certain and e.lo >= base_hi and e.hi <= lo)
    most = sum(1 for e in events if e.hi > base_lo and e.lo < hi)
    return set(range(least, most + 1))


# VIDEO SIDE

def load_edge(divider_start, capture):
    """clk_vid edge of the raster load for a sync captured at edge capture. clk_vid4 edges fall on
    divider_start + 4 m. The sync moves into sync_held on the next edge midway between two of them, and the
    raster loads on the clk_vid4 edge after that."""
    midway = divider_start + 2
    if capture >= midway:
        midway += 4 * ((capture - midway) // 4 + 1)
    return midway + 2


@dataclass
class Segment:
    """The raster from one load to the next jump or video reset."""
    index: int
    sync_cycle: int
    load: int
    line: int
    cycle: int
    parity: int
    media_time: int = None
    after_reset: bool = True
    end_cycle: int = None
    black_until: tuple = None

    @property
    def start_index(self):
        return (self.line - 1) * LINE_CYCLES + self.cycle

    def index_at(self, time):
        """Raster index in force just before time, which is never a clk_vid4 edge."""
        return self.start_index + max(0, (time - self.load) // VID4_PS)

    def position_at(self, time):
        """p as the synchronizer takes it at a clk_net edge at time."""
        return self.index_at(time) // 2

    def step_time(self, step):
        """clk_vid4 edge at which P reaches step."""
        return self.load + max(0, 2 * step - self.start_index) * VID4_PS

    def read_times(self, line, row):
        """From the raster entering the row's first cycle to the read issue of its second."""
        index = (41 + line // 2) * LINE_CYCLES + 2 * row
        edge = self.load + (index - self.start_index) * VID4_PS
        return edge, edge + 3 * VID4_PS


def opening_rows(step):
    """Rows whose windows open at step, lower line first, with lines -1 and past 2159 kept in."""
    pair, offset = divmod(step, LINE_STEPS)
    k = pair - 40
    if 5 <= offset <= 212:
        return [(2 * k, offset + 27), (2 * k + 1, offset + 27)]
    if 213 <= offset <= 244:
        return [(2 * k + 1, offset - 213), (2 * k + 2, offset - 213)]
    return []


FIRST_OPENING_STEP = LINE_STEPS * 39 + 213


def opening_step(line, row):
    if row >= 32:
        return LINE_STEPS * (40 + line // 2) + row - 27
    return LINE_STEPS * (40 + (line - 1) // 2) + row + 213


NEVER = 1 << 61


@dataclass
class Pass:
    """One sweep of the clearing pointer, from a frame-start message to the next message or a reset. The
    pointer clears slots in the order in which their windows open."""
    lo: int
    hi: int
    segment: Segment
    end_lo: int = 1 << 62
    end_hi: int = 1 << 62
    clears: list = field(default_factory=list)
    by_row: dict = field(default_factory=dict)
    step_of: list = field(default_factory=list)
    passed: dict = field(default_factory=dict)
    passed_rows: dict = field(default_factory=dict)
    step: int = FIRST_OPENING_STEP
    caught_up: int = None
    earliest_end: int = None
    rows: list = field(default_factory=list)
    writes: list = None
    writes_taken: int = 0

    def _extend(self):
        for line, row in opening_rows(self.step):
            if self.clears:
                prev_lo, prev_hi = self.clears[-1][2:]
            else:
                prev_lo = self.lo + SETTLE_CYCLES * NET_PS
                prev_hi = self.hi + SETTLE_CYCLES * NET_PS
            if not 0 <= line < UHD_LINES:
                # passed over without taking the port, perhaps in a cycle of its own
                self.clears.append((line, row, prev_lo, prev_hi + NET_PS))
                self.step_of.append(self.step)
                continue
            due = self.segment.step_time(self.step)
            lo = max(prev_lo + NET_PS, due + CLEAR_CYCLES[0] * NET_PS)
            hi = max(prev_hi + NET_PS, due + CLEAR_CYCLES[1] * NET_PS)
            hi = self._held_back(hi, prev_hi + NET_PS >= due + CLEAR_CYCLES[1] * NET_PS)
            # A row already past its upper edge is passed over, and its slot keeps contents and flag. The
            # pointer compares p as the net side holds it, which lags P by the synchronizer and the copy.
            upper = upper_edge(line, row)
            if self.segment.position_at(lo - CLEAR_CYCLES[1] * NET_PS) > upper:
                self.passed[len(self.clears)] = "pass"
                self.passed_rows[(line, row)] = "pass"
            elif self.segment.position_at(hi) > upper:
                self.passed[len(self.clears)] = "maybe"
                self.passed_rows[(line, row)] = "maybe"
            self.clears.append((line, row, lo, hi))
            self.step_of.append(self.step)
            # a clear that happens at all has p at most T - G, so it lands before the read
            self.by_row[(line, row)] = (lo, max(lo, min(hi, self.segment.step_time(upper + GUARD - 1))))
        self.step += 1

    def _write_times(self):
        """Earliest head times of the rows that the pass may write, in order. A row queued before the message
        belongs to the frame that ends."""
        if self.writes is None:
            head = (PINS_TO_SAMPLE + SAMPLE_TO_HEAD) * NET_PS
            self.writes = sorted(item["pins"] + head for item in self.rows if item["pins"] + head >= self.lo)
        return self.writes

    def _held_back(self, hi, behind):
        """Latest clear at hi or later. Row writes take the port first, so while the pointer is behind each row
        that may be written by then holds it back a cycle. A pointer that waits for P leaves them its idle
        cycles."""
        writes = self._write_times()
        if not behind:
            self.writes_taken = max(self.writes_taken, bisect.bisect_right(writes, hi))
            return hi
        while self.writes_taken < bisect.bisect_right(writes, hi):
            self.writes_taken += 1
            hi += NET_PS
        return hi

    def clear_at(self, index):
        while len(self.clears) <= index:
            self._extend()
        return self.clears[index]

    def clear_time(self, line, row):
        step = opening_step(line, row)
        while self.step <= step:
            self._extend()
        return self.by_row[(line, row)]

    def catch_up_end(self, earliest=False):
        """Latest end of the catch-up after the message. The pointer takes one cycle a slot, those it passes
        over included, until it meets one that is not due, and gives a cycle to every row that may be written
        meanwhile. The earliest end starts from the earliest message and settling, with no row written."""
        if earliest:
            if self.earliest_end is None:
                self.earliest_end = self._catch_up_from(self.lo + SETTLE_CYCLES * NET_PS, [])
            return self.earliest_end
        if self.caught_up is None:
            self.caught_up = self._catch_up_from(self.hi + (SETTLE_CYCLES + 2) * NET_PS, self._write_times())
        return self.caught_up

    def _catch_up_from(self, time, writes):
        index = 0
        taken = 0
        while True:
            line, _row, _lo, _hi = self.clear_at(index)
            step = self.step_of[index]
            if step >= FRAME_STEPS:
                return NEVER
            in_frame = 0 <= line < UHD_LINES
            if in_frame and self.segment.step_time(step) + CLEAR_CYCLES[0] * NET_PS > time:
                break
            # a slot passed over outside the frame takes no port, so a row write does not hold it back
            if in_frame and taken < bisect.bisect_right(writes, time):
                taken += 1
            else:
                index += 1
            time += NET_PS
        return time

    def covers(self, lo, hi):
        """'yes', 'no' or 'maybe' for the pass being in force over all of [lo, hi]."""
        if hi < self.lo or lo >= self.end_hi:
            return "no"
        if lo >= self.hi and hi < self.end_lo:
            return "yes"
        return "maybe"


@dataclass
class TrackerState:
    """The sequence window as the specification keeps it, with the active filter in force."""
    restart: bool = True
    high: int = None
    received: dict = field(default_factory=dict)
    candidate: int = None
    ssrc: int = None
    window_filter: int = 0
    in_force: int = 0
    change: int = 0

    def key(self):
        return (self.restart, self.high, tuple(sorted(self.received.items())), self.candidate, self.ssrc,
                self.window_filter, self.in_force, self.change)

    def copy(self):
        return TrackerState(self.restart, self.high, dict(self.received), self.candidate, self.ssrc,
                            self.window_filter, self.in_force, self.change)

    def apply(self, change, in_force):
        if change <= self.change:
            return self
        state = self.copy()
        state.change, state.in_force = change, in_force
        return state

    def judge(self, sequence, ssrc, entries):
        """Returns the state after the packet, its events, its reorder distance and whether its rows go on."""
        state = self.copy()
        if state.restart or ssrc != state.ssrc or state.in_force != state.window_filter:
            return state._restart(sequence, ssrc), {"window_restart": 1}, None, True
        delta = (sequence - state.high) % (1 << 32)
        if delta >= 1 << 31:
            delta -= 1 << 32
        if 0 < delta < 1024:
            high = state.high
            new_high = high + delta
            lost = 0
            for number in range(high - entries + 1, min(high, new_high - entries) + 1):
                if state.received.pop(number, True) is False:
                    lost += 1
            for number in range(max(high + 1, new_high - entries + 1), new_high + 1):
                state.received[number] = number == new_high
            # numbers passed over by an advance past the window never enter it and are lost
            lost += max(0, delta - entries)
            state.high = new_high
            state.candidate = None
            return state, {"sequence_lost": lost} if lost else {}, None, True
        if -entries < delta <= 0:
            number = state.high + delta
            state.candidate = None
            if state.received.get(number, False):
                return state, {"sequence_duplicate": 1}, None, False
            state.received[number] = True
            return state, {}, -delta, True
        if -1024 < delta <= -entries:
            state.candidate = None
            return state, {"sequence_late": 1}, None, True
        if state.candidate is not None and sequence == (state.candidate + 1) % (1 << 32):
            return state._restart(sequence, ssrc), {"sequence_late": 1, "window_restart": 1}, None, True
        state.candidate = sequence
        return state, {"sequence_late": 1}, None, True

    def _restart(self, sequence, ssrc):
        self.restart = False
        self.high = sequence
        self.received = {sequence: True}
        self.candidate = None
        self.ssrc = ssrc
        self.window_filter = self.in_force
        return self


@dataclass
class Options:
    """Choices that the specification leaves to the implementation. Expectations must hold for each."""
    first_parity: int = 0
    video_reset_keeps_slot_flags: bool = True


VARIANTS = [Options(first, keep) for first in (0, 1) for keep in (True, False)]


# MODEL

class Model:
    def __init__(self, tracker_entries=8, options=None):
        self.entries = tracker_entries
        self.options = options or Options()
        self.counters = {name: [] for name in COUNTERS.values()}
        self.counter_clears = {name: [] for name in COUNTERS.values()}
        self.register_history = {}
        self.reorder_depth = []
        self.replies = []
        self.segments = []
        self.passes = []
        self.rows = []
        self.row_writes = []
        self.decisions = []
        self.net_resets = []
        self.video_resets = []
        self.genlock_loads = [(0, 0, 0x00010000)]
        self.filter_changes = [(0, 0, 0)]
        self.settings_loaded = None
        self.held_requests = set()
        self.relock_takes = []
        self.divider_start = None
        self.current = None
        self.ambiguous = []
        self.end_time = None
        self._reset_registers(0)
        self._reset_tracker()

    # REGISTERS AND COUNTERS

    def _reset_registers(self, time):
        defaults = {0x0008: 0x2110, 0x0010: 0, 0x0020: 0x00010000}
        for n in range(4):
            for offset in (0, 4, 8, 12):
                defaults[0x100 + 0x20 * n + offset] = 0
        for address, value in defaults.items():
            self.register_history.setdefault(address, []).append((time, time, value))
        for name in self.counters:
            self.counter_clears[name].append((time, time))
        self.reorder_depth.append((time, time, None))

    def register_values(self, address, lo, hi, order=None):
        """Possible values of a register used in [lo, hi]. order is (packet, command) for a read by a
        configuration command. Commands execute in the order they arrive, so such a read sees every earlier
        command and none of the later."""
        values = set()
        current = None
        for item in self.register_history.get(address, []):
            write_lo, write_hi, value = item[:3]
            written = item[3] if len(item) > 3 else None
            if order is not None and written is not None:
                if written < order:
                    current = value
                    values.clear()
                continue
            if write_hi <= lo:
                current = value
                values.clear()
            elif write_lo < hi:
                values.add(value)
        if current is not None:
            values.add(current)
        return values

    def register_value(self, address, lo, hi):
        values = self.register_values(address, lo, hi)
        if len(values) != 1:
            raise ModelError("register 0x%04x written while it is used at %d ps" % (address, lo))
        return next(iter(values))

    def count(self, name, lo, hi, certain=True):
        self.counters[name].append(Event(lo, hi, certain))

    # RESETS

    def expect_net_reset(self, assert_cycle, release_cycle):
        """Makes a net reset known before it is fed, so that a sync fed earlier sees it."""
        reset = (net_time(assert_cycle) - NET_PS // 2, net_time(release_cycle) - NET_PS // 2)
        if reset not in self.net_resets:
            self.net_resets.append(reset)

    def net_reset(self, assert_cycle, release_cycle):
        self.expect_net_reset(assert_cycle, release_cycle)
        assert_time = net_time(assert_cycle) - NET_PS // 2
        release_time = net_time(release_cycle) - NET_PS // 2
        self._end_passes(assert_time, assert_time, assert_time)
        self._reset_registers(assert_time)
        self.filter_changes.append((assert_time, assert_time, 0))
        self._reset_tracker()

    def video_reset(self, assert_cycle, release_cycle):
        assert_time = vid_time(assert_cycle) - VID_PS // 2
        release_time = vid_time(release_cycle) - VID_PS // 2
        self.video_resets.append((assert_time, release_time))
        # two synchronizer flops, then the divider's first edge
        self.divider_start = release_cycle + 2
        if self.current is not None:
            self.current.end_cycle = assert_cycle
        self.current = None
        self._end_passes(assert_time, assert_time + VIDEO_RESET_NET_PS)
        self.settings_loaded = (release_time + SETTINGS_PS[0], release_time + SETTINGS_PS[1])
        if self.net_state(release_time, self.settings_loaded[1]) != "no":
            raise ModelError("video reset release meets a net reset")
        # the value sent is the register's at the release, which a later write in the feed may still set
        self.genlock_loads.append((self.settings_loaded[0], self.settings_loaded[1], None))

    def net_state(self, lo, hi):
        """'yes', 'no' or 'maybe' for the net side being in reset during [lo, hi]."""
        state = "no"
        for assert_time, release_time in self.net_resets:
            running = release_time + NET_RELEASE_PS[1]
            if lo >= assert_time and hi < release_time:
                return "yes"
            if hi >= assert_time and lo < running:
                state = "maybe"
        return state

    # VIDEO TIMELINE

    def genlock_at(self, time):
        value = None
        for lo, hi, loaded in sorted(self.genlock_loads, key=lambda item: item[0]):
            if loaded is None:
                release = lo - SETTINGS_PS[0]
                loaded = self.register_value(0x0020, release - COMMAND_PS[1], release)
            if hi <= time:
                value = loaded
            elif lo <= time:
                raise ModelError("GENLOCK loaded too close to the sync at %d ps" % time)
        return value

    def sync(self, cycle, media_time=None):
        """A ref_frame_sync pulse sampled at clk_vid edge cycle. Returns the segment it starts or keeps."""
        time = vid_time(cycle)
        if self.settings_loaded is None or time < self.settings_loaded[0]:
            return None
        if time < self.settings_loaded[1]:
            raise ModelError("sync at clk_vid cycle %d while the settings may be loading" % cycle)
        genlock = self.genlock_at(time)
        line = (genlock >> 16) & 0x7FF
        raster_cycle = genlock & 0x7FF
        if not 1 <= line <= FRAME_LINES or raster_cycle >= LINE_CYCLES:
            raise ModelError("genlock position outside the raster")
        target = (line - 1) * LINE_CYCLES + raster_cycle
        previous = self.current
        moved = True
        if previous is not None:
            elapsed = cycle - previous.sync_cycle
            position = (previous.start_index + elapsed // 4) % FRAME_CYCLES
            if elapsed % 4 == 0 and position == target:
                moved = False
            elif elapsed % 4 != 0 and target in (position, position + 1):
                raise ModelError("sync at cycle %d may or may not find the raster in place" % cycle)
        load = vid_time(load_edge(self.divider_start, cycle))
        # the parity toggles at every load, and the first load after a reset always moves the raster
        if moved:
            if previous is None:
                parity = self.options.first_parity
            else:
                parity = previous.parity ^ 1
                previous.end_cycle = cycle
            segment = Segment(len(self.segments), cycle, load, line, raster_cycle, parity, media_time,
                              after_reset=previous is None)
            self.segments.append(segment)
            self.current = segment
        else:
            raise ModelError("sync at cycle %d finds the raster locked, which the model does not follow" % cycle)
        self._frame_message(load, load + FRAME_MESSAGE_PS, segment, moved)
        return segment

    def _frame_message(self, lo, hi, segment, relock):
        # A request still high when the net side leaves reset is acknowledged and not taken. A message sent
        # during the reset is therefore lost, unless it waits behind a request that the reset left up, and is
        # then sent and taken after the release. One that the reset may cut short is taken or not.
        taken = True
        for assert_time, release_time in self.net_resets:
            if assert_time <= hi and lo - 6 * VID_PS < release_time + NET_RELEASE_PS[1]:
                if lo < assert_time:
                    taken = False
                    continue
                if not self._request_up(assert_time):
                    # Acknowledged after the release and never taken, so no slot is cleared or written. The
                    # caught-up flag stays low, and the frame plays black to its end.
                    self.held_requests.add(assert_time)
                    return
                lo = release_time + NET_RELEASE_PS[0]
                hi = release_time + NET_RELEASE_PS[1] + 2 * FRAME_MESSAGE_PS
                self.passes = [one for one in self.passes if one.lo != lo]
        self.count("frames", lo, hi, taken)
        if relock:
            self.count("relock", lo, hi, taken)
            # A re-lock message sets every arrival flag, so the run of lost-row counting starts again. It comes
            # after every clear of the pass that it ends and before the first clear of its own.
            self.relock_takes.append(lo + SETTLE_CYCLES * NET_PS)
        self._end_passes(lo, hi, lo)
        self.passes.append(Pass(lo, hi, segment, rows=self.rows))
        # The position turns invalid when the raster wraps to line 1 without a sync, after the synchronizer and
        # the copy's update.
        wrap = segment.step_time(FRAME_STEPS)
        self.passes[-1].end_lo, self.passes[-1].end_hi = wrap, wrap + 8 * NET_PS
        control = self.register_value(0x0010, lo - COMMAND_PS[1], hi)
        self.filter_changes.append((lo, hi, control & 3))

    def _request_up(self, assert_time):
        """Whether a net reset at assert_time finds the frame-start request high. It does when the video side
        can not yet have seen the acknowledge of the message before it, or when a message sent during the reset
        holds it."""
        if assert_time in self.held_requests:
            return True
        before = [one for one in self.passes if one.lo < assert_time]
        if not before or assert_time > before[-1].hi + FRAME_MESSAGE_PS:
            return False
        if assert_time < before[-1].lo + LEFT_UP_PS:
            return True
        raise ModelError("net reset at %d ps may or may not leave a frame-start request up" % assert_time)

    def _end_passes(self, lo, hi, before=1 << 62):
        """Ends every pass that started before before at [lo, hi], unless it ends sooner."""
        for one in self.passes:
            if one.lo < before and lo < one.end_lo:
                one.end_lo, one.end_hi = lo, hi

    # TRACKER
    # The active filter in force changes at a frame-start message, which reaches the net side at a time the
    # model knows only within an interval. A packet that may meet the change is followed both ways, so the
    # tracker is a set of possible states, and an event or a row that only some of them give is uncertain.

    def _reset_tracker(self):
        self.tracker_states = [TrackerState(change=len(self.filter_changes) - 1)]

    def _track(self, matched, stream, lo, hi, judged):
        """Judges a packet of filter matched in every possible state. Returns 'all', 'some' or 'none' for the
        states in which its rows go on to the buffer."""
        sure = [(index, value) for index, (_lo, change_hi, value) in enumerate(self.filter_changes)
                if change_hi <= lo]
        open_changes = [(index, value) for index, (change_lo, change_hi, value) in enumerate(self.filter_changes)
                        if change_hi > lo and change_lo < hi]
        if len(open_changes) > 1:
            raise ModelError("packet at %d ps meets two changes of the active filter" % lo)
        results = []
        for state in self.tracker_states:
            branches = [state.apply(*sure[-1]) if sure else state]
            for index, value in open_changes:
                if index > branches[0].change:
                    branches.append(branches[0].apply(index, value))
            for branch in branches:
                if branch.in_force != matched:
                    results.append((branch, {}, None, False))
                else:
                    results.append(branch.judge(stream["sequence"], stream["ssrc"], self.entries))
        for name in {name for _state, events, _depth, _played in results for name in events}:
            counts = [events.get(name, 0) for _state, events, _depth, _played in results]
            for number in range(max(counts)):
                self.count(name, lo, hi, number < min(counts))
        depths = {depth for _state, _events, depth, _played in results}
        for depth in depths - {None}:
            self.reorder_depth.append(judged + (depth, len(depths) == 1))
        unique = {}
        for state, _events, _depth, _played in results:
            unique.setdefault(state.key(), state)
        self.tracker_states = list(unique.values())
        played = [played for _state, _events, _depth, played in results]
        return "all" if all(played) else ("some" if any(played) else "none")

    # PACKETS

    def packet(self, start_cycle, beats, late_by=0, violate=False):
        """One packet as the MAC presents it, from start_cycle at the earliest to late_by cycles later."""
        slack = late_by * NET_PS
        if violate:
            sop = net_time(start_cycle)
            self.count("ready_violation", sop, sop + slack + EVENT_PS[1])
            return
        times = []
        cycle = start_cycle
        for beat in beats:
            cycle += beat[5]
            times.append(net_time(cycle))
            cycle += 1
        state = self.net_state(times[0], times[-1] + slack + EVENT_PS[1])
        if state == "yes":
            return
        if state == "maybe":
            raise ModelError("packet at cycle %d meets a net reset" % start_cycle)
        if not beats[-1][2]:
            # Cut short by the rx_sop beat of the next packet, which must follow at once. A packet cut before
            # the beat that completes its headers gets no descriptor and only its count events.
            if len(beats) > 2:
                raise ModelError("packet at cycle %d is cut short after its headers" % start_cycle)
            close = times[-1] + NET_PS
            for name in ("packets", "errored", "malformed"):
                self.count(name, close + EVENT_PS[0], close + slack + EVENT_PS[1])
            return
        data = packets.beats_bytes(beats)
        byte_times = []
        for index, beat in enumerate(beats):
            size = packets.BEAT_BYTES - (beat[3] if beat[2] else 0)
            byte_times += [times[index]] * size
        self._parse(data, beats[-1][4], byte_times, slack)

    def _parse(self, data, error, byte_times, slack):
        first = byte_times[0]
        last = byte_times[-1]
        early = first + EVENT_PS[0]
        descriptor = first + 8 * NET_PS + EVENT_PS[1] + slack
        end = last + EVENT_PS[1] + slack
        self.count("packets", early, end)
        if error:
            self.count("errored", last + EVENT_PS[0], end)
        parsed = parse_headers(data)
        if parsed is None:
            self.count("malformed", early, end)
            return
        reading = lambda address: self.register_value(address, early - COMMAND_PS[1], descriptor)
        if parsed["udp_destination_port"] == reading(0x0008):
            self.count("config", early, end)
            self._config(parsed, data, error, byte_times, slack)
            return
        if len(data) < parsed["payload_start"] + 2:
            self.count("malformed", early, end)
            return
        payload_type = data[parsed["payload_start"] + 1] & 0x7F
        matched = None
        for n in range(4):
            base = 0x0100 + 0x20 * n
            control = reading(base)
            if not control & 1:
                continue
            if parsed["destination"] != reading(base + 4):
                continue
            if parsed["udp_destination_port"] != reading(base + 12):
                continue
            source = reading(base + 8)
            if source != 0 and parsed["source"] != source:
                continue
            if (control >> 15) & 1 and payload_type != (control >> 8) & 0x7F:
                continue
            matched = n
            break
        if matched is None:
            self.count("unmatched", early, end)
            return
        stream = parse_stream(data, parsed)
        if stream is None:
            self.count("malformed", early, end)
            return
        self.count("filter%d" % matched, early, end)
        headers = byte_times[stream["payload_start"] - 1]
        judged = (headers + JUDGE_CYCLES[0] * NET_PS, headers + JUDGE_CYCLES[1] * NET_PS + slack)
        played = self._track(matched, stream, early, descriptor, judged)
        if played != "none":
            self._rows(stream, byte_times, slack, maybe=played == "some")

    def _rows(self, stream, byte_times, slack, maybe=False):
        position = stream["payload_start"]
        plain = (position == 62 and len(stream["srds"]) == 1 and stream["srds"][0][1] % packets.ROW_PIXELS == 0
                 and stream["srds"][0][2] % packets.ROW_BYTES == 0)
        for line, offset, length in stream["srds"]:
            pixel = offset
            end_pixel = offset + 2 * length // 5
            consumed = 0
            while pixel < end_pixel:
                row = pixel // packets.ROW_PIXELS
                row_end = min((row + 1) * packets.ROW_PIXELS, end_pixel)
                size = (row_end - pixel) * 5 // 2
                start_byte = (pixel % packets.ROW_PIXELS) * 5 // 2
                chunk = stream["raw"][position + consumed:position + consumed + size]
                time = byte_times[position + consumed + size - 1]
                self.rows.append(dict(line=line, row=row, start=start_byte, data=chunk,
                                      timestamp=stream["timestamp"], pins=time, order=len(self.rows), maybe=maybe,
                                      slack=slack + (0 if plain else REALIGNER_CYCLES * NET_PS)))
                consumed += size
                pixel = row_end
            position += length

    # CONFIGURATION

    def _config(self, parsed, data, error, byte_times, slack):
        start = parsed["payload_start"]
        payload = data[start:start + parsed["udp_length"] - 8]
        status = 0
        tag = 0
        reply = []
        if len(payload) < 4:
            status |= 1 << 17
        else:
            head = int.from_bytes(payload[0:4], "big")
            tag = head & 0xFFFF
            if head >> 16 != packets.CONFIG_MAGIC:
                status |= 1 << 17
        magic_ok = not status
        body = len(payload) - 4
        if body > 0 and body % 8:
            status |= 1 << 17
        reads = 0
        last_beat = byte_times[-1]
        for index in range(max(body, 0) // 8 if magic_ok else 0):
            command_at = 4 + 8 * index
            command = int.from_bytes(payload[command_at:command_at + 4], "big")
            value = int.from_bytes(payload[command_at + 4:command_at + 8], "big")
            arrival = byte_times[start + command_at + 7]
            if error and arrival == last_beat:
                raise ModelError("command in the errored last beat")
            lo = arrival + COMMAND_PS[0]
            hi = arrival + COMMAND_PS[1] + slack
            operation = command >> 24
            count = (command >> 16) & 0xFF
            address = command & 0xFFFC
            order = (len(self.replies), index)
            if operation == 0x01 and address == 0x0018:
                # The clear of REORDER_DEPTH is placed exactly against the tracker's judging cycle. It takes effect on
                # the edge of every other write from the command stage, so a later read in the packet sees it.
                self._write(address, value, arrival + COMMAND_CYCLES[0] * NET_PS,
                            arrival + COMMAND_CYCLES[1] * NET_PS + slack, order)
            elif operation == 0x01:
                self._write(address, value, lo, hi, order)
            elif operation == 0x02 and reads:
                status |= 1 << 16
            elif operation == 0x02:
                reads = 1
                if count > 16:
                    status |= 1 << 16
                for step in range(min(max(count, 1), 16)):
                    reply.append(("read", (address + 4 * step) & 0xFFFF, lo, hi, order))
            else:
                status |= 1 << 17
        if error:
            status |= 1 << 18
        reply.append(("value", 0xA5000000 | status | tag))
        self.replies.append(reply)

    def _write(self, address, value, lo, hi, order=None):
        if address == 0x0008:
            value &= 0xFFFF
        elif address == 0x0010:
            value &= 3
            for one in self.passes:
                if one.lo - 2 * COMMAND_PS[1] <= hi and lo <= one.hi:
                    raise ModelError("CONTROL written close to a frame-start message")
        elif address == 0x0018:
            self.reorder_depth.append((lo, hi, None, order))
            return
        elif address == 0x0020:
            value &= 0x07FF07FF
            self.genlock_loads.append((lo, hi + 60 * NET_PS, value))
            for segment in self.segments:
                if lo - 60 * NET_PS <= segment.load <= hi + 80 * NET_PS:
                    raise ModelError("GENLOCK written close to a processed sync")
            for _assert_time, release_time in self.video_resets:
                if release_time - 250 * NET_PS <= hi and lo <= release_time:
                    raise ModelError("GENLOCK written close to a video reset release")
        elif 0x0100 <= address < 0x0180:
            offset = address & 0x1F
            if offset == 0:
                value &= 0xFF01
            elif offset == 0x0C:
                value &= 0xFFFF
            elif offset not in (4, 8):
                return
        elif address in COUNTERS:
            self.counter_clears[COUNTERS[address]].append((lo, hi, order))
            return
        else:
            return
        self.register_history.setdefault(address, []).append((lo, hi, value, order))

    # WRITE WINDOW
    # A row reaches the head of the write queue 13 cycles after the pins capture the beat with its last byte,
    # later behind other rows or while the head waits, and is judged there on p as the synchronizer took it
    # 3 cycles before.

    def _decide_rows(self):
        done = []
        entered = None
        for item in sorted(self.rows, key=lambda item: (item["pins"], item["order"])):
            arrive = item["pins"] + (PINS_TO_SAMPLE + SAMPLE_TO_HEAD) * NET_PS
            head_lo, head_hi = arrive, arrive + item["slack"]
            # a row that may find the queue full may be refused as early, and is followed both ways
            refused = len(done) >= QUEUE_ROWS and done[-QUEUE_ROWS][1] + NET_PS > arrive
            if entered is not None:
                head_lo = max(head_lo, entered + NET_PS)
            if done:
                head_hi = max(head_hi, done[-1][1] + NET_PS)
            for one in self.passes:
                # a catch-up that the wrap cuts short ends with the position
                end = min(one.catch_up_end(), one.end_hi)
                if head_hi < one.lo or head_lo > end:
                    continue
                if head_lo >= one.hi:
                    head_lo = max(head_lo, one.lo + SETTLE_CYCLES * NET_PS)
                head_hi = max(head_hi, end + NET_PS)
            wait = self._decide(item, head_lo, head_hi, arrive, refused)
            done.append((head_lo, head_hi + wait))
            if not refused:
                entered = head_lo

    def _decide(self, item, head_lo, head_hi, arrive, refused=False):
        line, row = item["line"], item["row"]
        outcomes, found, samples = self.outcomes(line, row, head_lo, head_hi, arrive)
        if outcomes is None:
            return 0
        if item["maybe"]:
            outcomes.add("vanished")
        if refused:
            outcomes.add("early")
        # A row whose slot the pointer has passed over is dropped as late.
        if found is not None:
            found.clear_time(line, row)
            fate = found.passed_rows.get((line, row))
            if fate is not None:
                outcomes.add("late")
            if fate == "pass":
                outcomes.discard("accept")
        # What the write side does with a row of another frame is not specified, so no case may send one.
        for one in self.passes:
            if one.covers(head_lo, head_hi) != "no" and one.segment.media_time not in (None, item["timestamp"]):
                raise ModelError("row L%d j%d with timestamp %08x meets the frame of %08x"
                                 % (line, row, item["timestamp"], one.segment.media_time))
        certain = len(outcomes) == 1
        if not certain:
            self.ambiguous.append("row L%d j%d decided in %.3f..%.3f us: %s"
                                  % (line, row, head_lo / 1e6, head_hi / 1e6, ",".join(sorted(outcomes))))
        self.decisions.append(dict(line=line, row=row, pins=item["pins"], outcomes=outcomes, samples=samples))
        if "late" in outcomes:
            self.count("row_late", head_lo, head_hi + EVENT_PS[1], certain)
        if "early" in outcomes:
            self.count("row_early", head_lo, head_hi + EVENT_PS[1], certain)
        if "accept" in outcomes:
            mask = [False] * packets.ROW_BYTES
            data = bytearray(packets.ROW_BYTES)
            for index, value in enumerate(item["data"]):
                mask[item["start"] + index] = True
                data[item["start"] + index] = value
            clear_lo, clear_hi = found.clear_time(line, row)
            wait = CLEAR_WAIT_CYCLES * NET_PS if clear_hi > head_lo else 0
            lo = max(head_lo, clear_lo) + NET_PS
            # a row is written only with p at most T - G, so the write lands before the read
            hi = max(lo, min(head_hi + wait + WRITE_PS, found.segment.step_time(read_step(line, row) - 1)))
            self.row_writes.append(dict(line=line, row=row, pass_=found, lo=lo, hi=hi,
                                        data=bytes(data), mask=mask, certain=certain))
            return wait
        return 0

    def outcomes(self, line, row, head_lo, head_hi, arrive=None):
        """Possible fates of a row that reaches the head of the write queue in [head_lo, head_hi]: accept, late,
        early or vanished (a net reset takes it), with the pass that accepts it and the range of p. None when a
        net reset surely takes it."""
        state = self.net_state(arrive if arrive is not None else head_lo, head_hi)
        if state == "yes":
            return None, None, None
        outcomes = set()
        if state == "maybe":
            outcomes.add("vanished")
        found = None
        samples = None
        covering = [(one, one.covers(head_lo, head_hi)) for one in self.passes]
        covering = [(one, cover) for one, cover in covering if cover != "no"]
        if not any(cover == "yes" for _one, cover in covering):
            outcomes.add("early")
        lower = lower_edge(line, row)
        upper = upper_edge(line, row)
        sample = SAMPLE_TO_HEAD * NET_PS
        for one, cover in covering:
            # a row still in the queue when a message arrives belongs to the frame that ends
            if arrive is not None and arrive < one.hi and head_hi >= one.lo:
                outcomes.add("late")
            p_lo = one.segment.position_at(head_lo - sample)
            p_hi = one.segment.position_at(head_hi - sample)
            if p_hi >= FRAME_STEPS:
                raise ModelError("position runs past the frame")
            samples = (p_lo, p_hi)
            if p_lo < lower:
                outcomes.add("early")
            if p_hi > upper:
                outcomes.add("late")
            if p_hi >= lower and p_lo <= upper:
                outcomes.add("accept")
                found = one
        return outcomes, found, samples

    # SLOTS

    def _slot_histories(self):
        events = []
        for one in self.passes:
            index = 0
            while True:
                line, row, lo, hi = one.clear_at(index)
                index += 1
                if lo >= one.end_hi or lo >= self.end_time or one.step_of[index - 1] >= FRAME_STEPS:
                    break
                if not 0 <= line < UHD_LINES:
                    continue
                fate = one.passed.get(index - 1)
                if fate == "pass":
                    continue
                lo, hi = one.by_row[(line, row)]
                # A slot that the pointer may pass over is black to its own row either way, as a row passed over
                # is played black.
                certain = hi < one.end_lo and hi < self.end_time
                if certain and fate == "maybe":
                    certain = "passed"
                events.append((lo, 1, "clear", slot_of(one.segment.parity, line, row), (line, row, id(one)),
                               hi, certain))
        for write in self.row_writes:
            one = write["pass_"]
            events.append((write["lo"], 2, "write", slot_of(one.segment.parity, write["line"], write["row"]),
                           (write["line"], write["row"], id(one)), write["hi"], write))
        flag_resets = [assert_time for assert_time, _release in self.net_resets]
        if not self.options.video_reset_keeps_slot_flags:
            flag_resets += [assert_time for assert_time, _release in self.video_resets]
        flag_resets += self.relock_takes
        for time in flag_resets:
            events.append((time, 0, "forget", None, None, time, None))
        events.sort(key=lambda item: (item[0], item[1]))
        state = {}
        self.history = {slot: [] for slot in range(SLOTS)}
        self.barriers = {slot: ([], []) for slot in range(SLOTS)}
        self._settled = {}
        for lo, _order, kind, slot, owner, hi, detail in events:
            if kind == "forget":
                for key in state:
                    state[key]["opened"] = False
                continue
            current = state.setdefault(slot, dict(opened=False, written=False, owner=None, sure=True))
            if kind == "clear":
                if current["opened"] and current["written"] is not True:
                    sure = detail is True and current["sure"] and current["written"] is False
                    self.count("row_lost", lo, hi, sure)
                state[slot] = dict(opened=True, written=False, owner=owner, sure=detail is True)
                self._add_barrier(slot, lo)
                self.history[slot].append(("clear", lo, hi, detail, owner))
                self._settled[slot] = max(self._settled.get(slot, 0), hi)
            else:
                if current["owner"] == owner:
                    if detail["certain"]:
                        current["written"] = True
                    elif current["written"] is False:
                        current["written"] = "maybe"
                self.history[slot].append(("write", lo, hi, detail, owner))
                self._settled[slot] = max(self._settled.get(slot, 0), hi)

    def _add_barrier(self, slot, lo):
        """Marks a clear that starts after every earlier event of its slot has ended. A read after it depends on
        nothing before it, so _row_content can start there."""
        history = self.history[slot]
        settled = self._settled.get(slot, 0)
        if not history or lo >= settled:
            self.barriers[slot][0].append(lo)
            self.barriers[slot][1].append(len(history))

    def _row_content(self, parity, line, row, read_lo, read_hi, reader=None):
        """The row bytes that a read may find, one entry for each, or None when the model cannot tell. The slot
        is kept in bank order, because a row of an odd line holds its halves swapped and a stale row may come
        from a line of the other parity. reader is the row and pass of the read, which a slot that the pointer
        may pass over shows as black."""
        content = None
        settled = 0
        cleared_by = None
        slot = slot_of(parity, line, row)
        starts, indices = self.barriers[slot]
        found = bisect.bisect_left(starts, read_lo) - 1
        first = indices[found] if found >= 0 else 0
        for kind, lo, hi, detail, owner in self.history[slot][first:]:
            if lo >= read_hi:
                break
            if hi > read_lo:
                return None
            # An event that may not happen, or may come after the one before it, leaves the slot unknown until
            # a clear that surely follows it. A row write waits for the clear of its own pass.
            in_order = lo >= settled or (kind == "write" and owner == cleared_by)
            settled = max(settled, hi)
            if kind == "clear" or owner != cleared_by:
                cleared_by = owner if kind == "clear" else None
            if kind == "clear":
                black = detail is True or (detail == "passed" and owner == reader)
                content = [bytearray(packets.BLACK_ROW)] if black and in_order else None
            elif content is not None:
                if not in_order:
                    content = None
                    continue
                written = []
                for before in content:
                    after = bytearray(before)
                    for index in range(packets.ROW_BYTES):
                        if detail["mask"][index]:
                            after[bank_byte(detail["line"], index)] = detail["data"][index]
                    written.append(after)
                # a write that may not happen leaves each content as it was, too
                content = written if detail["certain"] else content + written
                if len(content) > ROW_CHOICES:
                    content = None
        if content is None:
            return None
        rows = []
        for choice in content:
            played = bytes(choice[bank_byte(line, index)] for index in range(packets.ROW_BYTES))
            if played not in rows:
                rows.append(played)
        return rows

    def _played_row(self, segment, line, row, shown=False):
        """The rows that a read may play, as _row_content gives them. shown leaves out the black of the catch-up
        but not that of a row passed over."""
        read_lo, read_hi = segment.read_times(line, row)
        black_lo, black_hi = (0, 0) if shown else segment.black_until
        if read_hi + VID4_PS <= black_lo:
            return [packets.BLACK_ROW]
        chosen = None
        for one in self.passes:
            if one.segment is segment and one.hi <= read_lo:
                chosen = one
        if chosen is None:
            return None
        # the play-out is still black when it reads a row that the pointer passed over
        if chosen.passed_rows.get((line, row)) == "pass":
            return [packets.BLACK_ROW]
        rows = self._row_content(segment.parity, line, row, read_lo, read_hi, (line, row, id(chosen)))
        if rows is not None and read_lo < black_hi + VID4_PS and packets.BLACK_ROW not in rows:
            rows.append(packets.BLACK_ROW)
        return rows

    # RESULTS

    def finish(self, end_cycle_net):
        self.end_time = net_time(end_cycle_net)
        self._decide_rows()
        self._black_frames()
        self._slot_histories()

    def _black_frames(self):
        """After every message the frame plays black until the net side's pointer has caught up and the reader
        has moved on by G steps, and before the message leaves it is black too. A frame whose message is not
        taken, and one whose pass ends before it has caught up, leave the flag low and play black to the end."""
        for segment in self.segments:
            segment.black_until = (NEVER, NEVER)
        for one in self.passes:
            earliest = one.catch_up_end(earliest=True)
            latest = one.catch_up_end()
            black_lo = earliest + NET_PS + CATCH_UP_SHOWN[0] * VID4_PS
            black_hi = latest + NET_PS + CATCH_UP_SHOWN[1] * VID4_PS
            if one.end_hi <= earliest:
                black_lo = NEVER
            if one.end_lo < latest:
                black_hi = NEVER
            one.segment.black_until = (black_lo, black_hi)

    def read_values(self, address, lo, hi, order=None):
        if address == 0x0000:
            return {REGISTER_ID}
        if address == 0x0004:
            return {REGISTER_VERSION}
        if address in COUNTERS:
            name = COUNTERS[address]
            return {min(v, 0xFFFFFFFF)
                    for v in count_values(self.counters[name], self.counter_clears[name], lo, hi, order)}
        if address == 0x0014:
            return self.status_values(lo, hi)
        if address == 0x0018:
            return self.depth_values(lo, hi, order)
        if address in self.register_history:
            return self.register_values(address, lo, hi, order)
        return {0}

    def depth_values(self, lo, hi, order=None):
        clears = [(item[0], item[1]) + tuple(item[3:]) for item in self.reorder_depth if item[2] is None]
        base_lo, base_hi = last_clear(clears, lo, hi, order)
        samples = [item[:3] + (len(item) < 4 or item[3],) for item in self.reorder_depth if item[2] is not None]
        least = max([d for a, b, d, sure in samples if sure and a >= base_hi and b <= lo], default=0)
        maybe = [d for a, b, d, _sure in samples if b > base_lo and a < hi and d > least]
        return {least} | set(maybe)

    def status_values(self, lo, hi):
        alive = "yes"
        loaded = "yes"
        for assert_time, release_time in self.video_resets:
            loaded_lo = release_time + SETTINGS_PS[0]
            loaded_hi = release_time + SETTINGS_PS[1]
            if hi < assert_time:
                continue
            if lo >= assert_time + VIDEO_RESET_NET_PS and hi < release_time:
                alive = "no"
            elif lo < release_time + 4 * NET_PS:
                alive = "maybe"
            else:
                alive = "yes"
            if lo >= assert_time + VIDEO_RESET_NET_PS and hi < loaded_lo:
                loaded = "no"
            elif lo < loaded_hi:
                loaded = "maybe"
            else:
                loaded = "yes"
        valid = "no"
        for one in self.passes:
            cover = one.covers(lo, hi)
            if cover == "yes":
                valid = "yes"
            elif cover == "maybe" and valid == "no":
                valid = "maybe"
        values = {0}
        for bit, state in ((0, alive), (1, loaded), (2, valid)):
            if state == "yes":
                values = {v | (1 << bit) for v in values}
            elif state == "maybe":
                values |= {v | (1 << bit) for v in values}
        chosen = set()
        current = 0
        for change_lo, change_hi, value in self.filter_changes:
            if change_hi <= lo:
                current = value
            elif change_lo < hi:
                chosen.add(value)
        chosen.add(current)
        return {v | (f << 4) for v in values for f in chosen}

    def resolved_replies(self):
        out = []
        for reply in self.replies:
            words = []
            for item in reply:
                if item[0] == "value":
                    words.append({item[1]})
                else:
                    words.append(self.read_values(item[1], item[2], item[3], item[4]))
            out.append(words)
        return out

    def link_words(self, segment, count):
        """count words of each link from the segment's load point, None where the model cannot tell. In the
        line that the load point cuts, the CRC covers the words sent since a start after reset, and runs on
        from the raster before the jump after a re-lock."""
        first = segment.cycle * 4
        lines = (first + count) // 2200 + 1
        words = [[], [], [], []]
        for offset in range(lines):
            if offset == 1 and 0 < first < 1926:
                start = [(0, 0)] * 4 if segment.after_reset else self._crc_before(segment)
                for link in range(4):
                    if start[link] is not None and exact(words[link][first:1926]):
                        part = words[link][first:1926]
                        y_crc = crc_words(crc18_words([w >> 10 for w in part], start[link][0]))
                        c_crc = crc_words(crc18_words([w & 0x3FF for w in part], start[link][1]))
                        words[link][1926] = (y_crc[0] << 10) | c_crc[0]
                        words[link][1927] = (y_crc[1] << 10) | c_crc[1]
                    else:
                        words[link][1926] = None
                        words[link][1927] = None
            line = segment.line + offset
            if line > 2 * FRAME_LINES:
                raise ModelError("run passes the end of the frame after the wrap")
            for link, line_words in enumerate(self._line_words(segment, line)):
                words[link] += line_words
        return [link[first:first + count] for link in words]

    def _line_words(self, segment, line):
        """2200 words of each link for one raster line as the segment plays it. Lines past the frame's end are
        those of a frame entered by wrapping, which plays black."""
        if line > FRAME_LINES:
            return [framed_line(line - FRAME_LINES, None)] * 4
        if FIRST_ACTIVE_LINE <= line <= LAST_ACTIVE_LINE:
            pair = line - FIRST_ACTIVE_LINE
            even = [self._played_row(segment, 2 * pair, row) for row in range(packets.ROWS_PER_LINE)]
            odd = [self._played_row(segment, 2 * pair + 1, row) for row in range(packets.ROWS_PER_LINE)]
            active = split_2si(even, odd)
            return [framed_link_line(line, active[link]) for link in range(4)]
        return [framed_line(line, None)] * 4

    def _crc_before(self, segment):
        """(Y, C) CRC of each link as the raster before a jump leaves it, or None where unknown. The CRC runs
        on from the words that raster sent in its last line since active word 0, up to and including LN1."""
        previous = self.segments[segment.index - 1]
        if previous.end_cycle != segment.sync_cycle:
            return [None] * 4
        last = previous.start_index + (segment.load - previous.load) // VID4_PS - 1
        line_start = last - last % LINE_CYCLES
        if previous.start_index > line_start and not previous.after_reset:
            return [None] * 4
        first = max(0, previous.start_index - line_start) * 4
        end = min(4 * (last - line_start + 1), 1926)
        result = []
        for words in self._line_words(previous, line_start // LINE_CYCLES + 1):
            part = words[first:end]
            if not exact(part):
                result.append(None)
            else:
                result.append((crc18_words([w >> 10 for w in part]), crc18_words([w & 0x3FF for w in part])))
        return result


def framed_link_line(line, active):
    """A link line whose active words may be None or OrBlack. Its CRC words are then None."""
    if all(type(word) is tuple for word in active):
        return framed_line(line, active)
    known = [word if type(word) is tuple else BLACK_PIXEL for word in active]
    words = framed_line(line, known)
    for index, word in enumerate(active):
        if word is None:
            words[index] = None
        elif isinstance(word, OrBlack):
            words[index] = OrBlack((word.value[0] << 10) | word.value[1])
    words[1926] = None
    words[1927] = None
    return words


# PARSER

def parse_headers(data):
    """Ethernet, IPv4 and UDP checks. Returns the fields, or None for a malformed packet."""
    offset = 12
    if len(data) < offset + 2:
        return None
    ethertype = int.from_bytes(data[offset:offset + 2], "big")
    if ethertype == 0x8100:
        offset += 4
        ethertype = int.from_bytes(data[offset:offset + 2], "big")
    if ethertype != 0x0800:
        return None
    ip = offset + 2
    if len(data) < ip + 28:
        return None
    header = data[ip:ip + 20]
    if header[0] != 0x45 or packets.ipv4_checksum(header) != 0:
        return None
    total_length = int.from_bytes(header[2:4], "big")
    if int.from_bytes(header[6:8], "big") & 0x3FFF or header[9] != 17:
        return None
    if total_length > len(data) - ip:
        return None
    udp = ip + 20
    udp_length = int.from_bytes(data[udp + 4:udp + 6], "big")
    if udp_length != total_length - 20 or udp_length < 8:
        return None
    return dict(source=int.from_bytes(header[12:16], "big"), destination=int.from_bytes(header[16:20], "big"),
                udp_destination_port=int.from_bytes(data[udp + 2:udp + 4], "big"), udp_length=udp_length,
                payload_start=udp + 8)


def parse_stream(data, parsed):
    """RTP, payload header and SRD checks of a stream packet. Returns None for a malformed packet."""
    rtp = parsed["payload_start"]
    end = rtp + parsed["udp_length"] - 8
    if end < rtp + 20:
        return None
    first = data[rtp]
    if first != 0x80:
        return None
    srds = []
    position = rtp + 14
    while True:
        if position + 6 > end or len(srds) == 3:
            return None
        length = int.from_bytes(data[position:position + 2], "big")
        line = int.from_bytes(data[position + 2:position + 4], "big") & 0x7FFF
        offset_word = int.from_bytes(data[position + 4:position + 6], "big")
        offset = offset_word & 0x7FFF
        position += 6
        if line >= UHD_LINES or offset % 2 or offset >= packets.LINE_PIXELS or length % 5:
            return None
        if offset + 2 * length // 5 > packets.LINE_PIXELS:
            return None
        srds.append((line, offset, length))
        if not offset_word >> 15:
            break
    if sum(srd[2] for srd in srds) > end - position:
        return None
    return dict(payload_type=data[rtp + 1] & 0x7F, timestamp=int.from_bytes(data[rtp + 4:rtp + 8], "big"),
                sequence=(int.from_bytes(data[rtp + 12:rtp + 14], "big") << 16)
                | int.from_bytes(data[rtp + 2:rtp + 4], "big"),
                ssrc=int.from_bytes(data[rtp + 8:rtp + 12], "big"), srds=srds, payload_start=position, raw=data)
