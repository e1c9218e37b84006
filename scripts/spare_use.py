#!/usr/bin/env python3
"""Spare cells in use by each ECO"""
import re
import sys
from collections import defaultdict


def read_reports(paths):
    """Spare name, cell and the gate it stands for, from the ECO stages' spare reports."""
    used = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) < 5 or not fields[0].startswith("spare_"):
                    continue
                used[fields[0]] = (fields[1], fields[2], fields[3])
    return used


def read_nets(path, spares):
    """The spares on each net of the DEF, tie, clock, reset and scan enable nets aside."""
    nets = defaultdict(set)
    pins = defaultdict(set)
    in_nets = False
    name = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if inst in spares:
                    nets[name].add(inst)
                    pins[name].add(pin)
    return {net: members for net, members in nets.items() if not pins[net] & {"CLK", "RESET_B", "SCE"}
            and not re.match(r"spare_\d+_(low_\d+|high)$", net)}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spare_use.py LIMIT LAYOUT.def SPARES.rpt...")
    limit = int(sys.argv[1])
    used = read_reports(sys.argv[3:])
    if not used:
        sys.exit("spare_use: FAIL, no spare in the reports")
    nets = read_nets(sys.argv[2], set(used))

    # join spares that share a net, then name each group by the ECO whose gates it holds
    parent = {spare: spare for spare in used}

    def find(spare):
        while parent[spare] != spare:
            parent[spare] = parent[parent[spare]]
            spare = parent[spare]
        return spare

    for members in nets.values():
        members = sorted(members)
        for other in members[1:]:
            parent[find(other)] = find(members[0])
    kinds = defaultdict(set)
    for spare, (cell, gate, part) in used.items():
        if part in ("BOOST", "STRONG"):
            continue
        kind = "uplink precedence" if gate.startswith(("eco_uplink", "eco_eligible", "eco_scan")) else "late copy"
        kinds[find(spare)].add(kind)
    counts = defaultdict(int)
    for spare in used:
        group = kinds.get(find(spare), set())
        counts[" and ".join(sorted(group)) if group else "neither"] += 1
    print("spare_use: %d spares in use" % len(used))
    failed = False
    for kind in sorted(counts):
        over = kind != "late copy" and kind != "uplink precedence" or counts[kind] > limit
        failed |= over
        print("spare_use: %-20s %4d%s" % (kind, counts[kind], "  MISS" if over else ""))
    if failed:
        sys.exit("spare_use: FAIL, an ECO over %d spares, or spares shared or of neither ECO" % limit)
    print("spare_use: PASS, each ECO at most %d spares" % limit)


if __name__ == "__main__":
    main()
