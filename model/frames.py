"""Frame building"""

import struct
import zlib

ETH_VLAN = 0x8100
ETH_PTP = 0x88F7
ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_CONFIG = 0x88B5

PTP_EVENT_PORT = 319
SYNC = 0
DELAY_REQ = 1

SDO_AS = 1
SDO_E2E = 0

MIN_FRAME = 60
FCS_BYTES = 4

PTP_MULTICAST = bytes.fromhex("011b19000000")
AS_MULTICAST = bytes.fromhex("0180c200000e")
CONFIG_DEST = bytes.fromhex("020000000000")


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def fcs(data, invert=False):
    # The FCS goes out least significant byte first, as zlib computes it.
    value = crc32(data)
    if invert:
        value ^= 0xFFFFFFFF
    return value.to_bytes(4, "little")


def ones_add(a, b):
    total = a + b
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ones_sum(data):
    data = bytes(data)
    if len(data) % 2:
        data += b"\x00"
    total = 0
    for index in range(0, len(data), 2):
        total = ones_add(total, (data[index] << 8) | data[index + 1])
    return total


def source_address(frame_id):
    return bytes([0x02, 0x00]) + struct.pack(">I", frame_id)


def ptp_message(sdo=SDO_E2E, message_type=SYNC, domain=0, correction=0,
                sequence=0, two_step=False, version=2, minor_version=0,
                message_length=None, tlv_bytes=0, flags_low=0,
                origin=0x0000_6553_F100_1234_5678):
    """PTP event message: common header, origin timestamp, optional TLV fill."""
    length = 44 + tlv_bytes
    if message_length is None:
        message_length = length
    flags_high = 0x02 if two_step else 0x00
    header = bytearray(34)
    header[0] = ((sdo & 0xF) << 4) | (message_type & 0xF)
    header[1] = ((minor_version & 0xF) << 4) | (version & 0xF)
    struct.pack_into(">H", header, 2, message_length)
    header[4] = domain & 0xFF
    header[5] = 0
    header[6] = flags_high
    header[7] = flags_low
    struct.pack_into(">Q", header, 8, correction & (2**64 - 1))
    header[20:28] = bytes.fromhex("0011 22ff fe33 4455".replace(" ", ""))
    struct.pack_into(">H", header, 28, 1)
    struct.pack_into(">H", header, 30, sequence & 0xFFFF)
    header[32] = 0 if message_type == SYNC else 1
    header[33] = 0xFD if message_type == SYNC else 0x7F
    body = origin.to_bytes(10, "big")
    fill = bytes((0x30 + index) & 0xFF for index in range(tlv_bytes))
    return bytes(header) + body + fill


def ethernet_header(destination, frame_id, ethertype, vlan=None):
    head = destination + source_address(frame_id)
    if vlan is not None:
        head += struct.pack(">HH", ETH_VLAN, vlan & 0xFFFF)
    return head + struct.pack(">H", ethertype)


def finish(frame, pad_to=MIN_FRAME, bad_fcs=False):
    """Pad to at least pad_to bytes and append the FCS."""
    frame = bytes(frame)
    if len(frame) < pad_to:
        frame += bytes((0xA0 + index) & 0xFF
                       for index in range(pad_to - len(frame)))
    return frame + fcs(frame, invert=bad_fcs)


def layer2_frame(message, frame_id, vlan=None, pad_to=MIN_FRAME,
                 destination=PTP_MULTICAST, ethertype=ETH_PTP):
    return finish(ethernet_header(destination, frame_id, ethertype, vlan)
                  + message, pad_to)


def ipv4_frame(message, frame_id, vlan=None, pad_to=MIN_FRAME,
               destination_port=PTP_EVENT_PORT, protocol=17, ihl=5,
               fragment=0x4000, udp_extra=0, total_extra=0,
               udp_checksum=True):
    """UDP/IPv4; fragment holds the flags and offset field (DF set by default)."""
    options = bytes(4 * (ihl - 5))
    udp_length = 8 + len(message) + udp_extra
    total_length = 4 * ihl + udp_length + total_extra
    source = bytes([192, 168, 1, frame_id & 0xFF])
    target = bytes([224, 0, 1, 129])
    ip = bytearray(struct.pack(">BBHHHBBH4s4s", 0x40 | ihl, 0, total_length,
                               frame_id & 0xFFFF, fragment, 1, protocol, 0,
                               source, target) + options)
    struct.pack_into(">H", ip, 10, 0xFFFF - ones_sum(ip))
    payload = message + bytes(udp_extra)
    udp = bytearray(struct.pack(">HHHH", PTP_EVENT_PORT, destination_port,
                                udp_length, 0) + payload)
    if udp_checksum:
        pseudo = source + target + struct.pack(">BBH", 0, 17, udp_length)
        value = 0xFFFF - ones_sum(pseudo + udp)
        struct.pack_into(">H", udp, 6, value or 0xFFFF)
    body = bytes(ip) + bytes(udp) + bytes(total_extra)
    return finish(ethernet_header(PTP_MULTICAST, frame_id, ETH_IPV4, vlan)
                  + body, pad_to)


def ipv6_frame(message, frame_id, vlan=None, pad_to=MIN_FRAME,
               destination_port=PTP_EVENT_PORT, next_header=17, version=6,
               trailer=0x0000, udp_extra=0):
    """UDP/IPv6 with the two-byte trailer after the message and a right checksum."""
    udp_length = 8 + len(message) + 2 + udp_extra
    source = bytes.fromhex("fe80000000000000020000fffe000000")[:12] \
        + struct.pack(">I", frame_id)
    target = bytes.fromhex("ff0200000000000000000000" "0000006b")
    ip = struct.pack(">IHBB16s16s", (version << 28) | (0x0 << 20) | 0x12345,
                     udp_length, next_header, 1, source, target)
    payload = message + struct.pack(">H", trailer) + bytes(udp_extra)
    udp = bytearray(struct.pack(">HHHH", PTP_EVENT_PORT, destination_port,
                                udp_length, 0) + payload)
    pseudo = source + target + struct.pack(">IxxxB", udp_length, 17)
    value = 0xFFFF - ones_sum(pseudo + udp)
    struct.pack_into(">H", udp, 6, value or 0xFFFF)
    return finish(ethernet_header(PTP_MULTICAST, frame_id, ETH_IPV6, vlan)
                  + ip + bytes(udp), pad_to)


def udp_checksum_ok(frame):
    """Check the UDP checksum of an untagged or tagged UDP/IPv6 or IPv4 frame."""
    frame = bytes(frame)
    vlan = 4 if struct.unpack_from(">H", frame, 12)[0] == ETH_VLAN else 0
    ethertype = struct.unpack_from(">H", frame, 12 + vlan)[0]
    ip = 14 + vlan
    if ethertype == ETH_IPV6:
        udp_length = struct.unpack_from(">H", frame, ip + 4)[0]
        pseudo = frame[ip + 8:ip + 40] + struct.pack(">IxxxB", udp_length, 17)
        udp = frame[ip + 40:ip + 40 + udp_length]
    else:
        udp_start = ip + 4 * (frame[ip] & 0xF)
        udp_length = struct.unpack_from(">H", frame, udp_start + 4)[0]
        if struct.unpack_from(">H", frame, udp_start + 6)[0] == 0:
            return True
        pseudo = frame[ip + 12:ip + 20] + struct.pack(">BBH", 0, 17, udp_length)
        udp = frame[udp_start:udp_start + udp_length]
    return ones_sum(pseudo + udp) == 0xFFFF


def config_frame(entries, frame_id, count=None, pad_to=MIN_FRAME,
                 vlan=None, truncate_entries=0):
    """Configuration frame; count overrides N, truncate_entries drops entries
    from the end of the body while N still counts them."""
    body = b""
    for address, value in entries:
        body += struct.pack(">HHI", address, 0, value & 0xFFFFFFFF)
    if truncate_entries:
        body = body[:len(body) - 8 * truncate_entries]
    if count is None:
        count = len(entries)
    head = ethernet_header(CONFIG_DEST, frame_id, ETH_CONFIG, vlan)
    frame = head + struct.pack(">H", count) + body
    # pad with bytes that could never pass for a further entry
    if len(frame) < pad_to:
        frame += bytes([0xEE]) * (pad_to - len(frame))
    return frame + fcs(frame)


def to_words(frame, junk=0x5A):
    """Split a frame into 32-bit words; return the words and the end word's be."""
    frame = bytes(frame)
    tail = len(frame) % 4
    end_be = {0: 0xF, 1: 0x8, 2: 0xC, 3: 0xE}[tail]
    if tail:
        # zero padding where no junk is asked for, as on transmit
        frame += bytes([(junk ^ (index * 0x11)) if junk else 0 for index in range(4 - tail)])
    words = [int.from_bytes(frame[index:index + 4], "big")
             for index in range(0, len(frame), 4)]
    return words, end_be


def from_words(words, end_be):
    data = b"".join(word.to_bytes(4, "big") for word in words)
    drop = {0xF: 0, 0xE: 1, 0xC: 2, 0x8: 3}[end_be]
    return data[:len(data) - drop] if drop else data
