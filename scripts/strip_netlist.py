#!/usr/bin/env python3
"""Netlist copy for the equivalence check of the routed design."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--drop-cells", default=r"sg13g2_(fill|decap|antennanp)\w*",
                    help="cells with no logic function, as a regular expression")
parser.add_argument("--drop-output", action="append", default=[],
                    help="an output port that becomes an internal wire")
args = parser.parse_args()

cell = re.compile(r"^\s*(" + args.drop_cells + r")\s+\S+\s*\(")
dropped = 0
outputs = 0
with open(args.source) as source, open(args.target, "w") as target:
    skipping = False
    header = True
    for line in source:
        # leave out physical-only instances, which may span several lines
        if skipping:
            if line.rstrip().endswith(");"):
                skipping = False
            continue
        if cell.match(line):
            dropped += 1
            skipping = not line.rstrip().endswith(");")
            continue

        # turn the named outputs into wires and take them off the port list
        if header:
            for port in args.drop_output:
                if re.match(r"^\s*" + port + r",\s*$", line):
                    line = ""
                    break
                declared = re.match(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + port + r";", line)
                if declared:
                    line = f"{declared.group(1)}wire{declared.group(2) or ''} {port};\n"
                    outputs += 1
                    break
            if line.strip().startswith("assign") or re.match(r"^\s*sg13g2_|^\s*RM_IHPSG13_", line):
                header = False
        target.write(line)

print(f"strip_netlist: {dropped} physical-only cells left out, {outputs} outputs made wires")
if outputs != len(args.drop_output):
    print("strip_netlist: FAIL, not every named output was found", file=sys.stderr)
    sys.exit(1)
