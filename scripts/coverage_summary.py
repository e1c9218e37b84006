#!/usr/bin/env python3
"""Coverage summary"""

import argparse
import collections
import glob
import os
import sys


def read_points(paths):
    """Sum the counts of every RTL point over the runs, instances merged."""
    points = collections.Counter()
    for path in paths:
        with open(path, "rb") as handle:
            text = handle.read().decode("latin-1")
        for line in text.splitlines():
            if not line.startswith("C '"):
                continue
            body, count = line[3:].rsplit("' ", 1)
            fields = dict(item.split("\x02", 1)
                          for item in body.split("\x01")[1:])
            if "/rtl/" not in fields["f"]:
                continue
            key = (os.path.basename(fields["f"]), int(fields["l"]),
                   int(fields["n"]), fields["t"], fields["o"],
                   fields.get("S", ""))
            points[key] += int(count)
    return points


def source_lines(points):
    """Count of each source line that a line point spans."""
    lines = collections.Counter()
    for (name, line, _, kind, _, span), count in points.items():
        if kind != "line":
            continue
        for part in (span or str(line)).split(","):
            first, _, last = part.partition("-")
            for number in range(int(first), int(last or first) + 1):
                lines[(name, number)] += count
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the runs' .dat files")
    options = parser.parse_args()
    paths = sorted(glob.glob(os.path.join(options.folder, "*.dat")))
    if not paths:
        print("no coverage data in %s" % options.folder)
        return 1
    print("reading %d runs" % len(paths), flush=True)
    points = read_points(paths)
    lines = source_lines(points)

    # sum by module
    modules = collections.defaultdict(lambda: [0, 0, 0, 0])
    for (name, _, _, kind, _, _), count in points.items():
        if kind not in ("line", "branch"):
            continue
        row = modules[name]
        column = 0 if kind == "line" else 2
        row[column] += 1
        row[column + 1] += count > 0
    print("%-22s %14s %14s" % ("module", "line points", "branches"))
    for name, (line_total, line_hit, branch_total, branch_hit) in \
            sorted(modules.items()):
        print("%-22s %6d of %5d %6d of %5d" % (name, line_hit, line_total,
                                               branch_hit, branch_total))

    # report the totals and what was missed
    hit = sum(1 for count in lines.values() if count)
    print("source lines %d of %d (%.1f%%)" % (hit, len(lines),
                                            100.0 * hit / len(lines)))
    for kind in ("line", "branch"):
        total = [count for key, count in points.items() if key[3] == kind]
        reached = sum(1 for count in total if count)
        print("%s points %d of %d (%.1f%%)" % (kind, reached, len(total),
                                              100.0 * reached / len(total)))
    for (name, line, _, kind, arm, span), count in sorted(points.items()):
        if count == 0 and kind in ("line", "branch"):
            print("not reached: %s:%d %s %s" % (name, line, kind, arm))
    return 0


if __name__ == "__main__":
    sys.exit(main())
