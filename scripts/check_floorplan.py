#!/usr/bin/env python3
"""Floorplan and scan check of Kutchel-TC"""
import argparse
import math
import os
import re
import sys

TWINS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|inv)")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ORIENT = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180", "W": "R90", "E": "R270", "FW": "MYR90", "FE": "MXR90"}


class Check:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def __call__(self, ok, text):
        self.count += 1
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {text}", flush=True)
        return ok


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def statements(path, sections):
    """Yield (section, tokens) for each statement of the named DEF sections and the header."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] in sections and len(words) >= 2 and words[1] != ";" and words[0] != "END":
                    section = words[0]
                    continue
                if words[0] in ("DIEAREA", "UNITS", "ROW"):
                    buffer.extend(words)
                    if stripped.endswith(";"):
                        yield "HEADER", buffer
                        buffer = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                buffer = []
                continue
            buffer.extend(words)
            if stripped.endswith(";"):
                yield section, buffer
                buffer = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path, want_nets):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "special": [], "nets": {}}
    sections = {"COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"} | ({"NETS"} if want_nets else set())
    for section, tokens in statements(path, sections):
        if section == "HEADER":
            if tokens[0] == "UNITS":
                design["dbu"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                numbers = [int(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif tokens[0] == "ROW":
                design["rows"].append((int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[11])))
        elif section == "COMPONENTS" and tokens[0] == "-":
            name, master = unescape(tokens[1]), tokens[2]
            place = None
            for key in ("PLACED", "FIXED", "FIRM", "COVER"):
                if key in tokens:
                    index = tokens.index(key)
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            design["components"][name] = (master, place)
        elif section == "PINS" and tokens[0] == "-":
            name = unescape(tokens[1])
            layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else None
            place = None
            for key in ("PLACED", "FIXED", "COVER"):
                if key in tokens:
                    index = tokens.index(key)
                    place = (int(tokens[index + 2]), int(tokens[index + 3]))
            design["pins"][name] = (layer, place)
        elif section == "BLOCKAGES" and tokens[0] == "-" and tokens[1] == "PLACEMENT":
            numbers = [int(t) for t in tokens if re.fullmatch(r"-?\d+", t)]
            design["blockages"].append(("SOFT" in tokens, tuple(numbers[:4])))
        elif section == "SPECIALNETS" and tokens[0] == "-":
            design["special"].append(tokens)
        elif section == "NETS" and tokens[0] == "-":
            name = unescape(tokens[1])
            terms = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                terms.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
                index += 4
            layers = set()
            if "ROUTED" in tokens:
                for token in tokens:
                    if token in LAYERS:
                        layers.add(token)
            design["nets"][name] = (terms, layers)
    return design


def sram_ports(names):
    numbers = {name: [int(n) for n in re.findall(r"\d+", name)] for name in names}
    count = len(next(iter(numbers.values())))
    for position in range(count):
        values = [numbers[name][position] for name in names if len(numbers[name]) == count]
        if sorted(values) == list(range(10)) and len(values) == len(names):
            return {numbers[name][position]: name for name in names}
    return None


def tm2_shapes(special, dbu):
    """Rectangles (x1, y1, x2, y2, net) of TopMetal2 special wires."""
    shapes = []
    for tokens in special:
        net = tokens[1]
        index = 0
        while index < len(tokens):
            if tokens[index] == "TopMetal2" and index + 1 < len(tokens) and re.fullmatch(r"\d+", tokens[index + 1]):
                width = int(tokens[index + 1])
                points = []
                cursor = index + 2
                while cursor < len(tokens) and tokens[cursor] not in ("NEW", ";"):
                    if tokens[cursor] == "(":
                        x, y = tokens[cursor + 1], tokens[cursor + 2]
                        last = points[-1] if points else (0, 0)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                        cursor += 4
                    else:
                        cursor += 1
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    half = width // 2
                    if y1 == y2:
                        shapes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half, net))
                    else:
                        shapes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2), net))
                index = cursor
            else:
                index += 1
    return shapes


def tm2_violations(shapes, dbu):
    """Pairs of TopMetal2 lines wider than 5 um closer than 5 um over a parallel run above 50 um."""
    wide, run, gap = 5.0 * dbu, 50.0 * dbu, 5.0 * dbu
    faults = []
    for direction in (0, 1):
        lines = []
        for x1, y1, x2, y2, net in shapes:
            horizontal = (x2 - x1) >= (y2 - y1)
            if horizontal != (direction == 0):
                continue
            if direction == 0:
                lines.append((y1, y2, x1, x2, net))
            else:
                lines.append((x1, x2, y1, y2, net))
        lines.sort()
        for i, (a1, a2, b1, b2, net) in enumerate(lines):
            for c1, c2, d1, d2, other in lines[i + 1:]:
                if c1 - a2 >= gap:
                    break
                overlap = min(b2, d2) - max(b1, d1)
                spacing = c1 - a2
                if spacing > 0 and overlap > run and max(a2 - a1, c2 - c1) > wide and spacing < gap:
                    faults.append((net, other, spacing / dbu, overlap / dbu))
    return faults


def fanout(net, pins_of_net, net_of_pin, masters):
    """Terminals behind a net, with the number of inverters passed, through what repair put in."""
    terms, stack, seen = [], [(net, 0)], set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in pins_of_net.get(current, []):
            master = masters.get(inst, "")
            if inst != "PIN" and pin == "A" and PASS_THROUGH.match(master):
                inverting = "_inv_" in master
                following = net_of_pin.get((inst, "Y" if inverting else "X"))
                if following:
                    stack.append((following, inversions + inverting))
            else:
                terms.append((inst, pin, inversions))
    return terms


def trace_chain(pins_of_net, net_of_pin, masters, start_pin, end_pin):
    """Scan flops from a scan input port to its output port."""
    net = net_of_pin.get(("PIN", start_pin))
    flops = []
    inverted = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        terms = fanout(net, pins_of_net, net_of_pin, masters)
        scd = [(inst, inversions) for inst, pin, inversions in terms if pin == "SCD"]
        ends = [inversions for inst, pin, inversions in terms if (inst, pin) == ("PIN", end_pin)]
        if not scd and ends:
            return flops, inverted + ends[0] % 2, True
        if len(scd) != 1:
            return flops, inverted, False
        flops.append(scd[0][0])
        inverted += scd[0][1] % 2
        net = net_of_pin.get((scd[0][0], "Q"))
    return flops, inverted, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    args = parser.parse_args()
    check = Check()

    for path in (args.settings, args.floorplan, args.placed):
        if not os.path.isfile(path):
            print(f"FAIL  missing {path}")
            return 1
    if "PDK_ROOT" not in os.environ:
        print("FAIL  PDK_ROOT is not set, so the cell sizes cannot be read")
        return 1

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram_master = settings["sram_master"]
    sizes = read_sizes([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
                        os.path.join(kit, "sg13g2_sram", "lef", sram_master + ".lef")])
    print(f"reading {args.floorplan}", flush=True)
    floorplan = read_def(args.floorplan, want_nets=False)
    print(f"reading {args.placed}", flush=True)
    placed = read_def(args.placed, want_nets=True)
    dbu = placed["dbu"]

    # outline and utilization at the floorplan
    rows = floorplan["rows"]
    row_x = [r[0] for r in rows]
    row_y = [r[1] for r in rows]
    row_end = [r[0] + r[2] * r[3] for r in rows]
    site_h = sizes.get("sg13g2_inv_1", (0, 3.78))[1] * dbu
    core = (min(row_x), min(row_y), max(row_end), max(row_y) + site_h)
    core_w, core_h = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    die = floorplan["die"]
    unknown = sorted({m for m, _ in floorplan["components"].values() if m not in sizes})
    check(not unknown, f"every master has a LEF size (unknown: {unknown[:5]})")
    area = sum(sizes[m][0] * sizes[m][1] for m, _ in floorplan["components"].values() if m in sizes)
    utilization = area / (core_w * core_h)
    target = float(settings["target_utilization"])
    check(abs(utilization - target) <= 0.02,
          f"utilization at the floorplan {100 * utilization:.1f}% within 2 points of {100 * target:.0f}%")
    aspect = core_w / core_h
    check(abs(aspect - float(settings["aspect_ratio"])) <= 0.05,
          f"core {core_w:.2f} x {core_h:.2f} um, aspect {aspect:.3f} near {settings['aspect_ratio']}")
    margins = [(core[0] - die[0]) / dbu, (core[1] - die[1]) / dbu, (die[2] - core[2]) / dbu, (die[3] - core[3]) / dbu]
    check(min(margins) >= 20.0, f"core at least 20 um inside the die (margins {', '.join(f'{m:.2f}' for m in margins)})")
    check(placed["die"] == die, "placed die equals the floorplan's")
    if settings.get("die_width", "").strip('"{}'):
        held = (float(settings["die_width"]), float(settings["die_height"]))
        size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
        check(all(abs(a - b) < 0.005 for a, b in zip(size, held)),
              f"die {size[0]:.2f} x {size[1]:.2f} um equals the held outline {held[0]:.2f} x {held[1]:.2f} um")

    # SRAM columns, rows and orientation
    srams = {n: c for n, c in placed["components"].items() if c[0] == sram_master}
    check(len(srams) == 10, f"10 instances of {sram_master} (found {len(srams)})")
    by_port = sram_ports(list(srams)) if len(srams) == 10 else None
    check(by_port is not None, "SRAM names carry port indices 0 to 9")
    sram_w, sram_h = (v * dbu for v in sizes[sram_master])
    halo = float(settings["sram_halo"]) * dbu
    boxes = {}
    if by_port:
        for port, name in sorted(by_port.items()):
            _, place = srams[name]
            if place is None:
                check(False, f"SRAM {port} is placed")
                continue
            x, y, orient = place
            boxes[port] = (x, y, x + sram_w, y + sram_h, ORIENT.get(orient, orient))
        west = [boxes[p] for p in range(5) if p in boxes]
        east = [boxes[p] for p in range(5, 10) if p in boxes]
        check(all(abs(b[0] - core[0]) <= halo for b in west), "SRAMs 0 to 4 flush with the west core edge")
        check(all(abs(core[2] - b[2]) <= halo for b in east), "SRAMs 5 to 9 flush with the east core edge")
        for column, ports in (("west", range(5)), ("east", range(5, 10))):
            stack = [boxes[p] for p in ports if p in boxes]
            check(all(a[1] < b[1] for a, b in zip(stack, stack[1:])), f"{column} column rises in port order")
            orients = [b[4] for b in stack]
            check(orients == ["MX", "R0", "MX", "R0", "MX"],
                  f"{column} column orientations {' '.join(orients)} face pins across each channel")
            channels = [(stack[1][1] - stack[0][3]) / dbu, (stack[3][1] - stack[2][3]) / dbu, (core[3] - stack[4][3]) / dbu]
            minimum = float(settings["channel_min"])
            check(min(channels) >= minimum,
                  f"{column} pin channels {', '.join(f'{c:.1f}' for c in channels)} um at least {minimum:.0f}")
            band = (stack[0][1] - core[1]) / dbu
            check(band >= float(settings["south_band"]) - 1.0, f"{column} south band {band:.1f} um, at least {settings['south_band']}")

    # keep-outs: hard halos around every SRAM, soft blockages at the channel mouths
    hard = [b for soft, b in placed["blockages"] if not soft]
    soft = [b for soft, b in placed["blockages"] if soft]
    for port, box in sorted(boxes.items()):
        want = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        covered = any(b[0] <= want[0] + 1 and b[1] <= want[1] + 1 and b[2] >= want[2] - 1 and b[3] >= want[3] - 1 for b in hard)
        check(covered, f"SRAM {port} has a halo of {halo / dbu:.0f} um")
    mouths = 0
    for b in soft:
        for port, box in boxes.items():
            edge = box[2] if port < 5 else box[0]
            if b[0] <= edge <= b[2]:
                mouths += 1
                break
    check(mouths >= 6, f"soft blockages at the channel mouths ({mouths} found, 6 wanted)")
    row_hits = 0
    for x, y, count, step in placed["rows"]:
        x_end = x + count * step
        for box in boxes.values():
            if x < box[2] and x_end > box[0] and y < box[3] and y + site_h > box[1]:
                row_hits += 1
    check(row_hits == 0, f"no placement row under an SRAM ({row_hits} found)")

    # pin sides, layers and port order
    pins = placed["pins"]
    width = die[2] - die[0]

    def side(name):
        layer, place = pins.get(name, (None, None))
        if place is None:
            return None
        x, y = place
        distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
        return min(distances, key=distances.get)

    expected = {}
    for name in pins:
        if re.match(r"^(rx|tx)\d_", name):
            expected[name] = "south"
        elif re.match(r"^(ptp_time|port_state)\[", name) or name in ("irq", "clk", "rst_n"):
            expected[name] = "north"
        elif re.match(r"^scan_in\[", name) or name in ("test_mode", "scan_en"):
            expected[name] = "west"
        elif re.match(r"^scan_out\[", name):
            expected[name] = "east"
    signal_pins = [n for n in pins if n not in ("VDD", "VSS")]
    missing = sorted(set(signal_pins) - set(expected))
    check(not missing, f"every signal pin has a side in the plan (without: {missing[:5]})")
    wrong = sorted(n for n, s in expected.items() if side(n) != s)
    check(not wrong, f"{len(expected)} pins on their edges (wrong: {wrong[:5]})")
    bad_layers = sorted(n for n in signal_pins if pins[n][0] not in LAYERS[1:5])
    check(not bad_layers, f"signal pins on Metal2 to Metal5 (others: {bad_layers[:5]})")
    spans = []
    for port in range(10):
        xs = [pins[n][1][0] for n in pins if re.match(rf"^(rx|tx){port}_", n) and pins[n][1]]
        spans.append((min(xs), max(xs)) if xs else None)
    ordered = all(a and b and a[1] < b[0] for a, b in zip(spans, spans[1:]))
    check(ordered, "MAC pins in port order, port 0 at the west end, each port's pins together")
    centre = (die[0] + die[2]) / 2
    for name in ("clk", "rst_n"):
        place = pins.get(name, (None, None))[1]
        check(place is not None and abs(place[0] - centre) <= 0.05 * width, f"{name} near the middle of the north edge")
    times = [pins[n][1][0] for n in pins if n.startswith("ptp_time[") and pins[n][1]]
    check(times and abs(sum(times) / len(times) - centre) <= 0.05 * width, "ptp_time centred on the north edge")

    # routing layers
    signal_layers = settings.get("signal_layers", "")
    top = signal_layers.split("-")[-1] if "-" in signal_layers else None
    check(top in LAYERS and LAYERS.index(top) <= LAYERS.index("TopMetal1"),
          f"signal routing layers {signal_layers} end at or below TopMetal1")
    high = sorted(n for n, (_, layers) in placed["nets"].items() if "TopMetal2" in layers)
    check(not high, f"no signal wire on TopMetal2 ({len(high)} found)")

    # TM2.bR in the grid and ring
    shapes = tm2_shapes(placed["special"], dbu)
    faults = tm2_violations(shapes, dbu)
    check(len(shapes) > 0, f"grid has TopMetal2 shapes ({len(shapes)})")
    check(not faults, f"TopMetal2 lines wider than 5 um keep 5 um over runs above 50 um ({len(faults)} faults {faults[:3]})")

    # scan chains
    masters = {n: c[0] for n, c in placed["components"].items()}
    pins_of_net = {n: terms for n, (terms, _) in placed["nets"].items()}
    net_of_pin = {}
    for net, terms in pins_of_net.items():
        for term in terms:
            net_of_pin[term] = net
    chains = int(settings["scan_chains"])
    lengths = []
    on_chain = set()
    for chain in range(chains):
        flops, inverted, complete = trace_chain(pins_of_net, net_of_pin, masters,
                                                f"scan_in[{chain}]", f"scan_out[{chain}]")
        check(complete and flops, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] "
                                  f"({len(flops)} flops, {inverted} inverting hops)")
        lengths.append(len(flops))
        on_chain.update(flops)
    twins = {n for n, m in masters.items() if m in TWINS}
    check(lengths and max(lengths) - min(lengths) <= 1, f"chains balanced (lengths {min(lengths)} to {max(lengths)})")
    check(on_chain == twins, f"every scan flop is on a chain ({len(on_chain)} of {len(twins)})")
    plain = sorted(n for n, m in masters.items() if m in {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"})
    print(f"note  flops left out of scan: {len(plain)} {plain[:8]}")
    check(len(plain) <= 8, "at most the reset synchronizer is left out of scan")

    print(f"{check.count - check.failures} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
