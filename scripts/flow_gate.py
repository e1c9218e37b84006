#!/usr/bin/env python3
"""Flow gate for continuous integration."""
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--progress", required=True, help="the flow's progress file")
parser.add_argument("--logs", required=True, help="folder of the flow's stage logs")
parser.add_argument("--pending", required=True, help="the sign-off's list of open items")
parser.add_argument("--stage", default="final", help="stage whose last line is judged")
parser.add_argument("--drc", action="append", required=True, metavar="REPORT",
                    help="router violation report of the routes behind that stage, once for each")
parser.add_argument("--electrical", required=True, metavar="REPORT",
                    help="the final stage's slew, capacitance and fanout violators")
args = parser.parse_args()

failures = []

def fail(message):
    print(f"flow_gate: MISS {message}")
    failures.append(message)

# read the open items; a missing list means nothing is open
pending = []
if os.path.exists(args.pending):
    with open(args.pending) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("#"):
                pending.append(line.split()[0])
print(f"flow_gate: {len(pending)} open items in {args.pending}")

def listed(pattern):
    return any(re.search(pattern, key) for key in pending)

# count the markers of the router reports; a missing report is a miss, never a clean route
markers = 0
missing = False
for report in args.drc:
    try:
        with open(report) as stream:
            count = len(re.findall(r"^\s*violation type:", stream.read(), re.MULTILINE))
    except OSError as error:
        fail(f"no router report {report}: {error.strerror}")
        missing = True
        continue
    print(f"flow_gate: {count} markers in {report}")
    markers += count
if markers > 0 and not listed(r":routing:"):
    fail(f"{markers} markers in the router reports, and no routing item is open")

# slew, capacitance and fanout violators of the final stage; a missing report is a miss, an empty one clean
try:
    with open(args.electrical) as stream:
        violators = [line.strip() for line in stream if "(VIOLATED)" in line]
except OSError as error:
    fail(f"no electrical report {args.electrical}: {error.strerror}")
else:
    print(f"flow_gate: {len(violators)} electrical violators in {args.electrical}")
    for line in violators[:5]:
        print(f"flow_gate:   {line}")
    if violators and not listed(r":electrical"):
        fail(f"{len(violators)} electrical violators, and no electrical item is open")

# take the stage's last line of figures
line_format = re.compile(r"^\S+ \S+\s+(\S+)\s+WNS\s+(\S+)\s+TNS\s+(\S+)\s+hold\s+(\S+)\s+overflow\s+(\S+)\s+DRC\s+(\S+)\s*$")
last = None
try:
    with open(args.progress) as stream:
        for line in stream:
            match = line_format.match(line)
            if match and match.group(1) == args.stage:
                last = match
            elif not match and line.strip() and not re.match(r"^\S+ \S+\s+\S+\s+written \S+\s*$", line):
                fail(f"unparsed progress line: {line.strip()}")
except OSError as error:
    fail(f"can't read {args.progress}: {error}")
if last is None:
    fail(f"no line of stage {args.stage} in {args.progress}")
else:
    try:
        setup, total, hold = (float(last.group(index)) for index in (2, 3, 4))
        violations = int(last.group(6))
    except ValueError:
        fail(f"figures of stage {args.stage} are not numbers: {last.group(0).strip()}")
    else:
        print(f"flow_gate: {args.stage} setup {setup:+.3f} ns (TNS {total:.2f}), hold {hold:+.3f} ns, "
              f"{violations} router violations")
        if violations > 0 and not listed(r":routing:"):
            fail(f"{violations} router violations, and no routing item is open")
        if violations != markers and not missing:
            fail(f"the {args.stage} line counts {violations} router violations, the reports hold {markers}")
        if setup < 0 and not listed(r":slack:setup/"):
            fail(f"setup slack {setup:+.3f} ns, and no setup item is open")
        if hold < 0 and not listed(r":slack:hold/"):
            fail(f"hold slack {hold:+.3f} ns, and no hold item is open")

# every SDC name in every stage must match an object
logs = sorted(glob.glob(os.path.join(args.logs, "*.log")))
if not logs:
    fail(f"no stage logs in {args.logs}")
unmatched = 0
for log in logs:
    with open(log, errors="replace") as stream:
        for line in stream:
            if re.match(r"^\[WARNING STA-\d+\].*\bnot found\b", line):
                unmatched += 1
                if unmatched <= 5:
                    print(f"flow_gate: {os.path.basename(log)}: {line.strip()}")
print(f"flow_gate: {len(logs)} stage logs read, {unmatched} constraint names matched nothing")
if unmatched:
    fail(f"{unmatched} constraint names matched nothing")

if failures:
    print(f"flow_gate: FAIL, {len(failures)} misses")
    sys.exit(1)
print("flow_gate: PASS")
