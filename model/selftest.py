"""Reference model self-test"""

import argparse
import struct
import sys

from model import frames
from model import run_model
from model import tc_model as tc

FAILURES = []
BREAK = set()


def check(name, got, want):
    if got == want:
        print("pass  %s" % name)
    else:
        print("FAIL  %s: got %r, want %r" % (name, got, want))
        FAILURES.append(name)


def settings(profile_as=(False, True), numbers=(0, 5), ratio=(0, 0),
             mask=(0x3FF, 0x3FF)):
    entries = []
    for domain in range(2):
        base = tc.ADDR_DOMAIN + 8 * domain
        entries.append((base, numbers[domain] | profile_as[domain] << 8
                        | 1 << 9))
        entries.append((base + 1, ratio[domain]))
        entries.append((base + 2, mask[domain]))
    return tc.Config().write(entries)[0]


def build(transport, vlan, sdo, message_type, domain, ident=7, **options):
    tlv = 28 if sdo == frames.SDO_AS else 0
    message = frames.ptp_message(sdo=sdo, message_type=message_type,
                                 domain=domain, correction=0x0123_4567_89AB,
                                 sequence=ident, tlv_bytes=tlv, **options)
    tag = 0x2064 if vlan else None
    if transport == tc.TRANSPORT_L2:
        return frames.layer2_frame(message, ident, tag)
    if transport == tc.TRANSPORT_IPV4:
        return frames.ipv4_frame(message, ident, tag)
    return frames.ipv6_frame(message, ident, tag, trailer=0x5A5A)


def test_crc():
    text = b"123456780" if "crc" in BREAK else b"123456789"
    check("crc32 of 123456789", frames.crc32(text), 0xCBF43926)
    frame = frames.layer2_frame(frames.ptp_message(), 1)
    check("fcs residue", frames.crc32(frame), 0x2144DF1C)
    check("fcs byte order", frame[-4:],
          frames.crc32(frame[:-4]).to_bytes(4, "little"))


def test_correction():
    ratio = 0x000001 if "floor" in BREAK else 0xFFFFFF
    check("floor of -1/2^32", tc.correction(1, ratio), 0)
    check("floor, R = 2^32 + 1, ratio -1",
          tc.correction(2**32 + 1, 0xFFFFFF), 2**32 - 1)
    check("floor, R = 2^32, ratio -1", tc.correction(2**32, 0xFFFFFF),
          2**32 - 1)
    check("floor, R = 3, ratio -3", tc.correction(3, 0xFFFFFD), 2)
    check("ratio +1, R = 2^32 + 1", tc.correction(2**32 + 1, 1), 2**32 + 2)
    check("ratio at its low limit", tc.correction(2**32, 0x800000),
          2**32 - 2**23)
    check("ratio at its high limit", tc.correction(2**32, 0x7FFFFF),
          2**32 + 2**23 - 1)
    check("largest R, ratio -1", tc.correction(tc.TIME_MASK, 0xFFFFFF),
          tc.TIME_MASK - 2**16)
    t_in = 2**48 - 3 if "wrap" not in BREAK else 2**48 - 4
    check("R wraps at 2^48", tc.residence(5, t_in, 0), 8)
    check("R ignores time bits above 48",
          tc.residence(0xABCD_0000_0000_0010, 0x1234_0000_0000_0008, 0), 8)
    check("R wraps with the delays",
          tc.residence(2**48 - 16, 0, 0x20), 0x10)
    check("R is unsigned", tc.residence(0, 1, 0), tc.TIME_MASK)
    check("correctionField wraps at 2^64",
          (tc.CF_MASK + tc.correction(5, 0)) & tc.CF_MASK, 4)


def test_ipv6_trailer():
    for vlan in (False, True):
        data = build(tc.TRANSPORT_IPV6, vlan, frames.SDO_E2E, frames.SYNC, 0)
        check("ipv6 checksum on receive, vlan %d" % vlan,
              frames.udp_checksum_ok(data), True)
        event = tc.classify(data, settings(), True, 3).event
        for residence_time in (0, 1, 0xFFFF, 0x1234_5678_9ABC, tc.TIME_MASK):
            for ratio in (0, 0x7FFFFF, 0x800000, 0xFFFFFF):
                value = tc.correction(residence_time, ratio)
                copy = tc.rewrite(data, event, value)
                if "ipv6" in BREAK:
                    copy = bytearray(copy)
                    copy[event.trailer_offset] ^= 1
                check("ipv6 checksum after R=%x ratio=%06x vlan %d"
                      % (residence_time, ratio, vlan),
                      frames.udp_checksum_ok(copy), True)
    # a correctionField that wraps
    message = frames.ptp_message(correction=tc.CF_MASK - 3)
    data = frames.ipv6_frame(message, 9, trailer=0xFFFF)
    event = tc.classify(data, settings(), True, 3).event
    copy = tc.rewrite(data, event, 10)
    check("ipv6 checksum across the 2^64 wrap", frames.udp_checksum_ok(copy),
          True)
    check("correctionField after the wrap",
          int.from_bytes(copy[event.cf_offset:event.cf_offset + 8], "big"), 6)


def test_rewrite():
    data = build(tc.TRANSPORT_IPV4, False, frames.SDO_E2E, frames.SYNC, 0)
    event = tc.classify(data, settings(), True, 3).event
    copy = tc.rewrite(data, event, 0x10000)
    check("ipv4 udp checksum zero", copy[event.header - 2:event.header], b"\0\0")
    check("ipv4 correctionField", copy[event.cf_offset:event.cf_offset + 8],
          (0x0123_4567_89AB + 0x10000).to_bytes(8, "big"))
    check("fcs recomputed", frames.crc32(copy), 0x2144DF1C)
    inverted = tc.rewrite(data, event, 0x10000, error=True)
    check("fcs inverted after rx_err", inverted[-4:],
          bytes(value ^ 0xFF for value in copy[-4:]))
    check("other bytes kept", copy[:event.header - 2], data[:event.header - 2])
    long_data = frames.layer2_frame(frames.ptp_message(), 3, pad_to=200)
    event = tc.classify(long_data, settings(), True, 3).event
    copy = tc.rewrite(long_data, event, 0, overlong=True)
    check("over-long copy length", len(copy), 144)
    check("over-long fcs over 140 bytes", copy[-4:],
          frames.fcs(long_data[:140], invert=True))


def test_classification():
    config = settings()
    offsets = {tc.TRANSPORT_L2: 14, tc.TRANSPORT_IPV4: 42,
               tc.TRANSPORT_IPV6: 62}
    for transport in offsets:
        for vlan in (False, True):
            for sdo, message_type, domain in ((frames.SDO_E2E, frames.SYNC, 0),
                                              (frames.SDO_E2E,
                                               frames.DELAY_REQ, 0),
                                              (frames.SDO_AS, frames.SYNC, 5)):
                data = build(transport, vlan, sdo, message_type, domain)
                verdict = tc.classify(data, config, True, 3)
                name = "%s vlan %d sdo %d type %d" % (
                    tc.TRANSPORT_NAMES[transport], vlan, sdo, message_type)
                header = offsets[transport] + (4 if vlan else 0)
                if "classify" in BREAK:
                    header += 4
                check("event: " + name,
                      (verdict.reason, verdict.event and verdict.event.header,
                       verdict.event and verdict.event.domain),
                      ("event", header, 1 if sdo == frames.SDO_AS else 0))
    wrong = {
        "two-step": build(tc.TRANSPORT_L2, False, 0, 0, 0, two_step=True),
        "versionPTP": build(tc.TRANSPORT_L2, False, 0, 0, 0, version=1),
        "domain": build(tc.TRANSPORT_L2, False, 0, 0, 3),
        "profile": build(tc.TRANSPORT_L2, False, 1, 1, 5),
        "messageLength": build(tc.TRANSPORT_L2, False, 0, 0, 0,
                               message_length=43),
    }
    for reason, data in wrong.items():
        check("not event: " + reason, tc.classify(data, config, True, 3).reason,
              reason)
    message = frames.ptp_message()
    cases = {
        "udp port": frames.ipv4_frame(message, 1, destination_port=320),
        "ipv4 fragment": frames.ipv4_frame(message, 1, fragment=0x2000),
        "ipv4 version or ihl": frames.ipv4_frame(message, 1, ihl=6),
        "ipv4 protocol": frames.ipv4_frame(message, 1, protocol=6),
        "ipv6 next header": frames.ipv6_frame(message, 1, next_header=6),
        "ethertype 88f8": frames.layer2_frame(message, 1, ethertype=0x88F8),
        "ethertype 8100": frames.finish(
            frames.ethernet_header(frames.PTP_MULTICAST, 1, frames.ETH_VLAN,
                                   0x0100) + struct.pack(">HH", 0x0200, 0x88F7)
            + message),
    }
    for reason, data in cases.items():
        check("not event: " + reason, tc.classify(data, config, True, 3).reason,
              reason)
    check("ipv4 with DF set is an event",
          tc.classify(frames.ipv4_frame(message, 1, fragment=0x4000), config,
                      True, 3).reason, "event")
    check("ipv4 with offset 1 is not",
          tc.classify(frames.ipv4_frame(message, 1, fragment=0x0001), config,
                      True, 3).reason, "ipv4 fragment")
    # length limit, 140 bytes before the FCS
    fits = frames.layer2_frame(frames.ptp_message(tlv_bytes=82), 1)
    over = frames.layer2_frame(frames.ptp_message(tlv_bytes=83), 1)
    check("L = 140 fits", tc.classify(fits, config, True, 3).reason, "event")
    check("L = 141 does not", tc.classify(over, config, True, 3).reason,
          "length")
    short_udp = frames.ipv4_frame(message, 1, udp_extra=0)
    data = bytearray(short_udp)
    struct.pack_into(">H", data, 38, 8 + 43)
    check("udp length short", tc.classify(bytes(data), config, True, 3).reason,
          "udp length")
    ipv6 = bytearray(frames.ipv6_frame(message, 1))
    struct.pack_into(">H", ipv6, 58, 8 + 44 + 1)
    check("ipv6 udp length without trailer",
          tc.classify(bytes(ipv6), config, True, 3).reason, "udp length")
    check("port state low", tc.classify(fits, config, False, 3).reason,
          "port state")
    config_data = frames.config_frame([(0x10, 1)], 1)
    check("configuration frame on port 0",
          tc.classify(config_data, config, True, 0).reason,
          "configuration frame")
    check("domain 0 tried first",
          tc.classify(build(tc.TRANSPORT_L2, False, 0, 0, 4),
                      settings(numbers=(4, 4), profile_as=(False, False)),
                      True, 3).event.domain, 0)
    check("disabled domain", tc.classify(
        build(tc.TRANSPORT_L2, False, 0, 0, 0), tc.Config(), True, 3).reason,
        "domain")


def test_config():
    entries = [(0x0010, 5), (0x0010, 6), (0x0042, 0xFFFF), (0x0041, 0x1234567),
               (0x0043, 9), (0x001A, 9), (0x0050, 0x1F)]
    data = frames.config_frame(entries, 1)
    is_config, parsed = tc.parse_config(0, data, False)
    config, clear = tc.Config().write(parsed)
    check("later entry wins", config.ingress_delay[0], 6)
    check("forward mask width", config.forward_mask[0], 0x3FF)
    check("ratio width", config.rate_ratio[0], 0x234567)
    check("status clear", clear, 0x1F)
    check("rx_err refuses", tc.parse_config(0, data, True), (True, None))
    check("other port ignored", tc.parse_config(1, data, False), (False, None))
    short = frames.config_frame([(0x10, 1)] * 8, 1, truncate_entries=1)
    check("entries short", tc.parse_config(0, short, False), (True, None))
    tagged = frames.config_frame([(0x10, 1)], 1, vlan=1)
    check("tagged is no configuration", tc.parse_config(0, tagged, False),
          (False, None))


def test_run():
    scenario = run_model.Scenario("selftest", end=900)
    scenario.reset(0, 8)
    scenario.set_ports(0, 0x3FF)
    entries = [(0x0040, 0x200), (0x0042, 0x3FF), (0x0018, 0x100),
               (0x0021, 0x200)]
    scenario.add(0, 20, lambda ident: frames.config_frame(entries, ident))
    sync = scenario.add(8, 200, lambda ident: frames.layer2_frame(
        frames.ptp_message(sequence=ident), ident))
    model = run_model.RunModel(scenario)
    expect = model.expect[sync.ident]
    check("run: destinations", (expect.must, expect.may), (0x2FF, 0x2FF))
    check("run: delays to port 1", expect.copies[1].params[0], (0x300, 0))
    check("run: cut-through bound", expect.due,
          sync.word_cycle(29) + run_model.DUE_CYCLES)
    check("run: copies owed the bound", (expect.due_mask, expect.due_count),
          (0x2FF, run_model.ENGINES))
    check("run: irq stays low", model.irq_at(800), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--break", dest="broken", action="append", default=[],
                        choices=["crc", "floor", "wrap", "ipv6", "classify"],
                        help="feed a known-wrong input to show a failure")
    options = parser.parse_args()
    BREAK.update(options.broken)
    for test in (test_crc, test_correction, test_ipv6_trailer, test_rewrite,
                 test_classification, test_config, test_run):
        print("-- %s" % test.__name__)
        test()
    if FAILURES:
        print("%d checks failed" % len(FAILURES))
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
