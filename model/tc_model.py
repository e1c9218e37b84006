"""Kutchel-TC reference model"""

import struct
from dataclasses import dataclass

from model import frames

PORTS = 10
FIRST_UPLINK = 8
DOMAINS = 2
SLOTS = 12
FRAME_WORDS = 36
SLOT_BYTES = 4 * FRAME_WORDS
TIME_MASK = 2**48 - 1
CF_MASK = 2**64 - 1
RATIO_BITS = 24

TRANSPORT_L2 = 0
TRANSPORT_IPV4 = 1
TRANSPORT_IPV6 = 2
TRANSPORT_NAMES = {TRANSPORT_L2: "l2", TRANSPORT_IPV4: "ipv4",
                   TRANSPORT_IPV6: "ipv6"}

ST_COPY_DROPPED = 0
ST_FRAME_DROPPED = 1
ST_FRAME_OVERLONG = 2
ST_LATE_COPY = 3
ST_COPY_CUT = 4
STATUS_W = 5

ADDR_INGRESS = 0x0010
ADDR_EGRESS = 0x0020
ADDR_LINK = 0x0030
ADDR_DOMAIN = 0x0040
ADDR_STATUS_CLEAR = 0x0050


def is_uplink(port):
    return port >= FIRST_UPLINK


def ratio_value(raw):
    """Signed value of a 24-bit ratio register."""
    raw &= (1 << RATIO_BITS) - 1
    return raw - (1 << RATIO_BITS) if raw >> (RATIO_BITS - 1) else raw


# registers

@dataclass(frozen=True)
class Config:
    ingress_delay: tuple = (0,) * PORTS
    egress_delay: tuple = (0,) * PORTS
    link_delay: tuple = (0,) * PORTS
    domain_number: tuple = (0, 0)
    profile_as: tuple = (False, False)
    enable: tuple = (False, False)
    rate_ratio: tuple = (0, 0)
    forward_mask: tuple = (0, 0)

    def write(self, entries):
        """Apply the entries of one good frame together; return the new
        settings and the status bits that the frame clears."""
        values = {name: list(getattr(self, name))
                  for name in self.__dataclass_fields__}
        clear = 0
        for address, value in entries:
            value &= 0xFFFFFFFF
            if ADDR_INGRESS <= address < ADDR_INGRESS + PORTS:
                values["ingress_delay"][address - ADDR_INGRESS] = value
            elif ADDR_EGRESS <= address < ADDR_EGRESS + PORTS:
                values["egress_delay"][address - ADDR_EGRESS] = value
            elif ADDR_LINK <= address < ADDR_LINK + PORTS:
                values["link_delay"][address - ADDR_LINK] = value
            elif address == ADDR_STATUS_CLEAR:
                # later entries replace earlier ones
                clear = value & 0x1F
            else:
                for domain in range(DOMAINS):
                    base = ADDR_DOMAIN + 8 * domain
                    if address == base:
                        values["domain_number"][domain] = value & 0xFF
                        values["profile_as"][domain] = bool(value >> 8 & 1)
                        values["enable"][domain] = bool(value >> 9 & 1)
                    elif address == base + 1:
                        values["rate_ratio"][domain] = value & 0xFFFFFF
                    elif address == base + 2:
                        values["forward_mask"][domain] = value & 0x3FF
        fresh = Config(**{name: tuple(items) for name, items in values.items()})
        return fresh, clear


def parse_config(port, data, error, ended=True):
    """Entries of a configuration frame, or None if it changes nothing.
    Returns (is_config, entries)."""
    data = bytes(data)
    if port != 0 or len(data) < 16:
        return False, None
    if struct.unpack_from(">H", data, 12)[0] != frames.ETH_CONFIG:
        return False, None
    if error or not ended:
        return True, None
    count = struct.unpack_from(">H", data, 14)[0]
    if 16 + 8 * count > len(data) - frames.FCS_BYTES:
        return True, None
    entries = []
    for index in range(count):
        address, _, value = struct.unpack_from(">HHI", data, 16 + 8 * index)
        entries.append((address, value))
    return True, entries


# event frames

@dataclass
class Event:
    transport: int
    vlan: bool
    header: int
    domain: int
    profile_as: bool
    message_type: int
    message_length: int
    length: int

    @property
    def cf_offset(self):
        return self.header + 8

    @property
    def trailer_offset(self):
        if self.transport == TRANSPORT_IPV6:
            return self.header + self.message_length
        return 0

    @property
    def udp_checksum_offset(self):
        if self.transport == TRANSPORT_IPV4:
            return self.header - 2
        return 0


@dataclass
class Verdict:
    event: "Event | None"
    reason: str
    header: int = 0


def locate_header(data):
    """Transport and PTP header offset from the Ethernet and IP headers alone.
    Returns (transport, vlan, header, reason)."""
    data = bytes(data)
    ethertype = struct.unpack_from(">H", data, 12)[0]
    vlan = ethertype == frames.ETH_VLAN
    shift = 4 if vlan else 0
    if vlan:
        ethertype = struct.unpack_from(">H", data, 16)[0]
    ip = 14 + shift
    if ethertype == frames.ETH_PTP:
        return TRANSPORT_L2, vlan, 14 + shift, ""
    if ethertype == frames.ETH_IPV4:
        if data[ip] != 0x45:
            return None, vlan, 0, "ipv4 version or ihl"
        if data[ip + 9] != 17:
            return None, vlan, 0, "ipv4 protocol"
        if struct.unpack_from(">H", data, ip + 6)[0] & 0x3FFF:
            return None, vlan, 0, "ipv4 fragment"
        if struct.unpack_from(">H", data, ip + 22)[0] != frames.PTP_EVENT_PORT:
            return None, vlan, 0, "udp port"
        return TRANSPORT_IPV4, vlan, 42 + shift, ""
    if ethertype == frames.ETH_IPV6:
        if data[ip] >> 4 != 6:
            return None, vlan, 0, "ipv6 version"
        if data[ip + 6] != 17:
            return None, vlan, 0, "ipv6 next header"
        if struct.unpack_from(">H", data, ip + 42)[0] != frames.PTP_EVENT_PORT:
            return None, vlan, 0, "udp port"
        return TRANSPORT_IPV6, vlan, 62 + shift, ""
    return None, vlan, 0, "ethertype %04x" % ethertype


def classify(data, config, port_up=True, port=None):
    """Classify a received frame as the Event frames section says."""
    data = bytes(data)
    if port is not None and parse_config(port, data, False)[0]:
        return Verdict(None, "configuration frame")
    transport, vlan, header, reason = locate_header(data)
    if transport is None:
        return Verdict(None, reason)
    if len(data) < header + 34:
        raise ValueError("frame ends inside its PTP header")
    shift = 4 if vlan else 0
    ptp = data[header:]
    if ptp[1] & 0xF != 2:
        return Verdict(None, "versionPTP", header)
    domain = None
    for index in range(DOMAINS):
        if config.enable[index] and config.domain_number[index] == ptp[4]:
            domain = index
            break
    if domain is None:
        return Verdict(None, "domain", header)
    sdo = ptp[0] >> 4
    message_type = ptp[0] & 0xF
    profile_as = config.profile_as[domain]
    if profile_as:
        fits = sdo == frames.SDO_AS and message_type == frames.SYNC
    else:
        fits = sdo == frames.SDO_E2E and message_type in (frames.SYNC,
                                                          frames.DELAY_REQ)
    if not fits:
        return Verdict(None, "profile", header)
    if ptp[6] & 0x02:
        return Verdict(None, "two-step", header)
    message_length = struct.unpack_from(">H", ptp, 2)[0]
    if message_length < 44:
        return Verdict(None, "messageLength", header)
    ip = 14 + shift
    if transport == TRANSPORT_L2:
        length = 14 + shift + message_length
    elif transport == TRANSPORT_IPV4:
        length = 14 + shift + struct.unpack_from(">H", data, ip + 2)[0]
    else:
        length = 54 + shift + struct.unpack_from(">H", data, ip + 4)[0]
    if max(length, 60) + 4 > SLOT_BYTES:
        return Verdict(None, "length", header)
    if transport == TRANSPORT_IPV4:
        if struct.unpack_from(">H", data, ip + 24)[0] < 8 + message_length:
            return Verdict(None, "udp length", header)
    if transport == TRANSPORT_IPV6:
        if struct.unpack_from(">H", data, ip + 44)[0] < 10 + message_length:
            return Verdict(None, "udp length", header)
    if not port_up:
        return Verdict(None, "port state", header)
    event = Event(transport, vlan, header, domain, profile_as, message_type,
                  message_length, length)
    return Verdict(event, "event", header)


# correction

def residence(t_out, t_in, delay):
    """R, the corrected residence time, modulo 2^48."""
    return (t_out - t_in + delay) & TIME_MASK


def correction(residence_time, ratio_raw):
    """C = R + floor(R * ratio / 2^32); Python's shift floors negatives."""
    residence_time &= TIME_MASK
    return residence_time + ((residence_time * ratio_value(ratio_raw)) >> 32)


def copy_delay(config, event, ingress_port, egress_port):
    """Sum of the delays that R adds for one copy."""
    total = config.ingress_delay[ingress_port] + config.egress_delay[egress_port]
    if event.profile_as:
        total += config.link_delay[ingress_port]
    return total


def field_sum(value):
    return frames.ones_sum(value.to_bytes(8, "big"))


def trailer_out(trailer, cf_in, cf_out):
    return frames.ones_add(frames.ones_add(trailer, field_sum(cf_in)),
                           0xFFFF - field_sum(cf_out))


# copies

def copy_image(data, event, overlong=False):
    """The copy as it leaves, with correctionField and trailer as received and
    the FCS zero."""
    image = bytearray(data[:SLOT_BYTES] if overlong else data)
    if event.udp_checksum_offset:
        image[event.udp_checksum_offset:event.udp_checksum_offset + 2] = b"\0\0"
    image[-4:] = b"\0\0\0\0"
    return bytes(image)


def open_frame(data, header):
    """The bytes of a frame abandoned before its end word, with zeros after
    the last word received, so that its header and an FCS can be placed. No
    copy reaches the zeros."""
    data = bytes(data)
    return data + bytes(max(4, header + 38 - len(data)))


def patch(image, cf_offset, trailer_offset, correction_value, invert):
    """Insert the corrected field, the IPv6 trailer and the FCS."""
    copy = bytearray(image)
    cf_in = int.from_bytes(copy[cf_offset:cf_offset + 8], "big")
    cf_out = (cf_in + correction_value) & CF_MASK
    copy[cf_offset:cf_offset + 8] = cf_out.to_bytes(8, "big")
    if trailer_offset:
        trailer = int.from_bytes(copy[trailer_offset:trailer_offset + 2], "big")
        copy[trailer_offset:trailer_offset + 2] = \
            trailer_out(trailer, cf_in, cf_out).to_bytes(2, "big")
    copy[-4:] = frames.fcs(copy[:-4], invert)
    return bytes(copy)


def rewrite(data, event, correction_value, error=False, overlong=False):
    """One copy of a received frame, as the Copies section says."""
    image = copy_image(data, event, overlong)
    return patch(image, event.cf_offset, event.trailer_offset,
                 correction_value, error or overlong)
