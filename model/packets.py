import struct

BEAT_BYTES = 16
MIN_FRAME_BYTES = 60
CONFIG_MAGIC = 0x5344

# PIXELS AND ROWS

BLACK_Y = 0x040
BLACK_C = 0x200
ROW_BYTES = 40
ROW_PIXELS = 16
ROWS_PER_LINE = 240
LINE_PIXELS = 3840


def pack_pgroup(cb, y0, cr, y1):
    value = (cb << 30) | (y0 << 20) | (cr << 10) | y1
    return value.to_bytes(5, "big")


def unpack_pgroup(data):
    value = int.from_bytes(data, "big")
    return (value >> 30) & 0x3FF, (value >> 20) & 0x3FF, (value >> 10) & 0x3FF, value & 0x3FF


BLACK_ROW = pack_pgroup(BLACK_C, BLACK_Y, BLACK_C, BLACK_Y) * 8


def pixel_bytes(pixels):
    """Bytes of a list of (y, c) pixels, an even count, starting at an even pixel."""
    out = bytearray()
    for index in range(0, len(pixels), 2):
        (y0, cb), (y1, cr) = pixels[index], pixels[index + 1]
        out += pack_pgroup(cb, y0, cr, y1)
    return bytes(out)


# HEADERS

def ipv4_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def ip_bytes(address):
    if isinstance(address, str):
        return bytes(int(part) for part in address.split("."))
    return address.to_bytes(4, "big")


def ip_value(address):
    return int.from_bytes(ip_bytes(address), "big")


def ethernet_ipv4_udp(udp_payload, source, destination, source_port, destination_port,
                      vlan=None, ethertype=0x0800, version_ihl=0x45, flags_fragment=0x4000,
                      protocol=17, bad_checksum=False, total_length=None, udp_length=None,
                      identification=0):
    """Ethernet, IPv4 and UDP headers around a UDP payload, padded to the shortest frame."""
    frame = bytearray(bytes.fromhex("02005e100001") + bytes.fromhex("02a0c9000001"))
    if vlan is not None:
        for tag in (vlan if isinstance(vlan, (list, tuple)) else [vlan]):
            frame += struct.pack(">HH", 0x8100, tag)
    frame += struct.pack(">H", ethertype)

    udp_bytes = 8 + len(udp_payload)
    if udp_length is None:
        udp_length = udp_bytes
    if total_length is None:
        total_length = 20 + udp_bytes
    ip = bytearray(struct.pack(">BBHHHBBH", version_ihl, 0, total_length, identification,
                               flags_fragment, 64, protocol, 0))
    ip += ip_bytes(source) + ip_bytes(destination)
    checksum = ipv4_checksum(bytes(ip))
    if bad_checksum:
        checksum ^= 0x0101
    ip[10:12] = struct.pack(">H", checksum)
    frame += ip
    frame += struct.pack(">HHHH", source_port, destination_port, udp_length, 0)
    frame += udp_payload
    if len(frame) < MIN_FRAME_BYTES:
        frame += bytes(MIN_FRAME_BYTES - len(frame))
    return bytes(frame)


def rtp_payload(sequence, timestamp, ssrc, srds, data, payload_type=96, marker=0,
                version=2, padding=0, extension=0, csrc_count=0):
    """RTP header, ST 2110-20 payload header and SRD headers, then the pixel data.

    srds holds (line, offset, length) with an optional fourth field bit.
    """
    first = (version << 6) | (padding << 5) | (extension << 4) | csrc_count
    out = bytearray(struct.pack(">BBHII", first, (marker << 7) | payload_type,
                                sequence & 0xFFFF, timestamp & 0xFFFFFFFF, ssrc & 0xFFFFFFFF))
    out += struct.pack(">H", (sequence >> 16) & 0xFFFF)
    for index, srd in enumerate(srds):
        line, offset, length = srd[:3]
        field = srd[3] if len(srd) > 3 else 0
        more = 1 if index + 1 < len(srds) else 0
        out += struct.pack(">HHH", length, (field << 15) | line, (more << 15) | offset)
    out += data
    return bytes(out)


def config_payload(tag, commands, magic=CONFIG_MAGIC, trailing=b""):
    """commands holds (operation, count, address, data)."""
    out = bytearray(struct.pack(">I", (magic << 16) | tag))
    for operation, count, address, data in commands:
        out += struct.pack(">II", (operation << 24) | (count << 16) | address, data & 0xFFFFFFFF)
    return bytes(out) + trailing


# BEATS

def to_beats(frame, error=False, gaps=None):
    """Split a frame into beats: (data as int, sop, eop, empty, error, idle cycles before)."""
    beats = []
    count = (len(frame) + BEAT_BYTES - 1) // BEAT_BYTES
    for index in range(count):
        chunk = frame[index * BEAT_BYTES:(index + 1) * BEAT_BYTES]
        empty = BEAT_BYTES - len(chunk)
        chunk = chunk + bytes(empty)
        last = index == count - 1
        gap = gaps.get(index, 0) if gaps else 0
        beats.append((int.from_bytes(chunk, "big"), index == 0, last, empty if last else 0,
                      bool(error) and last, gap))
    return beats


def beats_bytes(beats):
    out = bytearray()
    for data, _sop, eop, empty, _error, _gap in beats:
        chunk = data.to_bytes(BEAT_BYTES, "big")
        out += chunk[:BEAT_BYTES - empty] if eop else chunk
    return bytes(out)
