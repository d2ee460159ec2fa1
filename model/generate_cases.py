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
        self.workload = False
        self.sequence = ACTIVE_SEQUENCE_START
        self.media_time = FIRST_MEDIA_TIME
        self.notes = []

    # STIMULUS

    def packet(self, cycle, frame, flags=0, late_by=0, error=False, gaps=None):
        """flags: 1 starts as soon as rx_ready allows after a reset, 2 starts only against rx_ready, 4 starts
        at cycle whatever rx_ready is."""
        beats = packets.to_beats(frame, error=error, gaps=gaps)
        self.net.append((cycle, len(self.net), "packet", dict(beats=beats, flags=flags, late_by=late_by)))
        return cycle + len(beats) + sum(beat[5] for beat in beats)

    def net_reset(self, cycle, length):
        self.net.append((cycle, len(self.net), "reset", dict(length=length)))

    def video_reset(self, cycle, length):
        self.video.append((cycle, len(self.video), "reset", dict(length=length)))

    def sync(self, cycle, media_time):
        self.video.append((cycle, len(self.video), "sync", dict(media_time=media_time)))

    def config(self, cycle, commands, tag, flags=0, late_by=0, error=False, pad=0):
        payload = packets.config_payload(tag, commands)
        frame = packets.ethernet_ipv4_udp(payload, CONTROLLER, BLOCK, 40000, 0x2110)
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

    def __init__(self, sync_cycle, line, cycle):
        self.sync_cycle = sync_cycle
        self.start_index = (line - 1) * sm.LINE_CYCLES + cycle
        self.load = sm.vid_time(sync_cycle) + 3 * sm.VID_PS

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


def send_line(run, timeline, line, seed, timestamp, stream=ACTIVE, packet_bytes=1200):
    """Packets of one UHD line on the gapped schedule. Returns the last clk_net cycle used."""
    end = 0
    for offset, count in line_chunks(packet_bytes):
        start = timeline.net_cycle(arrival_step(line, offset // packets.ROW_PIXELS)) - 4
        data = line_bytes(seed, line, offset, count)
        frame = stream_frame(stream, run.sequence, timestamp, [(line, offset, len(data))], data)
        end = max(end, run.packet(start, frame))
        run.sequence += 1
    return end


# EVALUATION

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
        else:
            syncs.append((cycle, model.sync(cycle, details["media_time"])))
    return syncs


def build_model(run, options):
    model = sm.Model(options=options)
    syncs = feed(model, run)
    model.finish(run.net_end)
    return model, syncs


def check_spacing(run):
    """Timed packets must not start while a configuration reply may still hold rx_ready low."""
    config_ends = []
    for cycle, _order, kind, details in sorted(run.net, key=lambda item: item[:2]):
        if kind != "packet":
            continue
        beats = details["beats"]
        data = packets.beats_bytes(beats)
        parsed = sm.parse_headers(data)
        is_config = parsed is not None and parsed["udp_destination_port"] in (0x2110, 0x3000)
        if details["flags"] == 0 and details["late_by"] == 0 and not is_config:
            for end in config_ends:
                if end <= cycle < end + 60:
                    raise sm.ModelError("%s: timed packet at cycle %d follows a configuration packet" %
                                        (run.name, cycle))
        if is_config:
            config_ends.append(cycle + len(beats))


def evaluate(run):
    check_spacing(run)
    results = []
    for options in sm.VARIANTS:
        model, syncs = build_model(run, options)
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
                raise sm.ModelError("%s: reply %d word %d has %d possible values" %
                                    (run.name, index, word, len(allowed)))
            words.append(sorted(allowed))
        replies.append(words)
    segments = []
    video_resets = sorted(c for c, _o, k, _d in run.video if k == "reset")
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
                        words[link][index] = None
        after_reset = not any(s.end_cycle == segment.sync_cycle for s in base_model.segments
                              if s.sync_cycle < segment.sync_cycle)
        segments.append(dict(segment=segment, words=words, after_reset=after_reset))
    return base_model, replies, segments


# OUTPUT

def first_trs(words):
    for index in range(len(words) - 2):
        if words[index] == 0xFFFFF and words[index + 1] == 0 and words[index + 2] == 0:
            return index
    raise sm.ModelError("segment has no timing reference")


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
            else:
                out.write("S %d %08x\n" % (cycle, details["media_time"]))
        out.write("E %d\n" % run.video_end)

    with open(os.path.join(folder, "reply.txt"), "w") as out:
        out.write(header)
        for words in replies:
            out.write("Y %d\n" % len(words))
            for allowed in words:
                allowed = (allowed * 4)[:4]
                out.write("W %08x %08x %08x %08x\n" % tuple(allowed))

    unknown = 0
    with open(os.path.join(folder, "sdi.txt"), "w") as out:
        out.write(header)
        for item in segments:
            segment = item["segment"]
            words = item["words"]
            entries = []
            for index in range(len(words[0])):
                values = tuple(words[link][index] for link in range(4))
                mask = sum(1 << link for link in range(4) if values[link] is not None)
                if mask != 15:
                    unknown += 1
                key = (mask,) + tuple(v if v is not None else 0 for v in values)
                if entries and entries[-1][1:] == key:
                    entries[-1][0] += 1
                else:
                    entries.append([1] + list(key))
            trs = first_trs(words[0])
            measure = run.measure_lines if run.workload and segment.index == 0 else (0, 0)
            out.write("G %d %d %d %d %d %d %d %d %d\n" % (segment.index, segment.sync_cycle, segment.line,
                                                          segment.cycle, trs, int(item["after_reset"]),
                                                          len(words[0]), measure[0], measure[1]))
            out.write("C %d\n" % len(entries))
            for count, mask, *values in entries:
                out.write("%x %x %05x %05x %05x %05x\n" % (count, mask, *values))
        out.write("E 0\n")

    summary = "%s: %d packets, %d replies, %d segments, %d unknown word slots, %d ambiguous rows" % (
        run.name, sum(1 for item in run.net if item[2] == "packet"), len(replies), len(segments), unknown,
        len(model.ambiguous))
    print(summary)
    for line in model.ambiguous[:10]:
        print("  ambiguous: " + line)
    for words in replies:
        for allowed in words:
            if len(allowed) > 1:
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
    return Timeline(sync_cycle, line, raster_cycle)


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
    finish(run, max(last + 100, timeline.net_cycle(sm.read_step(lines - 1, 239) + 8)))
    return run


def single_row_frame(line, row, seed, sequence, timestamp):
    data = line_bytes(seed, line, row * packets.ROW_PIXELS, packets.ROW_PIXELS)
    return stream_frame(ACTIVE, sequence, timestamp, [(line, row * packets.ROW_PIXELS, len(data))], data)


def edge_cycles(model, timeline, line, row, kind):
    """clk_net cycles that put a single-row packet just inside and just outside one window edge."""
    frame_beats = len(packets.to_beats(single_row_frame(line, row, 0, 0, 0)))
    fate = {}
    centre = timeline.net_cycle(sm.upper_edge(line, row) if kind == "upper" else sm.lower_edge(line, row))
    for cycle in range(centre - 600, centre + 600):
        last = sm.net_time(cycle + frame_beats - 1)
        outcomes, _found = model.outcomes(line, row, last + sm.ROW_DECISION_PS[0], last + sm.ROW_DECISION_PS[1])
        fate[cycle] = frozenset(outcomes)
    accept = [c for c in fate if fate[c] == {"accept"}]
    if kind == "upper":
        inside = max(accept)
        outside = min(c for c in fate if fate[c] == {"late"} and c > inside)
    else:
        inside = min(accept)
        outside = max(c for c in fate if fate[c] == {"early"} and c < inside)
    return inside, outside


def run_window_edges():
    run = Run("window_edges", "rows just inside and just outside each buffer window edge")
    cycle = standard_start(run, genlock_value(41, 100))
    timeline = first_sync(run, cycle, 41, 100)
    probe = sm.Model()
    feed(probe, run)

    # single-row packets at the edges of lines 2 to 4, whose other rows never arrive
    tests = [(2, 100, "lower"), (3, 10, "lower"), (4, 200, "lower"), (2, 150, "upper"), (3, 200, "upper"),
             (2, 30, "upper"), (4, 60, "upper")]
    planned = []
    for line, row, kind in tests:
        edge = sm.upper_edge(line, row) if kind == "upper" else sm.lower_edge(line, row)
        inside, _outside = edge_cycles(probe, timeline, line, row, kind)
        _inside, outside = edge_cycles(probe, timeline, line, row + 1, kind)
        run.notes.append("L%d j%d %s edge at step %d: inside at step %.1f, j%d outside at step %.1f (edge %d)" % (
            line, row, kind, edge, timeline.step_at(inside), row + 1, timeline.step_at(outside),
            edge + 1))
        planned.append((inside, line, row, 20 + len(planned)))
        planned.append((outside, line, row + 1, 20 + len(planned)))

    # full lines around them, in time order with the tests for the sequence numbers
    for line in (0, 1, 5, 6, 7):
        for offset, count in line_chunks():
            start = timeline.net_cycle(arrival_step(line, offset // 16)) - 4
            planned.append((start, line, (offset, count), 2))
    last = 0
    for start, line, what, seed in sorted(planned):
        if isinstance(what, tuple):
            offset, count = what
            data = line_bytes(seed, line, offset, count)
            frame = stream_frame(ACTIVE, run.sequence, run.media_time, [(line, offset, len(data))], data)
        else:
            frame = single_row_frame(line, what, seed, run.sequence, run.media_time)
        last = max(last, run.packet(start, frame))
        run.sequence += 1

    # read the counters while the pointer clears slots whose rows of lines 6 and 7 all arrived
    finish(run, max(last + 100, timeline.net_cycle(12200)))
    return run


def run_reply_burst():
    run = Run("reply_burst", "back-to-back shortest configuration packets asking for the largest reply, "
              "and the configuration command rules")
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
    finish(run, cycle + 100)
    return run


def run_net_reset():
    run = Run("net_reset", "net reset alone in mid-traffic with play-out going on, and an access in the first "
              "cycle after it ends")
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
            frame = stream_frame(ACTIVE, run.sequence, run.media_time, [(line, offset, len(data))], data)
            run.sequence += 1
            if start + 130 < reset_at or start > reset_at + length + 20:
                run.packet(start, frame)
            elif reset_at <= start < reset_at + length - 100:
                run.packet(start, frame, flags=4)
    run.net_reset(reset_at, length)

    # first access, then configuration again and a sync, since the registers are back at reset values
    cycle = reset_at + length
    run.config(cycle, [read(0x0000, 9)], 0x0300, flags=1)
    resume = timeline.net_cycle(arrival_step(6, 0)) - 150
    commands = filter_commands(0, ACTIVE) + [write(0x0020, genlock_value(41, 100))]
    run.config(resume, commands, 0x0301)
    for offset, count in line_chunks()[:3]:
        start = timeline.net_cycle(arrival_step(6, offset // 16)) - 4
        data = line_bytes(3, 6, offset, count)
        run.packet(start, stream_frame(ACTIVE, run.sequence, run.media_time, [(6, offset, len(data))], data))
        run.sequence += 1
    sync_cycle = vid_cycle_at(timeline.step_time(sm.LINE_STEPS * 45 + 10))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    second = Timeline(sync_cycle, 41, 100)
    last = 0
    for line in range(6):
        last = send_line(run, second, line, 4, run.media_time)
    finish(run, max(last + 100, second.net_cycle(sm.read_step(5, 239) + 8)))
    return run


def run_genlock():
    run = Run("genlock", "back-to-back GENLOCK writes, and a net reset during play-out")
    cycle = standard_start(run, genlock_value(41, 100))
    timeline = first_sync(run, cycle, 41, 100)
    send_line(run, timeline, 0, 5, run.media_time)
    send_line(run, timeline, 1, 5, run.media_time)

    # two packets back to back, three writes in all; the last must be loaded
    cycle = timeline.net_cycle(sm.read_step(1, 239) + 10)
    cycle = run.config(cycle, [write(0x0020, genlock_value(40, 200)), write(0x0020, genlock_value(41, 300)),
                               read(0x0020)], 0x0400)
    cycle = run.config(cycle, [write(0x0020, genlock_value(41, 60)), read(0x0020)], 0x0401)
    sync_cycle = vid_cycle_at(sm.net_time(cycle + 400))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    second = Timeline(sync_cycle, 41, 60)
    for line in range(4):
        send_line(run, second, line, 6, run.media_time)

    # net reset in the middle of the second active line, with no traffic in flight
    reset_at = second.net_cycle(sm.LINE_STEPS * 42 + 150)
    run.net_reset(reset_at, 30)
    cycle = run.config(reset_at + 30, [read(0x0010, 5)], 0x0402, flags=1)

    # the video side kept (41, 60); the next sync shows it
    sync_cycle = vid_cycle_at(second.step_time(sm.LINE_STEPS * 44 + 100))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    third = Timeline(sync_cycle, 41, 60)
    finish(run, third.net_cycle(11300), skip=(0x0238,))
    return run


def run_video_reset():
    run = Run("video_reset", "video reset alone in mid-traffic, a sync in the first cycle after it ends, and "
              "play-out again at the configured genlock position")
    cycle = standard_start(run, genlock_value(41, 100))
    timeline = first_sync(run, cycle, 41, 100)
    for line in range(4):
        send_line(run, timeline, line, 7, run.media_time)

    # reset in the gap after the third packet of line 4, packets go on meanwhile
    reset_net = timeline.net_cycle(arrival_step(4, 90)) - 25
    reset_at = vid_cycle_at(sm.net_time(reset_net))
    length = 300
    run.video_reset(reset_at, length)
    release = reset_at + length
    for line in (4, 5):
        for index, (offset, count) in enumerate(line_chunks()):
            start = timeline.net_cycle(arrival_step(line, offset // 16)) - 4
            if line == 4 and index < 3 or line == 5 and index >= 4:
                continue
            data = line_bytes(7, line, offset, count)
            frame = stream_frame(ACTIVE, run.sequence, run.media_time, [(line, offset, len(data))], data)
            run.sequence += 1
            run.packet(start, frame)
    run.sync(release, run.media_time + 1)
    during = net_cycle_at(sm.vid_time(reset_at + 20))
    run.config(during + 30, [read(0x0008, 4)], 0x0500)

    # settings loaded, then the sync that restarts play-out
    after = net_cycle_at(sm.vid_time(release)) + 400
    run.config(after, [read(0x0014, 4)], 0x0501)
    sync_cycle = vid_cycle_at(sm.net_time(after + 200 + 600))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    second = Timeline(sync_cycle, 41, 100)
    last = 0
    for line in range(4):
        last = send_line(run, second, line, 8, run.media_time)
    finish(run, max(last + 100, second.net_cycle(sm.read_step(3, 239) + 8)), skip=(0x0238,))
    return run


def run_video_phase():
    run = Run("video_phase", "video reset released on each of the four clk_vid phases, first EAV against the "
              "sync")
    cycle = standard_start(run, genlock_value(41, 400))
    timeline = first_sync(run, cycle, 41, 400)
    sync_cycle = timeline.sync_cycle
    for phase in range(4):
        reset_at = sync_cycle + 1600
        release = reset_at + 20
        release += (phase - release) % 4
        run.video_reset(reset_at, release - reset_at)
        sync_cycle = release + 300
        sync_cycle += (-sync_cycle) % 4
        run.media_time += FRAME_TICKS
        run.sync(sync_cycle, run.media_time)
    # lost rows across video resets depend on slot flags that the specification leaves open
    finish(run, net_cycle_at(sm.vid_time(sync_cycle + 1600)), skip=(0x0238,))
    return run


def run_standby():
    run = Run("standby", "a standby stream interleaved with the active one, then a switch of the active filter")
    cycle = standard_start(run, genlock_value(41, 100), filters=((0, ACTIVE), (1, STANDBY)))
    timeline = first_sync(run, cycle, 41, 100)
    standby_sequence = 0x7000
    last = 0
    for line in range(4):
        last = send_line(run, timeline, line, 9, run.media_time)
        for index in (1, 5):
            offset, count = line_chunks()[index]
            start = timeline.net_cycle(arrival_step(line, offset // 16)) + 90
            data = line_bytes(10, line, offset, count)
            frame = stream_frame(STANDBY, standby_sequence, run.media_time, [(line, offset, len(data))], data)
            standby_sequence += 1
            run.packet(start, frame)

    # switch to filter 1, in force from the next frame-start message
    cycle = max(last, timeline.net_cycle(sm.read_step(3, 239))) + 100
    cycle = run.config(cycle, [write(0x0010, 1), read(0x0010, 2)], 0x0600)
    sync_cycle = vid_cycle_at(sm.net_time(cycle + 500))
    run.media_time += FRAME_TICKS
    run.sync(sync_cycle, run.media_time)
    second = Timeline(sync_cycle, 41, 100)
    run.sequence = 0x9000
    for line in range(4):
        last = send_line(run, second, line, 11, run.media_time, stream=STANDBY)
        offset, count = line_chunks()[3]
        start = second.net_cycle(arrival_step(line, offset // 16)) + 90
        data = line_bytes(12, line, offset, count)
        frame = stream_frame(ACTIVE, 0x2000 + line, run.media_time, [(line, offset, len(data))], data)
        run.packet(start, frame)
    # the jump ends the first pass while it opens rows that never arrive, so their loss is uncertain
    finish(run, max(last + 100, second.net_cycle(sm.read_step(3, 239) + 8)), skip=(0x0238,))
    return run


def run_sequence():
    run = Run("sequence", "duplicate, late, lost, reordered and far packets, the wrap at 2^32, an SSRC change")
    cycle = standard_start(run, genlock_value(41, 100))
    timeline = first_sync(run, cycle, 41, 100)
    base = 0xFFFFFFF8
    numbers = [base + slot for slot in range(64)]
    numbers[3], numbers[4] = base + 4, base + 3
    numbers[10:16] = [base + 15, base + 10, base + 11, base + 12, base + 13, base + 14]
    numbers[30] = base + 12
    numbers[45] = base + 45 + 5000
    numbers[50] = base + 50 + 100000
    for slot in range(51, 64):
        numbers[slot] = base + slot + 100000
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
    finish(run, max(last + 100, timeline.net_cycle(sm.read_step(7, 239) + 8)))
    return run


def run_parser_errors():
    run = Run("parser_errors", "header checks, VLAN tags, errored packets, malformed SRDs, filters")
    filters = ((0, ACTIVE), (2, dict(OTHER, source=OTHER["source"])))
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
        frame = stream_frame(stream, sequence, run.media_time, srds, data, pad=pad, **options)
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
}


def main(names):
    for name in names or RUNS:
        write_case(RUNS[name]())


if __name__ == "__main__":
    main(sys.argv[1:])
