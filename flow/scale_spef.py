#!/usr/bin/env python3
"""Scale the capacitances of a SPEF file."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="SPEF to read")
parser.add_argument("target", help="SPEF to write")
parser.add_argument("factor", type=float, help="factor on every ground and coupling capacitance")
args = parser.parse_args()


def scaled(line):
    head, _, value = line.rstrip("\n").rpartition(" ")
    return f"{head} {float(value) * args.factor:.6g}\n"


nets = 0
caps = 0
section = None
with open(args.source) as source, open(args.target, "w") as target:
    for line in source:
        if line.startswith("*"):
            keyword = line.split(None, 1)[0]
            if keyword == "*D_NET":
                nets += 1
                line = scaled(line)
            section = keyword
        elif section == "*CAP" and line.strip():
            caps += 1
            line = scaled(line)
        target.write(line)

if nets == 0:
    sys.exit(f"scale_spef: no *D_NET in {args.source}")
print(f"scale_spef: {nets} nets, {caps} capacitances times {args.factor} into {args.target}")
