import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import packets  # noqa: E402
import sdigw_model as sm  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/generate_cases.py"

# STREAMS AND ADDRESSES

CONTROLLER = "10.0.0.9"
BLOCK = "10.0.0.1"
ACTIVE = dict(source="10.1.0.1", destination="239.10.0.1", port=20000, payload_type=96, ssrc=0x1D2E3F40)
STANDBY = dict(source="10.1.0.2", destination="239.10.0.2", port=20002, payload_type=97, ssrc=0x55AA1234)
OTHER = dict(source="10.1.0.3", destination="239.10.0.3", port=20004, payload_type=96, ssrc=0x01010101)

FIRST_MEDIA_TIME = 0x3A5F0000
FRAME_TICKS = 3000
ACTIVE_SEQUENCE_START = 0x0000A000

NET_RELEASE = 20
VID_RELEASE = 40
GUARD_CYCLES = 40


def net_cycle_at(time):
    """First clk_net edge at or after time (ps)."""
    return max(0, math.ceil((time - sm.NET_PS // 2) / sm.NET_PS))


def vid_cycle_at(time):
    return max(0, math.ceil((time - sm.VID_PS // 2) / sm.VID_PS))


# PIXEL PATTERNS

def pattern_pixel(seed, line, x):
    value = (seed * 0x9E3779B1 + line * 0x85EBCA77 + x * 0xC2B2AE3D) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x2C1B3C6D) & 0xFFFFFFFF
    value ^= value >> 12
    y = 0x050 + (value & 0x3FF) % 0x340
    c = 0x050 + ((value >> 10) & 0x3FF) % 0x340
    return y, c


def line_bytes(seed, line, first_pixel, pixels):
    return packets.pixel_bytes([pattern_pixel(seed, line, x) for x in range(first_pixel, first_pixel + pixels)])


# RUN DESCRIPTION

class Run:
    def __init__(self, name, about):
        self.name = name
        self.about = about
        self.net = []          # (cycle, order, kind, details)
        self.video = []
        self.net_end = 0
        self.video_end = 0
        self.measure_lines = None
        self.edge_tests = []
        self.window_rows = []
        self.known_lines = None
        self.framing_lines = None
        self.workload = False
        self.sequence = ACTIVE_SEQUENCE_START
        self.numbers = None
        self.media_time = FIRST_MEDIA_TIME
        self.notes = []
        self.expected = []
        self.missing_sync = None
        self.count_ranges = ()   # counters whose reads may be checked against a range of outcomes

    def expect(self, address, value, rule, tag=None):
        """Fixes the value of a register read, the last one of address or the one in the reply with tag, where
        the rule that gives it is newer than the reference model."""
        self.expected.append((address, value, rule, tag))

    # STIMULUS

    def packet(self, cycle, frame, flags=0, late_by=0, error=False, gaps=None, cut=False):
        """flags: 1 starts as soon as rx_ready allows after a reset, 2 starts only against rx_ready, 4 starts
        at cycle whatever rx_ready is. A cut packet has no rx_eop beat, so the next packet's rx_sop beat closes
        it."""
        beats = packets.to_beats(frame, error=error, gaps=gaps)
        if cut:
            data, sop, _eop, _empty, _error, gap = beats[-1]
            beats[-1] = (data, sop, False, 0, False, gap)
        self.net.append((cycle, len(self.net), "packet", dict(beats=beats, flags=flags, late_by=late_by)))
        return cycle + len(beats) + sum(beat[5] for beat in beats)

    def net_reset(self, cycle, length):
        self.net.append((cycle, len(self.net), "reset", dict(length=length)))

    def video_reset(self, cycle, length):
        self.video.append((cycle, len(self.video), "reset", dict(length=length)))

    def scan_test(self, cycle, length):
        """Capture from the falling clk_vid edge before edge cycle, with a video reset, a video reset while the
        video side sees the settings request and a net reset. The bench returns to the functional mode at the
        falling edge before edge cycle + length + 2, so the divider starts on that edge as after a video reset
        released at cycle + length."""
        self.video.append((cycle, len(self.video), "scan", dict(length=length)))

    def divider_start(self, cycle):
        """First clk_vid4 edge after the last video reset released by clk_vid edge cycle."""
        releases = [c + d["length"] for c, _o, kind, d in self.video
                    if kind in ("reset", "scan") and c + d["length"] <= cycle]
        return max(releases) + 2

    def next_sequence(self):
        """The next sequence number of the active stream, from self.numbers when a case sets the order."""
        if self.numbers is not None:
            return next(self.numbers)
        self.sequence += 1
        return self.sequence - 1

    def sync(self, cycle, media_time):
        self.video.append((cycle, len(self.video), "sync", dict(media_time=media_time)))

    def config(self, cycle, commands, tag, flags=0, late_by=0, error=False, pad=0, vlan=None):
        payload = packets.config_payload(tag, commands)
        frame = packets.ethernet_ipv4_udp(payload, CONTROLLER, BLOCK, 40000, 0x2110, vlan=vlan)
        frame += bytes(pad)
        # a configuration packet right after another may wait for rx_ready
        for other_cycle, _order, kind, details in self.net:
            if kind == "packet" and other_cycle <= cycle < other_cycle + len(details["beats"]) + 60:
                late_by = max(late_by, 60)
        return self.packet(cycle, frame, flags=flags, late_by=late_by, error=error)



def write(address, value):
    return (0x01, 0, address, value)


def read(address, count=1):
    return (0x02, count, address, 0)


def filter_commands(n, stream):
    control = 1 | (1 << 15) | (stream["payload_type"] << 8)
    base = 0x0100 + 0x20 * n
    return [write(base, control), write(base + 4, packets.ip_value(stream["destination"])),
            write(base + 8, packets.ip_value(stream["source"])), write(base + 12, stream["port"])]


def genlock_value(line, cycle):
    return (line << 16) | cycle


def counter_reads(run, cycle, tag, skip=()):
    """Packets that read every counter but those in skip, then STATUS and REORDER_DEPTH, one read each."""
    runs = []
    for address in sorted(sm.COUNTERS):
        if address in skip:
            continue
        if runs and runs[-1][0] + 4 * runs[-1][1] == address and runs[-1][1] < 16:
            runs[-1][1] += 1
        else:
            runs.append([address, 1])
    runs.append([0x0014, 2])
    for index, (address, count) in enumerate(runs):
        cycle = run.config(cycle, [read(address, count)], tag + index) + 100
    return cycle


def standard_start(run, genlock, filters=((0, ACTIVE),), control=0):
    """Resets, configuration and a STATUS check. Returns the first free clk_net cycle."""
    run.net_reset(0, NET_RELEASE)
    run.video_reset(0, VID_RELEASE)
    commands = []
    for n, stream in filters:
        commands += filter_commands(n, stream)
    commands += [write(0x0020, genlock), write(0x0010, control), read(0x0020)]
    cycle = run.config(120, commands, 0x0001)
    cycle = run.config(cycle + 260, [read(0x0000, 6)], 0x0002)
    cycle = run.config(cycle + 100, [read(0x0100 + 0x20 * filters[-1][0], 4)], 0x0003)
    return cycle + GUARD_CYCLES


# SCHEDULES

class Timeline:
    """Nominal step times of one raster segment, as the generator plans packets against it."""

    def __init__(self, run, sync_cycle, line, cycle):
        self.sync_cycle = sync_cycle
        self.start_index = (line - 1) * sm.LINE_CYCLES + cycle
        self.load = sm.vid_time(sm.load_edge(run.divider_start(sync_cycle), sync_cycle))

    def step_time(self, step):
        return self.load + (2 * step - self.start_index) * sm.VID4_PS

    def net_cycle(self, step):
        return net_cycle_at(self.step_time(step))

    def step_at(self, net_cycle):
        return ((sm.net_time(net_cycle) - self.load) / sm.VID4_PS + self.start_index) / 2


ARRIVAL_OFFSET = -1262


def arrival_step(line, row, offset=ARRIVAL_OFFSET):
    return offset + 137.5 * (90 + line) + 0.5 * row


def stream_frame(stream, sequence, timestamp, srds, data, ssrc=None, vlan=None, pad=0, **overrides):
    payload = packets.rtp_payload(sequence, timestamp, stream["ssrc"] if ssrc is None else ssrc, srds, data,
                                  payload_type=overrides.pop("payload_type", stream["payload_type"]),
                                  version=overrides.pop("version", 2))
    frame = packets.ethernet_ipv4_udp(payload, stream["source"], stream["destination"], 30000, stream["port"],
                                      vlan=vlan, **overrides)
    return frame + bytes(pad)


def line_chunks(packet_bytes=1200):
    """Pixel ranges (offset, pixels) of the packets of one UHD line."""
    pixels_per_packet = packet_bytes * 2 // 5
    chunks = []
    offset = 0
    while offset < packets.LINE_PIXELS:
        count = min(pixels_per_packet, packets.LINE_PIXELS - offset)
        chunks.append((offset, count))
        offset += count
    return chunks


# The specification's arrival window takes a packet to start at the pins at arrival_step of its first pixel, and
# judges each of its rows on p as it stood PINS_TO_SAMPLE cycles after the beat with the row's last byte. send_line
# starts its packets 4 cycles earlier.
NET_STEP = sm.NET_PS / (2 * sm.VID4_PS)
PAYLOAD_START = 62


def row_pieces(packet_bytes):
    """(first pixel of the packet, row, beat of the packet that holds the row's last byte) over one UHD line."""
    pieces = []
    for offset, count in line_chunks(packet_bytes):
        pixel = offset
        consumed = 0
        while pixel < offset + count:
            row = pixel // packets.ROW_PIXELS
            end = min((row + 1) * packets.ROW_PIXELS, offset + count)
            consumed += (end - pixel) * 5 // 2
            pieces.append((offset, row, (PAYLOAD_START + consumed - 1) // packets.BEAT_BYTES))
            pixel = end
    return pieces


def offset_bounds(line, row, first_pixel, beat):
    """The row is written when the arrival offset a lies in [low, high)."""
    sample = arrival_step(line, first_pixel / packets.ROW_PIXELS, 0) + (beat + sm.PINS_TO_SAMPLE) * NET_STEP
    return sm.lower_edge(line, row) - sample, sm.upper_edge(line, row) + 1 - sample


def arrival_window(packet_bytes):
    """Early and late edge of the arrival offset for lines sent in packets of packet_bytes."""
    bounds = [offset_bounds(line, row, first, beat) for line in (0, 1)
              for first, row, beat in row_pieces(packet_bytes)]
    return max(low for low, _high in bounds), min(high for _low, high in bounds)


def send_line(run, timeline, line, seed, timestamp, stream=ACTIVE, packet_bytes=1200):
    """Packets of one UHD line on the gapped schedule. Returns the last clk_net cycle used."""
    end = 0
    for offset, count in line_chunks(packet_bytes):
        start = timeline.net_cycle(arrival_step(line, offset // packets.ROW_PIXELS)) - 4
        data = line_bytes(seed, line, offset, count)
        frame = stream_frame(stream, run.next_sequence(), timestamp, [(line, offset, len(data))], data)
        end = max(end, run.packet(start, frame))
    return end


# EVALUATION

SCAN_NET_RESET_PS = 281000   # falling clk_vid edge that starts a scan test to its net reset pulse


def scan_net_reset(cycle):
    """clk_net cycles of the net reset inside a scan test, widened to whole cycles."""
    start = sm.vid_time(cycle) - sm.VID_PS // 2 + SCAN_NET_RESET_PS
    return net_cycle_at(start) - 1, net_cycle_at(start + 20000) + 1


def feed(model, run):
    """Feeds the run's events to the model in time order. Video events are fed 200 clk_net cycles early,
    so that rows decided soon after a sync see its frame-start message."""
    events = []
    for cycle, order, kind, details in run.net:
        events.append((sm.net_time(cycle), 1, order, "net", kind, cycle, details))
    for cycle, order, kind, details in run.video:
        events.append((sm.vid_time(cycle) - 200 * sm.NET_PS, 0, order, "video", kind, cycle, details))
    events.sort(key=lambda item: item[:3])
    syncs = []
    resets = sorted((c, c + d["length"]) for c, _o, k, d in run.net if k == "reset")
    for assert_cycle, release_cycle in resets:
        model.expect_net_reset(assert_cycle, release_cycle)
    for cycle, _order, kind, _details in run.video:
        if kind == "scan":
            model.expect_net_reset(*scan_net_reset(cycle))
    for _time, _rank, _order, side, kind, cycle, details in events:
        if side == "net" and kind == "reset":
            model.net_reset(cycle, cycle + details["length"])
        elif side == "net":
            flags = details["flags"]
            start = cycle
            late_by = details["late_by"]
            if flags & 1:
                release = max(r for _c, r in resets if r <= cycle)
                # the MAC may start only once rx_ready has risen, which the domain does when running
                start = max(cycle, release + sm.NET_RELEASE_PS[1] // sm.NET_PS)
                late_by = max(late_by, 12)
            model.packet(start, details["beats"], late_by=late_by, violate=bool(flags & 2))
        elif kind == "reset":
            model.video_reset(cycle, cycle + details["length"])
        elif kind == "scan":
            model.video_reset(cycle, cycle + details["length"])
            model.net_reset(*scan_net_reset(cycle))
        else:
            syncs.append((cycle, model.sync(cycle, details["media_time"])))
    return syncs


def build_model(run, options):
    model = sm.Model(options=options)
    syncs = feed(model, run)
    model.finish(run.net_end)
    return model, syncs


def check_spacing(run):
    """Timed packets must not start while a configuration reply may still hold rx_ready low, nor while the
    packet before may still be on the wire. rx_ready falls 9 cycles after the rx_sop beat of a configuration
    packet at the earliest, and a packet may start until the cycle after."""
    config_ends = []
    busy_until = 0
    for cycle, _order, kind, details in sorted(run.net, key=lambda item: item[:2]):
        if kind != "packet":
            continue
        beats = details["beats"]
        timed = details["flags"] == 0 and details["late_by"] == 0
        if timed and cycle < busy_until:
            raise sm.ModelError("%s: timed packet at cycle %d meets the packet before" % (run.name, cycle))
        busy_until = max(busy_until, cycle + details["late_by"] + len(beats) + sum(beat[5] for beat in beats))
        data = packets.beats_bytes(beats)
        parsed = sm.parse_headers(data)
        is_config = parsed is not None and parsed["udp_destination_port"] in (0x2110, 0x3000)
        if timed and not is_config:
            for start, end in config_ends:
                if start + 9 <= cycle < end + 60:
                    raise sm.ModelError("%s: timed packet at cycle %d follows a configuration packet" %
                                        (run.name, cycle))
        if is_config:
            config_ends.append((cycle, cycle + len(beats)))


# CATCH-UP MARGIN
# After a frame-start message the reader plays black instead of the slots that it reaches while the clearing
# pointer catches up. Rows read within a margin of either end of the catch-up may be black or what the model
# plays, which leaves room for the latency from the caught-up flag to the play-out.

CATCH_UP_MARGIN = 100 * sm.NET_PS


def catch_up_fate(model, segment, line, row):
    """'black' for a row read while the pointer surely catches up, 'open' near either end of the catch-up, else
    None."""
    read_lo, read_hi = segment.read_times(line, row)
    first_read = segment.read_times(0, 0)[0]
    for one in model.passes:
        if one.segment is not segment or one.catch_up_end() <= first_read:
            continue
        end_lo = one.catch_up_end(earliest=True)
        end_hi = one.catch_up_end()
        # A pass that ends before its pointer can have caught up, at a net reset for instance, leaves the flag
        # low, so the frame plays black to its end. One that may end before then leaves the rest open.
        if one.end_hi + CATCH_UP_MARGIN <= end_lo:
            end_lo = end_hi = sm.NEVER
        elif one.end_lo < end_hi + CATCH_UP_MARGIN:
            end_hi = sm.NEVER
        if read_lo >= one.hi + CATCH_UP_MARGIN and read_hi <= end_lo - CATCH_UP_MARGIN:
            return "black"
        if read_hi > one.lo and read_lo < end_hi + CATCH_UP_MARGIN:
            return "open"
    return None


def play_black_while_catching_up(model):
    """Makes the model play the rows of catch_up_fate. Returns the rows set black or open, and those of the black
    rows that the model itself plays otherwise, as (segment, line, row)."""
    played_row = model._played_row
    rows = {"black": set(), "open": set(), "differ": set()}

    def played(segment, line, row):
        fate = catch_up_fate(model, segment, line, row)
        if fate is None:
            return played_row(segment, line, row)
        rows[fate].add((segment.index, line, row))
        if fate == "black":
            if played_row(segment, line, row) != [packets.BLACK_ROW]:
                rows["differ"].add((segment.index, line, row))
            return [packets.BLACK_ROW]
        choices = played_row(segment, line, row, shown=True)
        if choices is not None and packets.BLACK_ROW not in choices:
            choices.append(packets.BLACK_ROW)
        return choices

    model._played_row = played
    return rows


def evaluate(run):
    check_spacing(run)
    results = []
    catch_up_rows = []
    for options in sm.VARIANTS:
        model, syncs = build_model(run, options)
        catch_up_rows.append(play_black_while_catching_up(model))
        check_edges(run, model)
        results.append((model, syncs, model.resolved_replies()))
    base_model, base_syncs, _ = results[0]
    shape = lambda syncs: [(c, s.index if s else None) for c, s in syncs]
    for _model, syncs, _replies in results[1:]:
        if shape(syncs) != shape(base_syncs):
            raise sm.ModelError("segments differ between variants")
    replies = []
    for index in range(len(results[0][2])):
        words = []
        for word in range(len(results[0][2][index])):
            allowed = set()
            for _m, _s, variant_replies in results:
                allowed |= variant_replies[index][word]
            if len(allowed) > 4:
                item = base_model.replies[index][word]
                if (item[0] != "read" or item[1] not in run.count_ranges
                        or max(allowed) - min(allowed) + 1 != len(allowed)):
                    raise sm.ModelError("%s: reply %d word %d has %d possible values" %
                                        (run.name, index, word, len(allowed)))
                words.append(CountRange(min(allowed), max(allowed)))
                continue
            words.append(sorted(allowed))
        replies.append(words)
    segments = []
    video_resets = sorted(c for c, _o, k, _d in run.video if k in ("reset", "scan"))
    for segment in base_model.segments:
        end = min([s.sync_cycle for s in base_model.segments if s.sync_cycle > segment.sync_cycle]
                  + [c for c in video_resets if c > segment.sync_cycle] + [run.video_end])
        count = end - segment.sync_cycle + 64
        streams = [model.link_words(model.segments[segment.index], count) for model, _s, _r in results]
        words = streams[0]
        for other in streams[1:]:
            for link in range(4):
                for index, value in enumerate(other[link]):
                    if words[link][index] != value:
                        words[link][index] = merge_words(words[link][index], value)
        after_reset = not any(s.end_cycle == segment.sync_cycle for s in base_model.segments
                              if s.sync_cycle < segment.sync_cycle)
        segments.append(dict(segment=segment, words=words, after_reset=after_reset))
    rows = catch_up_rows[0]
    if rows["black"] or rows["open"]:
        run.notes.append("%d rows read while the clearing pointer catches up are expected black, %d of them "
                         "played otherwise by the reference model, and %d rows near the catch-up are left open"
                         % (len(rows["black"]), len(rows["differ"]), len(rows["open"])))
    for address, value, rule, tag in run.expected:
        index, word = reply_word(base_model, address, tag)
        if replies[index][word] != [value]:
            run.notes.append("read of 0x%04x expects %d (%s), the reference model gives %s"
                             % (address, value, rule, ", ".join(str(v) for v in replies[index][word])))
        replies[index][word] = [value]
    if run.missing_sync:
        check_missing_sync(run, base_model, replies)
    return base_model, replies, segments


class CountRange(tuple):
    """Lowest and highest outcome of a counter read, for a count that the model knows only within a range."""

    def __new__(cls, low, high):
        return super().__new__(cls, (low, high))


BLACK_WORD = (packets.BLACK_Y << 10) | packets.BLACK_C


def merge_words(first, second):
    """A word that allows what either of two words allows, as an exact word, OrBlack or None."""
    if first is None or second is None:
        return None
    values = set()
    for word in (first, second):
        if isinstance(word, sm.OrBlack):
            values |= {word.value, BLACK_WORD}
        else:
            values.add(word)
    shown = values - {BLACK_WORD}
    if len(values) == 1:
        return values.pop()
    if len(shown) == 1:
        return sm.OrBlack(shown.pop())
    return None


def reply_word(model, address, tag=None):
    """Reply and word index of the last read of address, or of its read in the reply with tag."""
    found = None
    for index, reply in enumerate(model.replies):
        if tag is not None and reply[-1][1] & 0xFFFF != tag:
            continue
        for word, item in enumerate(reply):
            if item[0] == "read" and item[1] == address:
                found = (index, word)
    if found is None:
        raise sm.ModelError("no read of 0x%04x to expect a value of" % address)
    return found


# OUTPUT

def first_trs(words):
    for index in range(len(words) - 2):
        if words[index] == 0xFFFFF and words[index + 1] == 0 and words[index + 2] == 0:
            return index
    raise sm.ModelError("segment has no timing reference")


def check_known(segment, words, lines):
    """Every active word of the given raster lines must be known: each row read there was cleared or written
    in this pass."""
    for index in range(len(words[0])):
        position = segment.cycle * 4 + index
        line = segment.line + position // 2200
        if lines[0] <= line <= lines[1] and position % 2200 < 1920:
            if any(words[link][index] is None for link in range(4)):
                raise sm.ModelError("segment %d line %d word %d is not known" % (segment.index, line,
                                                                                  position % 2200))


def check_framing(segment, words, lines):
    """The EAV, line number, CRC and SAV words after the active words of each given raster line must be known on
    every link. A line below the load line is the one after the wrap."""
    for line in lines:
        start = (line - segment.line) % sm.FRAME_LINES * 2200 - segment.cycle * 4
        for index in list(range(start + 1920, start + 1928)) + list(range(start + 2196, start + 2200)):
            if not 0 <= index < len(words[0]) or any(words[link][index] is None for link in range(4)):
                raise sm.ModelError("segment %d line %d word %d is not checked" % (segment.index, line,
                                                                                   index - start))


def write_case(run):
    model, replies, segments = evaluate(run)
    folder = os.path.join(CASES, run.name)
    os.makedirs(folder, exist_ok=True)
    header = "# generated by %s %s; %s\n" % (COMMAND, run.name, run.about)

    with open(os.path.join(folder, "net.txt"), "w") as out:
        out.write(header)
        for cycle, _order, kind, details in sorted(run.net, key=lambda item: item[:2]):
            if kind == "reset":
                out.write("R %d %d\n" % (cycle, details["length"]))
                continue
            beats = details["beats"]
            out.write("P %d %d %d %d\n" % (cycle, details["flags"], details["late_by"], len(beats)))
            for data, sop, eop, empty, error, gap in beats:
                out.write("B %032x %d %d %d %d %d\n" % (data, sop, eop, empty, error, gap))
        out.write("E %d\n" % run.net_end)

    with open(os.path.join(folder, "video.txt"), "w") as out:
        out.write(header)
        for cycle, _order, kind, details in sorted(run.video, key=lambda item: item[:2]):
            if kind == "reset":
                out.write("R %d %d\n" % (cycle, details["length"]))
            elif kind == "scan":
                out.write("T %d %d\n" % (cycle, details["length"]))
            else:
                out.write("S %d %08x\n" % (cycle, details["media_time"]))
        out.write("E %d\n" % run.video_end)

    with open(os.path.join(folder, "reply.txt"), "w") as out:
        out.write(header)
        for words in replies:
            out.write("Y %d\n" % len(words))
            for allowed in words:
                if isinstance(allowed, CountRange):
                    out.write("R %08x %08x\n" % allowed)
                    continue
                allowed = (allowed * 4)[:4]
                out.write("W %08x %08x %08x %08x\n" % tuple(allowed))

    unknown = 0
    either = 0
    with open(os.path.join(folder, "sdi.txt"), "w") as out:
        out.write(header)
        for item in segments:
            segment = item["segment"]
            words = item["words"]
            entries = []
            for index in range(len(words[0])):
                values = tuple(words[link][index] for link in range(4))
                # bits 3:0 mark the links checked, and bits 7:4 those on which black is allowed too
                mask = sum(1 << link for link in range(4) if values[link] is not None)
                mask |= sum(0x10 << link for link in range(4) if isinstance(values[link], sm.OrBlack))
                if mask & 15 != 15:
                    unknown += 1
                if mask >> 4:
                    either += 1
                values = tuple(v.value if isinstance(v, sm.OrBlack) else v for v in values)
                key = (mask,) + tuple(v if v is not None else 0 for v in values)
                if entries and tuple(entries[-1][1:]) == key:
                    entries[-1][0] += 1
                else:
                    entries.append([1] + list(key))
            if run.known_lines and run.known_lines[0] == segment.index:
                check_known(segment, words, run.known_lines[1:])
            if run.framing_lines and run.framing_lines[0] == segment.index:
                check_framing(segment, words, run.framing_lines[1:])
            # only a segment that starts after a reset needs a timing reference to measure the latency from
            trs = first_trs(words[0]) if item["after_reset"] else 0
            measure = run.measure_lines if run.workload and segment.index == 0 else (0, 0)
            out.write("G %d %d %d %d %d %d %d %d %d\n" % (segment.index, segment.sync_cycle, segment.line,
                                                          segment.cycle, trs, int(item["after_reset"]),
                                                          len(words[0]), measure[0], measure[1]))
            out.write("C %d\n" % len(entries))
            for count, mask, *values in entries:
                out.write("%x %x %05x %05x %05x %05x\n" % (count, mask, *values))
        out.write("E 0\n")

    summary = ("%s: %d packets, %d replies, %d segments, %d unknown word slots, %d that may be black, %d ambiguous "
               "rows" % (run.name, sum(1 for item in run.net if item[2] == "packet"), len(replies), len(segments),
                         unknown, either, len(model.ambiguous)))
    print(summary)
    for line in model.ambiguous[:10]:
        print("  ambiguous: " + line)
    for words in replies:
        for allowed in words:
            if isinstance(allowed, CountRange):
                print("  reply word allows %d to %d" % allowed)
            elif len(allowed) > 1:
                print("  reply word allows %s" % ", ".join("%08x" % v for v in allowed))
    for note in run.notes:
        print("  " + note)
    return model


# RUNS

def finish(run, cycle, tag=0x0F00, skip=()):
    """Final counter reads and the end of both stimuli."""
    end = counter_reads(run, cycle, tag, skip)
    run.net_end = end + 300
    run.video_end = vid_cycle_at(sm.net_time(run.net_end))


def first_sync(run, cycle, line, raster_cycle):
    sync_cycle = vid_cycle_at(sm.net_time(cycle + 200))
    run.sync(sync_cycle, run.media_time)
    return Timeline(run, sync_cycle, line, raster_cycle)


def run_workload():
    run = Run("workload", "gapped ST 2110-21 stream over eight sub-image lines, throughput and latency")
    run.workload = True
    cycle = standard_start(run, genlock_value(41, 100))
    timeline = first_sync(run, cycle, 41, 100)
    lines = 16
    last = 0
    for line in range(lines):
        last = send_line(run, timeline, line, 1, run.media_time, packet_bytes=1200 if line % 2 == 0 else 1250)
    run.measure_lines = (42, 42 + lines // 2 - 1)
    run.framing_lines = (0, 41, 42, 43, 44)
    finish(run, max(last + 100, timeline.net_cycle(sm.read_step(lines - 1, 239) + 8)))
    return run


def single_row_frame(line, row, seed, sequence, timestamp):
    data = line_bytes(seed, line, row * packets.ROW_PIXELS, packets.ROW_PIXELS)
    return stream_frame(ACTIVE, sequence, timestamp, [(line, row * packets.ROW_PIXELS, len(data))], data)


# A single-row packet is 102 bytes in 7 beats, and the beat that holds byte 101 is captured 6 cycles after the
# rx_sop beat. p is taken just before the clk_net edge 10 cycles after that.
SINGLE_ROW_SAMPLE = 6 + sm.PINS_TO_SAMPLE


def sample_cycle(timeline, step):
    """rx_sop cycle of a single-row packet whose row is judged on p = step. The sampling edge is put on the
    clk_vid4 edge midway between the two that step P to step and to step + 1, as far from both as it can be."""
    index = 2 * step - timeline.start_index
    if index < 0:
        raise sm.ModelError("step %d is before the load" % step)
    middle = timeline.load + (index + 1) * sm.VID4_PS
    sample = round((middle - sm.NET_PS // 2) / sm.NET_PS)
    margin = min(sm.net_time(sample) - (middle - sm.VID4_PS), middle + sm.VID4_PS - sm.net_time(sample))
    if margin < 3 * sm.NET_PS:
        raise sm.ModelError("sample for step %d only %d ps from a step" % (step, margin))
    return sample - SINGLE_ROW_SAMPLE


def latency_cycle(timeline, step, counted):
    """rx_sop cycle of a single-row packet whose sampling edge falls 3 to 9.8 ns after the clk_vid4 edge that
    steps P to step (counted) or as long before it (not counted), or None when the phases do not allow it."""
    edge = timeline.load + (2 * step - timeline.start_index) * sm.VID4_PS
    sample = (edge - sm.NET_PS // 2) // sm.NET_PS + (1 if counted else 0)
    gap = abs(sm.net_time(sample) - edge)
    if not 3000 <= gap <= 9800:
        return None
    return sample - SINGLE_ROW_SAMPLE


def edge_step(line, row, kind, inside):
    if kind == "lower":
        return sm.lower_edge(line, row) - (0 if inside else 1)
    return sm.upper_edge(line, row) + (0 if inside else 1)


def edge_tests(run, timeline, specs):
    """One test a row for each (line, row inside, row outside, edge) of specs, judged on the first p inside the
    edge and on the first p outside it."""
    tests = []
    for line, inside_row, outside_row, kind in specs:
        for row, inside in ((inside_row, True), (outside_row, False)):
            step = edge_step(line, row, kind, inside)
            fate = "accept" if inside else ("early" if kind == "lower" else "late")
            tests.append(dict(start=sample_cycle(timeline, step), line=line, row=row, step=step, fate=fate))
            run.notes.append("L%d j%d D=%d %s edge: p = %d, %s" % (line, row, sm.occupant_distance(line, row),
                                                                  kind, step, fate))
    return tests


def quiet_step(timeline, cycle):
    """First step at or after a clk_net cycle that lies 3 steps into a gap in which no window opens (offsets 245
    to 274 of a line pair and 0 to 4 of the next), with at least 26 steps of the gap ahead."""
    step = math.ceil(timeline.step_at(cycle))
    while step % sm.LINE_STEPS < 248 or step % sm.LINE_STEPS > 253:
        step += 1
    return step


def quiet_cycle(timeline, cycle):
    """clk_net cycle of quiet_step, at which counters read do not move under the read."""
    return timeline.net_cycle(quiet_step(timeline, cycle))


def send_edge_tests(run, tests, timestamp):
    """Single-row packets of the tests, in time order, none meeting another."""
    last = 0
    for item in sorted(tests, key=lambda item: item["start"]):
        if item["start"] < last + 4:
            raise sm.ModelError("test packets for L%d j%d overlap" % (item["line"], item["row"]))
        frame = single_row_frame(item["line"], item["row"], 20 + item["row"], run.next_sequence(), timestamp)
        last = run.packet(item["start"], frame)
        run.edge_tests.append(item)
    return last


# Each edge takes one row judged on the first p inside it and one on the first p outside it.
# (line, row inside, row outside, edge); lower edges of lines 0 to 2 and of lines 6 and 7 for each D, and an upper
# edge of each line, row 0 of line 0 included.
EDGE_TESTS = [
    (0, 10, 20, "lower"), (0, 40, 50, "lower"), (0, 100, 120, "upper"), (0, 0, 1, "upper"),
    (1, 5, 15, "lower"), (1, 70, 80, "lower"), (1, 140, 160, "upper"),
    (2, 8, 18, "lower"), (2, 72, 82, "lower"), (2, 180, 200, "upper"),
    (6, 12, 22, "lower"), (6, 100, 110, "lower"), (6, 150, 170, "upper"),
    (7, 6, 16, "lower"), (7, 120, 130, "lower"), (7, 190, 210, "upper"),
]
EDGE_TRAFFIC_LINES = (3, 4)

# Rows of line 1 whose lower edge pins the sampling edge to within a fraction of a cycle
LATENCY_ROWS = range(90, 140)


def run_window_edges():
    run = Run("window_edges", "rows judged on the first step inside and the first step outside each buffer "
              "window edge, and gapped lines of 1200-byte packets just inside and just outside each edge of the "
              "arrival window")
    genlock_line, genlock_cycle = 40, 0
    cycle = standard_start(run, genlock_value(genlock_line, genlock_cycle))
    timeline = first_sync(run, cycle, genlock_line, genlock_cycle)
    tests = edge_tests(run, timeline, EDGE_TESTS)

    # one row whose edge step comes just before the sampling edge and one whose step comes just after it
    for counted in (True, False):
        for row in LATENCY_ROWS:
            step = sm.lower_edge(1, row)
            start = latency_cycle(timeline, step, counted)
            if start is not None and all(abs(start - item["start"]) > 20 for item in tests):
                break
        else:
            raise sm.ModelError("no row for the latency test")
        fate = "accept" if counted else "early"
        tests.append(dict(start=start, line=1, row=row, step=step if counted else step - 1, fate=fate))
        run.notes.append("L1 j%d lower edge %d, P stepped to it just %s the sampling edge: %s" % (
            row, step, "before" if counted else "after", fate))

    # full lines between them, each packet moved clear of the test packets
    busy = sorted((item["start"], item["start"] + 7) for item in tests)
    planned = [(item["start"], ("row", item)) for item in tests]
    for line in EDGE_TRAFFIC_LINES:
        for offset, count in line_chunks():
            nominal = timeline.net_cycle(arrival_step(line, offset // 16)) - 4
            length = len(packets.to_beats(stream_frame(ACTIVE, 0, 0, [(line, offset, count * 5 // 2)],
                                                       bytes(count * 5 // 2))))
            free = lambda start: all(start >= last + 4 or start + length + 4 <= first for first, last in busy)
            candidates = [nominal] + [first - length - 4 for first, _last in busy]
            candidates += [last + 4 for _first, last in busy]
            start = min((c for c in candidates if free(c)), key=lambda c: abs(c - nominal))
            if abs(start - nominal) > 100:
                raise sm.ModelError("traffic packet of L%d moved by %d cycles" % (line, start - nominal))
            busy.append((start, start + length))
            busy.sort()
            planned.append((start, ("chunk", (line, offset, count))))
    last = 0
    for start, (what, detail) in sorted(planned, key=lambda item: item[0]):
        if what == "chunk":
            line, offset, count = detail
            data = line_bytes(2, line, offset, count)
            frame = stream_frame(ACTIVE, run.next_sequence(), run.media_time, [(line, offset, len(data))], data)
            last = max(last, run.packet(start, frame))
        else:
            last = max(last, send_edge_tests(run, [detail], run.media_time))

    last = send_window_groups(run, timeline, last)
    last_line = WINDOW_FIRST_LINE + len(WINDOW_PROBES) * WINDOW_GROUP_LINES - 1
    finish(run, quiet_cycle(timeline, max(last + 100, timeline.net_cycle(sm.read_step(last_line, 239) + 8))))
    return run


# Groups of line pairs on the gapped schedule, each just outside or just inside one edge of the arrival window.
# They follow in rising order of a, so that no group meets the one before, and each ends with a read and clear of
# COUNT_ROW_LATE and COUNT_ROW_EARLY.
WINDOW_PROBES = (("early", -0.5), ("early", 0.5), ("late", -0.5), ("late", 0.5))
WINDOW_FIRST_LINE = 10
WINDOW_GROUP_LINES = 6
WINDOW_PACKET_BYTES = 1200
WINDOW_MARGIN = 3000 / (2 * sm.VID4_PS)     # least distance of a row's sample from an edge, in steps
WINDOW_TAG = 0x0E00


def window_fate(timeline, line, row, pins_cycle):
    """Fate of a row whose last byte is captured at pins_cycle, by the arrival window alone."""
    sample = timeline.step_at(pins_cycle + sm.PINS_TO_SAMPLE)
    lower = sm.lower_edge(line, row)
    upper = sm.upper_edge(line, row) + 1
    if min(abs(sample - lower), abs(sample - upper)) < WINDOW_MARGIN:
        raise sm.ModelError("L%d j%d is sampled %.3f steps from an edge" % (
            line, row, min(abs(sample - lower), abs(sample - upper))))
    if sample < lower:
        return "early"
    return "late" if sample >= upper else "accept"


def send_window_groups(run, timeline, cycle):
    """Returns the last clk_net cycle used."""
    edges = dict(zip(("early", "late"), arrival_window(WINDOW_PACKET_BYTES)))
    pieces = row_pieces(WINDOW_PACKET_BYTES)
    first_start = timeline.net_cycle(arrival_step(WINDOW_FIRST_LINE, 0, edges["early"] + WINDOW_PROBES[0][1]))
    if first_start - 120 < cycle + 60:
        raise sm.ModelError("arrival window groups meet the edge tests")
    run.config(first_start - 120, [write(0x0230, 0), write(0x0234, 0)], WINDOW_TAG)

    for index, (edge, shift) in enumerate(WINDOW_PROBES):
        offset = edges[edge] + shift
        inside = (shift > 0) == (edge == "early")
        dropped = dict(early=0, late=0)
        first_line = WINDOW_FIRST_LINE + index * WINDOW_GROUP_LINES
        for line in range(first_line, first_line + WINDOW_GROUP_LINES):
            for first_pixel, count in line_chunks(WINDOW_PACKET_BYTES):
                start = timeline.net_cycle(arrival_step(line, first_pixel / packets.ROW_PIXELS, offset))
                data = line_bytes(3, line, first_pixel, count)
                frame = stream_frame(ACTIVE, run.next_sequence(), run.media_time, [(line, first_pixel, len(data))],
                                     data)
                cycle = run.packet(start, frame)
                for _first, row, beat in (piece for piece in pieces if piece[0] == first_pixel):
                    fate = window_fate(timeline, line, row, start + beat)
                    run.window_rows.append(dict(line=line, row=row, pins=sm.net_time(start + beat), fate=fate))
                    if fate != "accept":
                        dropped[fate] += 1

        if not inside and (dropped[edge] == 0 or dropped["early" if edge == "late" else "late"]):
            raise sm.ModelError("a = %.3f outside the %s edge drops %s" % (offset, edge, dropped))
        tag = WINDOW_TAG + 1 + index
        run.config(cycle + 60, [read(0x0230, 2), write(0x0230, 0), write(0x0234, 0)], tag)
        if inside:
            run.expect(0x0230, 0, "no row dropped inside the arrival window", tag)
            run.expect(0x0234, 0, "no row dropped inside the arrival window", tag)
        run.notes.append("L%d to L%d at a = %.3f, %.2f steps %s the %s edge %.3f: %d early, %d late" % (
            first_line, first_line + WINDOW_GROUP_LINES - 1, offset, abs(shift), "inside" if inside else "outside",
            edge, edges[edge], dropped["early"], dropped["late"]))
    return cycle + 60


def check_edges(run, model):
    """Every edge row must be judged exactly as planned, on p alone."""
    for item in run.edge_tests:
        pins = sm.net_time(item["start"] + SINGLE_ROW_SAMPLE - sm.PINS_TO_SAMPLE)
        found = [d for d in model.decisions if (d["line"], d["row"], d["pins"]) == (item["line"], item["row"], pins)]
        if len(found) != 1 or found[0]["outcomes"] != {item["fate"]}:
            raise sm.ModelError("edge row L%d j%d: expected %s, model gives %s" % (
                item["line"], item["row"], item["fate"], [d["outcomes"] for d in found]))
        if found[0]["samples"] != (item["step"], item["step"]):
            raise sm.ModelError("edge row L%d j%d judged on p %s, not %d" % (
                item["line"], item["row"], found[0]["samples"], item["step"]))
    decisions = {}
    for item in model.decisions:
        decisions.setdefault((item["line"], item["row"], item["pins"]), []).append(item)
    for item in run.window_rows:
        found = decisions.get((item["line"], item["row"], item["pins"]), [])
        if len(found) != 1 or found[0]["outcomes"] != {item["fate"]}:
            raise sm.ModelError("arrival window row L%d j%d: the window gives %s, the model %s" % (
                item["line"], item["row"], item["fate"], [d["outcomes"] for d in found]))


def run_reply_burst():
    run = Run("reply_burst", "back-to-back shortest configuration packets asking for the largest reply, "
              "the configuration command rules, VLAN-tagged commands, and a configuration descriptor that waits "
              "behind a stream packet's")
    cycle = standard_start(run, genlock_value(41, 100))

    # burst: each packet is 60 bytes and asks for 16 words
    burst = cycle + 100
    for index in range(12):
        run.config(burst, [read(0x0100, 16)], 0x0100 + index, late_by=500)
        if index == 5:
            run.config(burst, [read(0x0000)], 0x01FF, flags=2, late_by=500)
    cycle = burst + 800

    # command rules; a packet holds one read, and a second read is left out and sets the truncated flag
    rules = [
        [write(0x0010, 2), read(0x0010), write(0x0010, 1), write(0x0010, 0xFFFFFFFF)],
        [read(0x0010), write(0x0010, 0)],
        [read(0x0010)],
        [read(0x0000, 0)],
        [read(0x0008, 8)],
        [read(0x0100, 20)],
        [read(0x0000, 10), read(0x0100, 10)],
        [(0x07, 0, 0x0010, 3), read(0x0012)],
        [write(0x0000, 0x12345678), write(0x0004, 1), read(0x0000, 2)],
        [write(0x0100 + 0x60, 0xFFFFFFFF), write(0x010C + 0x60, 0xFFFFFFFF), write(0x0020, 0xFFFFFFFF),
         read(0x0160, 4)],
        [read(0x0020), write(0x0160, 0), write(0x016C, 0), write(0x0020, genlock_value(41, 100))],
        [write(0x023C, 0x1234), read(0x023C)],
        [write(0x0018, 5), read(0x0018)],
    ]
    for tag, commands in enumerate(rules):
        cycle = run.config(cycle, commands, 0x0200 + tag) + 120

    # a trailing partial command, bad magic, and an errored packet
    payload = packets.config_payload(0x0210, [read(0x0000)], trailing=b"\x02\x00")
    frame = packets.ethernet_ipv4_udp(payload, CONTROLLER, BLOCK, 40000, 0x2110)
    cycle = run.packet(cycle, frame) + 120
    payload = packets.config_payload(0x0211, [], magic=0x5345)
    cycle = run.packet(cycle, packets.ethernet_ipv4_udp(payload, CONTROLLER, BLOCK, 40000, 0x2110)) + 120
    cycle = run.config(cycle, [write(0x01EC, 0x1234), read(0x01EC)], 0x0212, error=True, pad=48) + 120
    cycle = run.config(cycle, [read(0x01EC)], 0x0213) + 120

    # a new configuration port
    cycle = run.config(cycle, [write(0x0008, 0x13000)], 0x0220) + 120
    payload = packets.config_payload(0x0222, [read(0x0008), write(0x0008, 0x2110)])
    cycle = run.packet(cycle, packets.ethernet_ipv4_udp(payload, CONTROLLER, BLOCK, 40000, 0x3000)) + 120
    cycle = run.config(cycle, [read(0x0008)], 0x0223) + 120

    # VLAN-tagged commands: the payload starts at lane 14, so every command straddles two beats
    tagged = [
        [read(0x0008)],
        [write(0x0164, 0x0A0B0C0D), read(0x0164)],
        [write(0x0168, 0x01020304), write(0x016C, 0x1234), read(0x0160, 4), write(0x0164, 0)],
        [read(0x0004), write(0x0168, 0), write(0x016C, 0), write(0x0164, 0x0A0B0C0E), read(0x0160, 4)],
        [write(0x0164, 0), (0x07, 0, 0x0010, 3), read(0x0164)],
    ]
    for tag, commands in enumerate(tagged):
        cycle = run.config(cycle, commands, 0x0230 + tag, vlan=0x0064) + 120

    # A stream packet that decides on beat 4 and a configuration packet right behind it, whose descriptor
    # comes one cycle before the stream packet's first payload beat, so that two descriptors wait for their
    # payload. Its rows come with no position and are early.
    numbers = iter(range(0x0300, 0x0310))
    for srds, vlan, tag in (([(0, 0, 5), (0, 16, 5)], None, 0x0240), ([(0, 0, 5)], 0x0064, 0x0241)):
        data = b"".join(line_bytes(30, 0, offset, 2) for _line, offset, _length in srds)
        frame = stream_frame(ACTIVE, next(numbers), FIRST_MEDIA_TIME, srds, data, vlan=vlan)
        after = run.packet(cycle, frame)
        payload = packets.config_payload(tag, [write(0x0168, tag), read(0x0168)])
        run.packet(after, packets.ethernet_ipv4_udp(payload, CONTROLLER, BLOCK, 40000, 0x2110))
        cycle = after + 200
    finish(run, cycle + 100)
    return run


# Sequence numbers of the active stream after the net reset: a restart at 1000 with 1001 and 1002 after 1003,
# then an advance by 20, which passes over 1041 to 1052. These 12 numbers and 1053 to 1059, which leave the
# window unreceived later, make COUNT_SEQUENCE_LOST 19.
NET_RESET_LOST = 19
NET_RESET_NUMBERS = [1000, 1003, 1001, 1002] + list(range(1004, 1041)) + list(range(1060, 1200))

# Rows judged at an edge once the copy of P has been rebuilt after the reset
NET_RESET_PROBES = [(8, 60, 70, "lower"), (6, 100, 110, "upper"), (9, 10, 20, "lower")]

# Re-lock late in line 41, so that the catch-up is long, and a short net reset while the frame still plays black
CATCH_UP_RESET_GENLOCK = (41, 500)
CATCH_UP_RESET_AFTER = 150                 # clk_net cycles from the raster load
CATCH_UP_RESET_CYCLES = 30
CATCH_UP_RESET_LINES = 16


def run_net_reset():
    run = Run("net_reset", "net reset alone in mid-traffic with play-out going on, an access in the first cycle "
              "after it ends, the window restart after it, rows at the window edges from a rebuilt copy, and a short "
              "net reset during the catch-up after a re-lock to line 41, cycle 500, which keeps that frame black")
    cycle = standard_start(run, genlock_value(41, 100))
    timeline = first_sync(run, cycle, 41, 100)
    for line in range(4):
        send_line(run, timeline, line, 3, run.media_time)

    # the reset falls in the gap before the fifth packet of line 4; the MAC goes on sending meanwhile
    reset_at = timeline.net_cycle(arrival_step(4, 120)) - 30
    length = 150
    for line in (4, 5):
        for offset, count in line_chunks():
            start = timeline.net_cycle(arrival_step(line, offset // 16)) - 4
            data = line_bytes(3, line, offset, count)
            frame = stream_frame(ACTIVE, run.next_sequence(), run.media_time, [(line, offset, len(data))], data)
            if start + 130 < reset_at or start > reset_at + length + 20:
                run.packet(start, frame)
            elif reset_at <= start < reset_at + length - 100:
                run.packet(start, frame, flags=4)
    run.net_reset(reset_at, length)

    # First access, then configuration again and a sync, since the registers are back at reset values. The
    # odd genlock cycle makes the load shorten a step.
    cycle = reset_at + length
    run.config(cycle, [read(0x0000, 9)], 0x0300, flags=1)
    resume = timeline.net_cycle(arrival_step(6, 0)) - 150
    commands = filter_commands(0, ACTIVE) + [write(0x0020, genlock_value(41, 101))]
    run.config(resume, commands, 0x0301)
    run.numbers = iter(NET_RESET_NUMBERS)
    for offset, count in line_chunks()[:3]:
        start = timeline.net_cycle(arrival_step(6, offset // 16)) - 4
        data = line_bytes(3, 6, offset, count)
        run.packet(start, stream_frame(ACTIVE, run.next_sequence(), run.media_time, [(6, offset, len(data))],
                                       data))
    sync_cycle = vid_cycle_at(timeline.step_time(sm.LINE_STEPS * 45 + 10))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    second = Timeline(run, sync_cycle, 41, 101)
    for line in range(6):
        send_line(run, second, line, 4, run.media_time)
    last = send_edge_tests(run, edge_tests(run, second, NET_RESET_PROBES), run.media_time)

    # Counters are read before the second net reset clears them. Lines 10 to 13 then fill the ring just before
    # the re-lock, so that the slots that lines 0 and 1 of the third frame read hold rows of lines 12 and 13.
    cycle = counter_reads(run, quiet_cycle(second, last + 100), 0x0E00)
    run.config(cycle, [write(0x0020, genlock_value(*CATCH_UP_RESET_GENLOCK)), read(0x0020)], 0x0302)
    for line in range(10, 14):
        last = send_line(run, second, line, 4, run.media_time)

    # A net reset during the catch-up clears the caught-up flag and the position, and no message follows in this
    # frame, so the frame plays black to its end instead of the rows that its slots hold.
    sync_cycle = vid_cycle_at(sm.net_time(last + 100))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    third = Timeline(run, sync_cycle, *CATCH_UP_RESET_GENLOCK)
    reset_at = net_cycle_at(third.load) + CATCH_UP_RESET_AFTER
    run.net_reset(reset_at, CATCH_UP_RESET_CYCLES)
    probe = sm.Model()
    feed(probe, run)
    caught_up = probe.passes[-1].catch_up_end(earliest=True)
    if sm.net_time(reset_at + CATCH_UP_RESET_CYCLES) + CATCH_UP_MARGIN > caught_up:
        raise sm.ModelError("net reset ends too close to the end of the catch-up at %d ps" % caught_up)
    run.notes.append("net reset at cycle %d, %d cycles before the earliest end of the catch-up"
                     % (reset_at, net_cycle_at(caught_up) - reset_at))
    finish(run, third.net_cycle(sm.read_step(CATCH_UP_RESET_LINES - 1, 239) + 8))
    run.expect(0x0228, NET_RESET_LOST, "numbers passed over by an advance are lost", tag=0x0E00)
    return run


GENLOCK_PROBES = [(6, 120, 130, "upper"), (7, 10, 20, "lower"), (8, 60, 70, "lower")]


def run_genlock():
    run = Run("genlock", "back-to-back GENLOCK writes and the re-lock they cause in active video with the stream "
              "on schedule, then a net reset that may leave a frame-start request up, with a re-lock during it, "
              "a frame whose sync is missing, and a re-lock during a net reset whose message is not taken")
    cycle = standard_start(run, genlock_value(41, 100))
    timeline = first_sync(run, cycle, 41, 100)
    last = 0
    for line in range(4):
        last = send_line(run, timeline, line, 5, run.media_time)

    # two packets back to back, three writes in all; the last must be loaded
    cycle = run.config(last + 10, [write(0x0020, genlock_value(40, 200)), write(0x0020, genlock_value(41, 300)),
                                   read(0x0020)], 0x0400)
    cycle = run.config(cycle, [write(0x0020, genlock_value(41, 60)), read(0x0020)], 0x0401)

    # The re-lock comes while no window opens, so that the first pass ends on a known set of opened rows. The
    # re-lock starts a new run of lost-row counting, so the rows that the first pass opened and that never
    # arrived are not counted when the second pass clears their slots, and COUNT_ROW_LOST, read once the second
    # pass has been round the ring, stays 0.
    sync_cycle = vid_cycle_at(timeline.step_time(quiet_step(timeline, cycle + 400)))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    second = Timeline(run, sync_cycle, 41, 60)
    for line in range(4):
        last = send_line(run, second, line, 6, run.media_time)
    cycle = run.config(quiet_cycle(second, last + 100), [read(0x0238)], 0x0402) + 100
    run.expect(0x0238, 0, "a re-lock starts a run of lost-row counting", tag=0x0402)

    # A re-lock, a net reset of 2 us from 12 cycles after its load, which may cut its handshake short, and a
    # second re-lock during the reset. The video side keeps (41, 60) through the net reset.
    sync_cycle = vid_cycle_at(sm.net_time(cycle + 100))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    third = Timeline(run, sync_cycle, 41, 60)
    reset_at = net_cycle_at(third.load) + 12
    sync_cycle = vid_cycle_at(third.load + 80 * sm.NET_PS)
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    fourth = Timeline(run, sync_cycle, 41, 60)
    release = reset_at + 156
    run.net_reset(reset_at, release - reset_at)
    cycle = run.config(release, [read(0x0010, 5)], 0x0403, flags=1)
    run.config(cycle + 20, filter_commands(0, ACTIVE), 0x0404, late_by=60)

    # rows at the window edges once the pointer has caught up from line 0, row 0
    probe = sm.Model()
    feed(probe, run)
    caught_up = net_cycle_at(probe.passes[-1].catch_up_end())
    tests = edge_tests(run, fourth, GENLOCK_PROBES)
    if min(item["start"] for item in tests) < caught_up + 20:
        raise sm.ModelError("edge tests before the catch-up ends at cycle %d" % caught_up)
    last = send_edge_tests(run, tests, run.media_time)
    after = missing_sync(run, quiet_cycle(fourth, last + 100), genlock_value(41, 60), 17)
    # frame end and wrap of the frame whose sync is missing
    run.framing_lines = (4, 1121, 1125)
    finish(run, held_message(run, after, 20), skip=(0x0238,))
    return run


MISSING_SYNC_LINES = 8
MISSING_SYNC_COUNTERS = (0x0230, 7)
MISSING_SYNC_CLEARED = (0x0230, 0x0234, 0x0238, 0x0244, 0x0248)
MISSING_SYNC_LAST_LINES = range(sm.UHD_LINES - 4, sm.UHD_LINES)
MISSING_SYNC_MARGIN_LINES = 24
CATCH_UP_CYCLES_PER_STEP = 2.2
LINE_NET_CYCLES = sm.LINE_CYCLES * sm.VID4_PS // sm.NET_PS


def missing_sync(run, cycle, genlock, seed):
    """A frame whose sync is missing, entered by wrapping from a frame that plays. A whole frame from a load in
    line 41 takes 33 ms, so a late re-lock puts the raster far into the frame instead, in the last line whose
    catch-up still ends MISSING_SYNC_MARGIN_LINES before the last UHD lines are sent. Those lines fill the slots
    that the wrapped frame reads first, so a frame played from its slots would show them. A sync then re-locks
    to genlock. Returns the timeline of the frame after it."""
    arrival_line = arrival_step(MISSING_SYNC_LAST_LINES[0], 0) // sm.LINE_STEPS + 1
    load_line = 0
    for line in range(sm.FIRST_ACTIVE_LINE, sm.FRAME_LINES):
        behind = sm.LINE_STEPS * (line - 1) - sm.FIRST_OPENING_STEP
        if CATCH_UP_CYCLES_PER_STEP * behind < (arrival_line - MISSING_SYNC_MARGIN_LINES - line) * LINE_NET_CYCLES:
            load_line = line
    cycle = run.config(cycle, [write(0x0020, genlock_value(load_line, 0)), read(0x0020)], 0x0480)
    sync_cycle = vid_cycle_at(sm.net_time(cycle + 400))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    last_frame = Timeline(run, sync_cycle, load_line, 0)
    run.config(net_cycle_at(last_frame.load) + 200, [write(0x0020, genlock), read(0x0020)], 0x0481)
    probe = sm.Model()
    feed(probe, run)
    caught_up = net_cycle_at(probe.passes[-1].catch_up_end())
    last = 0
    for line in MISSING_SYNC_LAST_LINES:
        first = last_frame.net_cycle(arrival_step(line, 0)) - 4
        if first < caught_up + MISSING_SYNC_MARGIN_LINES * LINE_NET_CYCLES:
            raise sm.ModelError("line %d arrives before the catch-up ends at cycle %d" % (line, caught_up))
        last = send_line(run, last_frame, line, seed, run.media_time)

    # Counters are cleared and read between the last clear of the frame and the wrap, and read again once the
    # rows of the black frame are judged. GENLOCK went back above, so that the raster passes the genlock
    # position of the wrapped frame without a sync.
    wrap = net_cycle_at(last_frame.step_time(sm.FRAME_STEPS))
    before = max(last + 200, last_frame.net_cycle(sm.read_step(sm.UHD_LINES - 1, 239) + 8))
    clears = [write(address, 0) for address in MISSING_SYNC_CLEARED]
    end = run.config(before, clears + [read(*MISSING_SYNC_COUNTERS)], 0x0482)
    if end + 300 > wrap:
        raise sm.ModelError("counters read too close to the wrap")
    wrapped = Timeline(run, sync_cycle, load_line, 0)
    wrapped.start_index -= sm.FRAME_CYCLES
    run.media_time += FRAME_TICKS
    for line in range(MISSING_SYNC_LINES):
        last = send_line(run, wrapped, line, seed + 1, run.media_time)
    cycle = run.config(last + 100, [read(*MISSING_SYNC_COUNTERS)], 0x0483)
    cycle = run.config(cycle + 100, [read(0x0014)], 0x0484)

    sync_cycle = vid_cycle_at(sm.net_time(max(cycle + 200, wrapped.net_cycle(
        sm.read_step(MISSING_SYNC_LINES - 1, 239) + 8))))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    run.missing_sync = (0x0482, 0x0483, MISSING_SYNC_LINES * packets.ROWS_PER_LINE)
    return Timeline(run, sync_cycle, genlock >> 16, genlock & 0x7FF)


HELD_GENLOCK = (40, 450)
HELD_PACKETS = 5
HELD_RESET_CYCLES = 3000


def held_message(run, timeline, seed):
    """The frame of timeline plays UHD lines 0 to 2 and the first HELD_PACKETS packets of line 3. A net reset
    then follows them, and a sync during it re-locks to a genlock position in line 40. The net side acknowledges
    that message after the release without taking it, so the caught-up flag stays low and the frame plays black
    to its end, where its slots would show the rows of line 3 that were written and not yet read. The packets
    after them are not sent. Returns the first free clk_net cycle."""
    run.config(net_cycle_at(timeline.load) + 200, [write(0x0020, genlock_value(*HELD_GENLOCK)), read(0x0020)],
               0x0490)
    last = 0
    for line in range(3):
        last = send_line(run, timeline, line, seed, run.media_time)
    for offset, count in line_chunks()[:HELD_PACKETS]:
        start = timeline.net_cycle(arrival_step(3, offset // 16)) - 4
        data = line_bytes(seed, 3, offset, count)
        frame = stream_frame(ACTIVE, run.next_sequence(), run.media_time, [(3, offset, len(data))], data)
        last = run.packet(start, frame)
    reset_at = last + 50
    sync_cycle = vid_cycle_at(sm.net_time(reset_at + 100))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    held = Timeline(run, sync_cycle, *HELD_GENLOCK)
    release = net_cycle_at(held.load) + HELD_RESET_CYCLES
    if release <= held.net_cycle(sm.read_step(0, 0)):
        raise sm.ModelError("net reset released before the first active line")
    run.net_reset(reset_at, release - reset_at)
    return release + 100


def check_missing_sync(run, model, replies):
    """The counters around a missing sync, as the reference model gives them, must follow its rule: frames and
    re-locks only for syncs that came, no lost rows, and every row sent for the black frame early."""
    before_tag, after_tag, rows = run.missing_sync
    names = ["row_late", "row_early", "row_lost", "config", "ready_violation", "frames", "relock"]
    values = {}
    for tag in (before_tag, after_tag):
        index, word = reply_word(model, MISSING_SYNC_COUNTERS[0], tag)
        values[tag] = {name: replies[index][word + offset] for offset, name in enumerate(names)}
    before, after = values[before_tag], values[after_tag]
    for name in ("frames", "relock", "row_lost", "row_late"):
        if before[name] != [0] or after[name] != [0]:
            raise sm.ModelError("%s: %s is %s before the missing sync and %s after it"
                                % (run.name, name, before[name], after[name]))
    if before["row_early"] != [0] or after["row_early"] != [rows]:
        raise sm.ModelError("%s: COUNT_ROW_EARLY goes from %s to %s, not up by %d"
                            % (run.name, before["row_early"], after["row_early"], rows))
    run.notes.append("missing sync: COUNT_FRAMES, COUNT_RELOCK, COUNT_ROW_LOST and COUNT_ROW_LATE stay 0 from "
                     "their clear before the wrap, and COUNT_ROW_EARLY rises by %d" % rows)


LATE_START_PROBES = [(6, 20, 25, "lower"), (6, 120, 130, "upper"), (7, 10, 20, "lower")]
LATE_START_FIRST_STEP = (1 << 16) - 880


def position_bounds(run, time):
    """Lowest and highest P at time, counted from the settings load after the last video reset. P steps every
    second clk_vid4 cycle, and each raster load since may shorten one step."""
    release = max(c + d["length"] for c, _o, k, d in run.video if k == "reset" and sm.vid_time(c) < time)
    start = sm.vid_time(release) - sm.VID_PS // 2
    loads = sum(1 for c, _o, k, _d in run.video if k == "sync" and release <= c and sm.vid_time(c) < time)
    lowest = (time - start - sm.SETTINGS_PS[1]) // (2 * sm.VID4_PS) - 1
    highest = (time - start - sm.SETTINGS_PS[0]) // (2 * sm.VID4_PS) + 1 + loads
    return lowest, highest


def cycle_at_position(run, step):
    """clk_net cycle at which P is about step before the first sync."""
    start = sm.vid_time(max(c + d["length"] for c, _o, k, d in run.video if k == "reset")) - sm.VID_PS // 2
    settled = (sm.SETTINGS_PS[0] + sm.SETTINGS_PS[1]) // 2
    return net_cycle_at(start + settled + step * 2 * sm.VID4_PS)


def run_late_start():
    run = Run("late_start", "a net reset that leaves a frame-start request up, a re-lock during it and the release "
              "in active video, so that the run of the clearing pointer starts at line 0, row 0 while the reader "
              "is in line 43 and plays black over the rows of lines 2 and 3 that the first frame left, and P "
              "passes 2^16 between that re-lock and its message")
    cycle = standard_start(run, genlock_value(41, 100))

    # The first sync waits until P is near 2^16, about 7 ms. Both ends of the net side's p come from P, which is
    # rebuilt from the message at the far end, so a carry lost from bit 15 shows only in a message whose base is
    # taken before P passes 2^16 and which leaves after it.
    cycle = max(cycle, cycle_at_position(run, LATE_START_FIRST_STEP) - 200)
    timeline = first_sync(run, cycle, 41, 100)
    last = 0
    for line in range(4):
        last = send_line(run, timeline, line, 15, run.media_time)

    # A re-lock and a reset 12 cycles after its load, before the video side can see the acknowledge. The
    # message of a second re-lock during the reset waits behind the request left up, and is sent and taken
    # after the release.
    sync_cycle = vid_cycle_at(sm.net_time(last + 100))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    second = Timeline(run, sync_cycle, 41, 100)
    reset_at = net_cycle_at(second.load) + 12
    sync_cycle = vid_cycle_at(second.load + 80 * sm.NET_PS)
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    third = Timeline(run, sync_cycle, 41, 100)
    release = third.net_cycle(sm.LINE_STEPS * 42 + 40)
    run.net_reset(reset_at, release - reset_at)
    base = position_bounds(run, third.load + sm.VID4_PS)
    sent = position_bounds(run, sm.net_time(release))
    if not base[1] < 1 << 16 <= sent[0]:
        raise sm.ModelError("P from %d to %d at the frame base and from %d to %d at the release does not pass 2^16"
                            % (base + sent))
    run.notes.append("P is %d to %d at the frame base of the re-lock during the net reset and %d to %d at the "
                     "release" % (base + sent))
    cycle = run.config(release, [read(0x0010, 5)], 0x0800, flags=1)
    run.config(cycle + 20, filter_commands(0, ACTIVE), 0x0801, late_by=60)

    # rows at the window edges once the pointer has caught up
    probe = sm.Model()
    feed(probe, run)
    caught_up = net_cycle_at(probe.passes[-1].catch_up_end())
    tests = edge_tests(run, third, LATE_START_PROBES)
    if min(item["start"] for item in tests) < caught_up + 20:
        raise sm.ModelError("edge tests before the catch-up ends at cycle %d" % caught_up)
    last = send_edge_tests(run, tests, run.media_time)

    # The slots whose rows reach their upper edge while the pointer catches up may be cleared or passed over,
    # and the model cannot tell which, so COUNT_ROW_LOST is checked against the range of outcomes it gives.
    run.count_ranges = (0x0238,)
    finish(run, quiet_cycle(third, last + 100))
    return run


CATCH_UP_GENLOCKS = ((41, 400), (41, 418))
CATCH_UP_LINES = 4


def send_lines_at_once(run, timeline, seed):
    """Packets of the first CATCH_UP_LINES UHD lines back to back from the raster load. Returns the first free
    clk_net cycle."""
    cycle = net_cycle_at(timeline.load)
    for line in range(CATCH_UP_LINES):
        for offset, count in line_chunks():
            data = line_bytes(seed, line, offset, count)
            frame = stream_frame(ACTIVE, run.next_sequence(), run.media_time, [(line, offset, len(data))], data)
            cycle = run.packet(cycle, frame)
    return cycle


def run_catch_up_rows():
    run = Run("catch_up_rows", "packets of UHD lines 0 to 3 back to back from the raster load at genlock "
              "positions in line 41, cycles 400 and 418, whose row writes hold the clearing pointer back until it "
              "passes over rows of line 1 that are due to be read in line 42")
    cycle = standard_start(run, genlock_value(*CATCH_UP_GENLOCKS[0]))
    timeline = first_sync(run, cycle, *CATCH_UP_GENLOCKS[0])
    last = send_lines_at_once(run, timeline, 22)
    run.config(last + 100, [write(0x0020, genlock_value(*CATCH_UP_GENLOCKS[1])), read(0x0020)], 0x0900)

    # Rows 0 to 89 of line 5 come on schedule, and rows 64 to 89 fill the slots of rows 0 to 25 of line 1, as
    # the frame after a video reset has the same parity. The video reset after lines 42 and 43 have been played
    # loads the second position before the pointer clears those slots again, so a slot passed over in the second
    # frame shows a row of line 5. The second frame's rows have another seed.
    for offset, count in line_chunks()[:3]:
        start = timeline.net_cycle(arrival_step(5, offset // packets.ROW_PIXELS)) - 4
        data = line_bytes(22, 5, offset, count)
        last = run.packet(start, stream_frame(ACTIVE, run.next_sequence(), run.media_time, [(5, offset, len(data))],
                                              data))
    played = timeline.net_cycle(sm.read_step(CATCH_UP_LINES - 1, 239) + 8)
    reset_at = vid_cycle_at(sm.net_time(max(last + 20, played)))
    if timeline.step_at(net_cycle_at(sm.vid_time(reset_at))) > sm.opening_step(7, 96) - 10:
        raise sm.ModelError("video reset after the pointer clears the slots of line 5 again")
    run.video_reset(reset_at, VID_RELEASE)
    sync_cycle = vid_cycle_at(sm.vid_time(reset_at + VID_RELEASE) + 400 * sm.NET_PS)
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    second = Timeline(run, sync_cycle, *CATCH_UP_GENLOCKS[1])
    last = send_lines_at_once(run, second, 23)
    # the model follows a full write queue only as a set of outcomes, which leaves the row counts open
    finish(run, quiet_cycle(second, max(last + 100, second.net_cycle(sm.read_step(CATCH_UP_LINES - 1, 239) + 8))),
           skip=(0x0230, 0x0234, 0x0238))
    return run


VIDEO_RESET_PROBES = [(6, 100, 110, "lower"), (4, 150, 160, "upper")]


def run_video_reset():
    run = Run("video_reset", "video reset alone in mid-traffic, a sync in the first cycle after it ends, play-out "
              "again at a genlock position late in line 41 with the stream at full rate, and rows at the window "
              "edges from the copy of P rebuilt after the reset, then a scan test that pulses both resets and a sync "
              "that must lock the raster at the reset value of GENLOCK")
    cycle = standard_start(run, genlock_value(41, 100))
    timeline = first_sync(run, cycle, 41, 100)
    for line in range(4):
        send_line(run, timeline, line, 7, run.media_time)

    # reset in the gap after the third packet of line 4, packets go on meanwhile
    reset_net = timeline.net_cycle(arrival_step(4, 90)) - 25
    reset_at = vid_cycle_at(sm.net_time(reset_net))
    length = 450
    run.video_reset(reset_at, length)
    release = reset_at + length
    last = 0
    for line in (4, 5):
        for index, (offset, count) in enumerate(line_chunks()):
            start = timeline.net_cycle(arrival_step(line, offset // 16)) - 4
            if line == 4 and index < 3 or line == 5 and index >= 4:
                continue
            data = line_bytes(7, line, offset, count)
            frame = stream_frame(ACTIVE, run.next_sequence(), run.media_time, [(line, offset, len(data))], data)
            last = run.packet(start, frame)
    run.sync(release, run.media_time + 1)

    # A new genlock position written during the reset is what the net side sends after it. At cycle 400 of
    # line 41 the pointer still clears every row of the frame before it is read.
    during = net_cycle_at(sm.vid_time(reset_at + 20))
    run.config(during + 30, [write(0x0020, genlock_value(41, 400)), read(0x0008, 4)], 0x0500)

    # Settings loaded, then the sync that restarts play-out. Rows of line 0 come up to 87 steps before it and
    # are early.
    after = max(net_cycle_at(sm.vid_time(release)) + 400, last + 20)
    run.config(after, [read(0x0014, 4)], 0x0501)
    sync_cycle = vid_cycle_at(sm.net_time(after + 1400))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    second = Timeline(run, sync_cycle, 41, 400)

    # Rows wait at the head of the write queue from the message to the end of the catch-up, and the queue
    # would overflow, so no packet arrives then.
    probe = sm.Model()
    feed(probe, run)
    message = probe.passes[-1]
    blocked = (net_cycle_at(message.lo) - 20, net_cycle_at(message.catch_up_end()) + 20)
    for line in range(4):
        for offset, count in line_chunks():
            start = second.net_cycle(arrival_step(line, offset // 16)) - 4
            if start + 100 < blocked[0] or start > blocked[1]:
                data = line_bytes(8, line, offset, count)
                frame = stream_frame(ACTIVE, run.next_sequence(), run.media_time, [(line, offset, len(data))],
                                     data)
                run.packet(start, frame)
    last = send_edge_tests(run, edge_tests(run, second, VIDEO_RESET_PROBES), run.media_time)
    run.known_lines = (1, sm.FIRST_ACTIVE_LINE, sm.FIRST_ACTIVE_LINE + 2)
    cycle = counter_reads(run, quiet_cycle(second, last + 100), 0x0F00, skip=(0x0238,))

    # Scan test with the settings request seen on the video side when the second video reset falls. Its net
    # reset returns GENLOCK to line 1, cycle 0, which the net side must send once both sides run, so the sync
    # after the test locks the raster there and not at line 41, cycle 400.
    scan_at = vid_cycle_at(sm.net_time(cycle + 200))
    run.scan_test(scan_at, SCAN_TEST_CYCLES)
    run.media_time += FRAME_TICKS
    scan_sync = scan_at + SCAN_TEST_CYCLES + 400
    run.sync(scan_sync, run.media_time)
    finish(run, net_cycle_at(sm.vid_time(scan_sync + 3 * sm.LINE_CYCLES * 4)), tag=0x0F10, skip=(0x0238,))
    return run


MESSAGE_MARGIN = 20
SCAN_TEST_CYCLES = 150      # clk_vid cycles of a scan test, from its first video reset to the model's release
STALE_REQUEST_OFFSET = 16   # clk_vid cycles from a video reset release to the middle of the request seen


def run_video_phase():
    run = Run("video_phase", "video reset released on each of the four clk_vid phases, first EAV against the "
              "sync, and rows queued behind a head that waits for the catch-up")
    cycle = standard_start(run, genlock_value(41, 400))
    timeline = first_sync(run, cycle, 41, 400)
    sync_cycle = timeline.sync_cycle

    # Four rows of line 0 that reach the head of the write queue while the pointer catches up after the
    # message, so that the head waits and three rows queue behind it. Line 0 is played at line 42.
    probe = sm.Model()
    feed(probe, run)
    message = probe.passes[-1]
    start = net_cycle_at(message.hi) + MESSAGE_MARGIN
    data = line_bytes(16, 0, 640, 64)
    run.packet(start, stream_frame(ACTIVE, run.next_sequence(), run.media_time, [(0, 640, len(data))], data))
    if net_cycle_at(message.catch_up_end()) < start + 60:
        raise sm.ModelError("the catch-up ends before the queued rows arrive")
    for phase in range(4):
        reset_at = sync_cycle + 1600
        release = reset_at + 20
        release += (phase - release) % 4
        run.video_reset(reset_at, release - reset_at)
        sync_cycle = release + 300
        sync_cycle += (-sync_cycle) % 4
        run.media_time += FRAME_TICKS
        run.sync(sync_cycle, run.media_time)

    # A second video reset while the video side sees the request that the first one brought. A sync 8 cycles
    # after its release loads the raster on the clk_vid4 edge that loads the settings at the earliest, and must
    # be ignored. The offset puts the reset where the RTL's handshake has the synchronized request high, as the
    # model knows the settings load only within an interval.
    reset_at = sync_cycle + 1600
    release = reset_at + 20
    run.video_reset(reset_at, release - reset_at)
    reset_at = release + STALE_REQUEST_OFFSET
    release = reset_at + 20
    run.video_reset(reset_at, release - reset_at)
    run.sync(release + 8, run.media_time + 1)
    sync_cycle = release + 300
    sync_cycle += (-sync_cycle) % 4
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    # lost rows across video resets depend on slot flags that the specification leaves open
    finish(run, net_cycle_at(sm.vid_time(sync_cycle + 1600)), skip=(0x0238,))
    return run


# Standby packets go in the gap after an active packet of 79 beats, before the next one 126 cycles on.
STANDBY_DELAY = 79
STANDBY_PIXELS = 160


def run_standby():
    run = Run("standby", "a standby stream interleaved with the active one, then a switch of the active filter "
              "while a packet of the old filter is in flight")
    cycle = standard_start(run, genlock_value(41, 100), filters=((0, ACTIVE), (1, STANDBY)))
    timeline = first_sync(run, cycle, 41, 100)
    standby_sequence = 0x7000
    last = 0
    for line in range(4):
        last = send_line(run, timeline, line, 9, run.media_time)
        for index in (1, 5):
            offset, _count = line_chunks()[index]
            start = timeline.net_cycle(arrival_step(line, offset // 16)) + STANDBY_DELAY
            data = line_bytes(10, line, offset, STANDBY_PIXELS)
            frame = stream_frame(STANDBY, standby_sequence, run.media_time, [(line, offset, len(data))], data)
            standby_sequence += 1
            run.packet(start, frame)

    # switch to filter 1, in force from the next frame-start message
    cycle = max(last, timeline.net_cycle(sm.read_step(3, 239))) + 100
    cycle = run.config(cycle, [write(0x0010, 1), read(0x0010, 2)], 0x0600)
    sync_cycle = vid_cycle_at(sm.net_time(cycle + 500))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    second = Timeline(run, sync_cycle, 41, 100)

    # Packets of filter 0 back to back while the message may arrive, so that one of them is between parser and
    # tracker when the filter changes, then filter 1 with the same SSRC one number below them. The window
    # restarts at that number, and the filter 1 packets after it are neither duplicates nor reordered.
    load = net_cycle_at(second.load)
    cycle = load - 10
    first = run.sequence
    while cycle < load + sm.FRAME_MESSAGE_PS // sm.NET_PS + 4:
        cycle = run.packet(cycle, stream_frame(ACTIVE, run.next_sequence(), run.media_time, [(0, 0, 0)], b""))
    switched = dict(STANDBY, ssrc=ACTIVE["ssrc"])
    run.packet(cycle, stream_frame(switched, first - 1, run.media_time, [(0, 0, 0)], b""))
    run.sequence = first
    for line in range(4):
        last = send_line(run, second, line, 11, run.media_time, stream=switched)
        offset, _count = line_chunks()[3]
        start = second.net_cycle(arrival_step(line, offset // 16)) + STANDBY_DELAY
        data = line_bytes(12, line, offset, STANDBY_PIXELS)
        frame = stream_frame(ACTIVE, 0x2000 + line, run.media_time, [(line, offset, len(data))], data)
        run.packet(start, frame)
    # the jump ends the first pass while it opens rows that never arrive, so their loss is uncertain
    finish(run, max(last + 100, second.net_cycle(sm.read_step(3, 239) + 8)), skip=(0x0238,))
    return run


def pgroup_frame(line, pixel, seed, sequence, timestamp, groups=1):
    """A stream packet of groups pixel groups from pixel on: 5 beats for one, 4 for none."""
    data = line_bytes(seed, line, pixel, 2 * groups)
    return stream_frame(ACTIVE, sequence, timestamp, [(line, pixel, len(data))], data)


# Back-to-back packets whose judgements depend on the packet just before: (offset from the first number, pixel of
# line 8, seed), each one pixel group, and a duplicate with another seed must not reach the buffer. The last two
# hold no pixel group, so that they are 4 beats apart.
BURST = [(1, 0, 40), (1, 0, 41), (3, 4, 40), (2, 2, 40), (2, 2, 41), (4, 6, 40), (4, 6, 41), (3, 4, 41),
         (6, 10, 40), (5, 8, 40), (7, 12, 40), (7, 12, 41), (8, None, 0), (8, None, 0), (9, 14, 40)]

# Nine numbers leave the window unreceived, and the advances by 11 into the burst, by 10 between the two
# REORDER_DEPTH checks and by 25 among the distances at the end pass over 3, 2 and 17 more.
SEQUENCE_LOST = 9 + 3 + 2 + 17


def run_sequence():
    run = Run("sequence", "duplicate, late, lost, reordered and far packets, the wrap at 2^32, an SSRC change "
              "that restarts the window at 0, back-to-back packets judged on the one before, REORDER_DEPTH "
              "cleared just before and just after a reordered packet of 5 beats and of 4 beats, and distances "
              "that separate the window compare")
    cycle = standard_start(run, genlock_value(41, 100))
    timeline = first_sync(run, cycle, 41, 100)
    base = 0xFFFFFFF8
    numbers = [base + slot for slot in range(64)]
    numbers[3], numbers[4] = base + 4, base + 3
    numbers[10:16] = [base + 15, base + 10, base + 11, base + 12, base + 13, base + 14]
    numbers[30] = base + 12

    # The new SSRC restarts the window at 0, and numbers below it across the wrap arrive later as reordered.
    numbers[40:50] = [0, 0xFFFFFFF1, 1, 0xFFFFFFFF, 2, 2 + 5000, 3, 4, 5, 6]
    numbers[50] = 7 + 100000
    for slot in range(51, 64):
        numbers[slot] = slot - 43 + 100000
    ssrc = ACTIVE["ssrc"]
    last = 0
    for slot in range(64):
        line, index = divmod(slot, 8)
        offset, count = line_chunks()[index]
        start = timeline.net_cycle(arrival_step(line, offset // 16)) - 4
        if slot == 25:
            continue
        if slot == 40:
            ssrc = 0x600DF00D
        data = line_bytes(13, line, offset, count)
        frame = stream_frame(ACTIVE, numbers[slot] & 0xFFFFFFFF, run.media_time, [(line, offset, len(data))],
                             data, ssrc=ssrc)
        last = run.packet(start, frame)
        if slot == 20:
            row = offset // 16 + 5
            duplicate = line_bytes(14, line, row * 16, 16)
            frame = stream_frame(ACTIVE, numbers[slot] & 0xFFFFFFFF, run.media_time, [(line, row * 16, 40)],
                                 duplicate, ssrc=ssrc)
            run.packet(last + 8, frame)
    run.numbers = iter(range(numbers[63] + 1, numbers[63] + 100))

    # back-to-back packets into rows 0 and 1 of line 8, whose window is open
    first = numbers[63] + 10
    cycle = timeline.net_cycle(sm.LINE_STEPS * 44 + 100)
    for offset, pixel, seed in BURST:
        if pixel is None:
            frame = stream_frame(ACTIVE, first + offset, run.media_time, [(8, 16, 0)], b"", ssrc=ssrc)
        else:
            frame = stream_frame(ACTIVE, first + offset, run.media_time, [(8, pixel, 5)],
                                 line_bytes(seed, 8, pixel, 2), ssrc=ssrc)
        cycle = run.packet(cycle, frame)

    # REORDER_DEPTH written in the packet just before a reordered packet (d = -2), then in the packet just after
    # another. The clear comes 0 to 3 cycles before the first judgement and 6 to 9 cycles after the second.
    first += 20
    cycle = timeline.net_cycle(sm.LINE_STEPS * 44 + 130)
    for before in (True, False):
        cycle = run.packet(cycle, pgroup_frame(8, 32 + 40 * before, 42, first + 2, run.media_time)) + 20
        clear = packets.ethernet_ipv4_udp(packets.config_payload(0x0700 + before, [write(0x0018, 0)]), CONTROLLER,
                                          BLOCK, 40000, 0x2110)
        if before:
            cycle = run.packet(cycle, clear)
        cycle = run.packet(cycle, pgroup_frame(8, 34 + 40 * before, 42, first, run.media_time))
        if not before:
            cycle = run.packet(cycle, clear)
        cycle = run.config(cycle + 100, [read(0x0018)], 0x0710 + before) + 100
        first += 10

    # Numbers behind the window whose distance has low five bits of 25 or more, as a number inside the window
    # has (d = -39, far at d = -1031), and distances just outside and inside the window after an advance of 25.
    first += 100
    for number in (first, first - 39, first - 1031, first + 25, first + 17, first + 18):
        frame = stream_frame(ACTIVE, number & 0xFFFFFFFF, run.media_time, [(8, 16, 0)], b"", ssrc=ssrc)
        cycle = run.packet(cycle, frame)
    cycle = run.config(cycle + 100, [read(0x0018)], 0x0720) + 100

    # REORDER_DEPTH read later in the packet that clears it, in the same beat as the write and one beat on. A
    # reordered packet (d = -2) sets it to 2 before each. A new SSRC restarts the window at 100, so that the
    # numbers left unreceived above are not counted as lost.
    cycle = run.config(cycle, [write(0x0018, 0)], 0x0730) + 100
    ssrc = 0x5EC0DE01
    first = 100
    for tag, commands in ((0x0731, [write(0x0018, 0), read(0x0018)]),
                          (0x0733, [write(0x0018, 0), write(0x0164, 0), read(0x0018)])):
        for number in (first, first + 3, first + 1, first + 2):
            cycle = run.packet(cycle, stream_frame(ACTIVE, number, run.media_time, [(8, 16, 0)], b"", ssrc=ssrc))
        cycle = run.config(cycle + 100, [read(0x0018)], tag) + 100
        cycle = run.config(cycle, commands, tag + 1) + 100
        first += 4

    # REORDER_DEPTH cleared in the last beat of a configuration packet with a 4-beat reordered packet back to
    # back, after it (d = -1, read back 1) and before it (d = -2, read back 0). The clear takes effect on the
    # edge after its command stage, 0 to 3 cycles before the judgement of the packet behind and 5 to 8 cycles
    # after that of the packet ahead.
    for tag, number, reordered in ((0x0740, first + 1, first), (0x0742, first + 4, first + 2)):
        clear = packets.ethernet_ipv4_udp(packets.config_payload(tag, [write(0x0018, 0)]), CONTROLLER, BLOCK,
                                          40000, 0x2110)
        cycle = run.packet(cycle, stream_frame(ACTIVE, number, run.media_time, [(8, 16, 0)], b"", ssrc=ssrc)) + 20
        if tag == 0x0740:
            cycle = run.packet(cycle, clear)
        cycle = run.packet(cycle, stream_frame(ACTIVE, reordered, run.media_time, [(8, 16, 0)], b"", ssrc=ssrc))
        if tag == 0x0742:
            cycle = run.packet(cycle, clear)
        cycle = run.config(cycle + 100, [read(0x0018)], tag + 1) + 100
    finish(run, quiet_cycle(timeline, max(cycle, timeline.net_cycle(sm.read_step(8, 60)))))
    run.expect(0x0228, SEQUENCE_LOST, "numbers passed over by an advance are lost")
    return run


def srd_end_gaps(frame, data, srds, cycles=3):
    """Idle cycles before each beat in which one of srds ends with bytes of the next SRD after it. The
    realigner's beat queue drains in the gap, so its cursor must hold while the head beat is stale."""
    gaps = {}
    end = len(frame) - len(data)
    for _line, _offset, length in srds:
        end += length
        if end % packets.BEAT_BYTES == 0:
            raise sm.ModelError("SRD ends at a beat boundary, byte %d" % end)
        gaps[end // packets.BEAT_BYTES] = cycles
    return gaps


def run_parser_errors():
    run = Run("parser_errors", "header checks, VLAN tags, errored packets, malformed SRDs, filters with the "
              "payload type check, SRDs that end at the line end, a packet cut short by the next rx_sop beat, "
              "a carried row, and a gap in rx_valid before the beat that ends an SRD")
    filters = ((0, ACTIVE), (1, STANDBY), (2, dict(OTHER, source=OTHER["source"])))
    cycle = standard_start(run, genlock_value(41, 100), filters=filters)
    timeline = first_sync(run, cycle, 41, 100)
    last = 0
    for slot in range(64):
        line, index = divmod(slot, 8)
        offset, count = line_chunks()[index]
        start = timeline.net_cycle(arrival_step(line, offset // 16)) - 4
        data = line_bytes(15, line, offset, count)
        srds = [(line, offset, len(data))]
        sequence = run.sequence
        run.sequence += 1
        stream = ACTIVE
        options = {}
        error = False
        gaps = None
        pad = 0
        if slot == 1:
            options = dict(bad_checksum=True)
        elif slot == 2:
            options = dict(vlan=0x0064)
        elif slot == 3:
            options = dict(vlan=[0x0064, 0x0065])
        elif slot == 4:
            error = True
            pad = 40
        elif slot == 5:
            srds = [(line, offset + 1, len(data))]
        elif slot == 6:
            srds = [(line, offset, len(data) - 2)]
        elif slot == 7:
            data = line_bytes(15, line, offset, count + 20)
            srds = [(line, offset, len(data))]
        elif slot == 9:
            srds = [(2160, offset, len(data))]
        elif slot == 10:
            quarter = len(data) // 4
            srds = [(line, offset + 2 * quarter // 5 * k, quarter) for k in range(4)]
        elif slot == 11:
            third = len(data) // 3
            srds = [(line, offset + 2 * third // 5 * k, third) for k in range(3)]
        elif slot == 12:
            options = dict(flags_fragment=0x2000)
        elif slot == 13:
            options = dict(ethertype=0x86DD)
        elif slot == 14:
            options = dict(version=1)
        elif slot == 15:
            options = dict(version_ihl=0x46)
        elif slot == 17:
            options = dict(udp_length=100)
        elif slot == 18:
            stream = dict(ACTIVE, port=20001)
        elif slot == 19:
            options = dict(payload_type=98)
        elif slot == 20:
            gaps = {1: 2, 5: 1, 40: 3, 70: 1}
        elif slot == 21:
            stream = dict(ACTIVE, source="10.1.0.77")
        elif slot == 22:
            stream = dict(OTHER)
        elif slot == 23:
            stream = dict(OTHER, source="10.1.0.78")
        elif slot == 25:
            options = dict(protocol=6)
        elif slot == 26:
            stream = STANDBY
            options = dict(payload_type=98)
        elif slot == 27:
            cut = stream_frame(ACTIVE, sequence + 0x100, run.media_time, srds, data)[:32]
            run.packet(start - 2, cut, cut=True)
        elif slot == 31:
            # SRDs that end exactly at pixel 3840 as the first, second and third of their packets
            srds = [(line, offset, len(data) - 40), (line, packets.LINE_PIXELS - 16, 40)]
        elif slot == 33:
            # The first SRD ends in a beat that completes row j + 1 and spills two pixels into row j + 2, which
            # leave as a carried row. The second SRD starts at row j + 3.
            srds = [(line, offset, 85), (line, offset + 48, len(data) - 120)]
            data = data[:85] + data[120:]
        elif slot == 39:
            srds = [(line, offset, 600), (line, offset + 240, 595), (line, packets.LINE_PIXELS - 2, 5)]
        elif slot == 47:
            srds = [(line, offset + 20, len(data) - 50)]
            data = data[50:]
        frame = stream_frame(stream, sequence, run.media_time, srds, data, pad=pad, **options)
        if slot == 20:
            # one more gap just before the beat that ends the SRD, while the realigner's beat queue is empty
            gaps[(len(frame) - 1) // packets.BEAT_BYTES] = 1
        elif slot == 39:
            gaps = srd_end_gaps(frame, data, srds[:2])
        run.packet(start, frame, error=error, gaps=gaps)
        last = start + 90

    # the pointer then clears slots whose rows of lines 6 and 7 all arrived, so no row is lost meanwhile
    finish(run, max(last + 100, timeline.net_cycle(12190)))
    return run


RUNS = {
    "workload": run_workload,
    "window_edges": run_window_edges,
    "reply_burst": run_reply_burst,
    "net_reset": run_net_reset,
    "genlock": run_genlock,
    "video_reset": run_video_reset,
    "video_phase": run_video_phase,
    "standby": run_standby,
    "sequence": run_sequence,
    "parser_errors": run_parser_errors,
    "late_start": run_late_start,
    "catch_up_rows": run_catch_up_rows,
}


def main(names):
    for name in names or RUNS:
        write_case(RUNS[name]())


if __name__ == "__main__":
    main(sys.argv[1:])
