"""Test case file check"""

import argparse
import glob
import os
import random
import re
import sys

from model import frames
from model import tc_model as tc
from model.gen_cases import HEADER

COUNTS = {"RUN": 1, "TIME": 2, "ENG": 1, "END": 1, "RST": 2, "PS": 2, "RDY": 4,
          "RX": 6, "EXP": 13, "CP": 5, "KAT": 3, "IRQ": 2, "IRQS": 3,
          "QUIET": 1, "TM": 2, "SE": 2, "CUT": 3,
          "DONE": 0}


def tokens(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise ValueError("first line is not the generated title")
    stream = []
    for line in lines[1:]:
        if line.startswith("# "):
            continue
        stream += line.split()
    return stream


def read_case(path):
    """Parse a case file the way the testbench does, from tokens alone."""
    stream = tokens(path)
    position = 0
    records = []
    frames_by_id = {}
    expects = {}

    def take(count):
        nonlocal position
        if position + count > len(stream):
            raise ValueError("file ends inside a record")
        values = [int(value, 16) for value in stream[position:position + count]]
        position += count
        return values

    done = False
    while position < len(stream):
        keyword = stream[position]
        position += 1
        if keyword not in COUNTS:
            raise ValueError("unknown keyword %r" % keyword)
        if keyword == "DONE":
            done = True
            break
        if keyword == "RUN":
            records.append(("RUN", stream[position]))
            position += 1
            continue
        fields = take(COUNTS[keyword])
        if keyword == "RX":
            ident, port, start, count, end_be, flags = fields
            pairs = take(2 * count)
            words = pairs[0::2]
            gaps = pairs[1::2]
            if any(gap < 1 for gap in gaps[:-1]) or gaps[-1] != 0:
                raise ValueError("frame %d: bad gaps" % ident)
            if words[2] != ident:
                raise ValueError("frame %d: word 2 is not the id" % ident)
            frames_by_id[ident] = (port, start, words, end_be, flags)
        elif keyword == "EXP":
            ident, must, may = fields[0:3]
            count = fields[7]
            if must & ~may:
                raise ValueError("frame %d: must outside may" % ident)
            image = take(count) if may else []
            copies = {}
            for port in range(tc.PORTS):
                if may >> port & 1:
                    if stream[position] != "CP":
                        raise ValueError("frame %d: CP missing" % ident)
                    position += 1
                    values = take(5)
                    if values[0] != port:
                        raise ValueError("frame %d: CP out of order" % ident)
                    copies[port] = values[1:]
            expects[ident] = (fields, image, copies)
        elif keyword == "KAT":
            ident = fields[0]
            count = expects[ident][0][7]
            records.append(("KAT", fields, take(count)))
        else:
            records.append((keyword, fields))
    if not done:
        raise ValueError("no DONE record")
    if position != len(stream):
        raise ValueError("tokens after DONE")
    return records, frames_by_id, expects


def patch_words(image_words, end_be, cf_offset, trailer_offset, correction,
                invert):
    image = frames.from_words(image_words, end_be)
    copy = tc.patch(image, cf_offset, trailer_offset, correction, invert)
    return frames.to_words(copy, junk=0)[0]


def package_engines():
    """ENGINES as the design's package gives it."""
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(
        __file__))), "rtl", "tc_pkg.sv")
    with open(path) as handle:
        found = re.search(r"localparam\s+int\s+ENGINES\s*=\s*(\d+)\s*;",
                          handle.read())
    if not found:
        raise ValueError("no ENGINES in tc_pkg.sv")
    return int(found.group(1))


def check_file(path, rng, engines):
    records, received, expects = read_case(path)
    base = step = None
    generated = None
    for record in records:
        if record[0] == "TIME":
            base, step = record[1]
        if record[0] == "ENG":
            generated = record[1][0]
    if generated != engines:
        raise ValueError("generated for %s engines, the package has %d"
                         % (generated, engines))
    checked = 0
    for ident, (fields, image, copies) in expects.items():
        if ident not in received:
            raise ValueError("EXP %d has no RX" % ident)
        if not fields[2]:
            continue
        port, start, words, end_be, flags = received[ident]
        (_, must, may, order, due, due_mask, due_count, count, copy_be,
         cf_offset, trailer_offset, invert, t_in) = fields
        if due_count > bin(due_mask).count("1") or (due_count == 0) != (due == 0):
            raise ValueError("frame %d: bounded copy count" % ident)
        data = frames.from_words(words, end_be)
        if flags & 2:
            data = tc.open_frame(data, cf_offset - 8)
        if t_in != (base + start * step) & tc.TIME_MASK:
            raise ValueError("frame %d: ingress time" % ident)
        overlong = len(words) > tc.FRAME_WORDS
        event = tc.classify(data, tc.Config(enable=(True, True),
                                            domain_number=(data[cf_offset - 4],
                                                           0xFF),
                                            profile_as=(
                                                data[cf_offset - 8] >> 4 == 1,
                                                False)), True)
        if event.event is None or event.event.cf_offset != cf_offset:
            raise ValueError("frame %d: correctionField offset" % ident)
        for port_out, (delay_a, ratio_a, delay_b, ratio_b) in copies.items():
            accepted = start + rng.randrange(10, 400)
            t_out = base + accepted * step
            for delay, ratio in ((delay_a, ratio_a), (delay_b, ratio_b)):
                value = tc.correction(tc.residence(t_out, t_in, delay), ratio)
                want = frames.to_words(tc.rewrite(data, event.event, value,
                                                  bool(flags & 1), overlong),
                                       junk=0)[0]
                got = patch_words(image, copy_be, cf_offset, trailer_offset,
                                  value, invert)
                if got != want:
                    raise ValueError("frame %d port %d: image and rewrite "
                                     "disagree" % (ident, port_out))
                checked += 1
    for record in records:
        if record[0] != "KAT":
            continue
        _, (ident, residence_time, ratio), words = record
        fields, image, _ = expects[ident]
        got = patch_words(image, fields[8], fields[9], fields[10],
                          tc.correction(residence_time, ratio), fields[11])
        if got != words:
            raise ValueError("known answer for frame %d disagrees" % ident)
        checked += 1
    return checked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*")
    options = parser.parse_args()
    files = options.files or sorted(glob.glob(os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
        "tests", "cases", "*.case")))
    if not files:
        print("FAIL  no case files")
        return 1
    failed = 0
    rng = random.Random(1)
    engines = package_engines()
    for path in files:
        try:
            checked = check_file(path, rng, engines)
            print("pass  %s: %d copies and known answers" % (
                os.path.basename(path), checked), flush=True)
        except (ValueError, KeyError, IndexError) as error:
            print("FAIL  %s: %s" % (os.path.basename(path), error), flush=True)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
