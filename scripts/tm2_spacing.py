#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

RULE = "TM2.bR"
WIDTH_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def say(text):
    print(f"tm2_spacing: {text}", flush=True)


def topmetal2_layer(lyp_path):
    """Layer and datatype of TopMetal2.drawing from the kit's layer properties."""
    root = ElementTree.parse(lyp_path).getroot()
    for properties in root.iter("properties"):
        name = properties.findtext("name", "").strip()
        source = properties.findtext("source", "").strip()
        if name == "TopMetal2.drawing":
            layer, datatype = source.split("@")[0].split("/")
            return int(layer), int(datatype)
    raise RuntimeError(f"no TopMetal2.drawing in {lyp_path}")


def read_layout(path):
    """A GDS as it is, or a DEF through the kit's LEFs and layer map."""
    layout = kdb.Layout()
    if not path.endswith(".def"):
        layout.read(path)
        return layout
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
    config.lef_files = [os.path.join(kit, "libs.ref", name) for name in (
        "sg13g2_stdcell/lef/sg13g2_tech.lef",
        "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef")]
    config.read_lef_with_def = False
    for lef in config.lef_files:
        if not os.path.isfile(lef):
            raise RuntimeError(f"missing LEF {lef}")
    layout.read(path, options)
    return layout


def check(gds_path, layer, datatype, search_um, limit):
    layout = read_layout(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{gds_path} has {len(tops)} top cells, expected one")
    top = tops[0]
    dbu = layout.dbu
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise RuntimeError(f"{gds_path} has no layer {layer}/{datatype}")
    metal = kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    say(f"{gds_path}: top cell {top.name}, {metal.count()} merged TopMetal2 shapes on {layer}/{datatype}")
    if metal.is_empty():
        raise RuntimeError("no TopMetal2 shapes")

    # keep only the parts wider than the rule's width: an opening by half of it drops narrower ones
    half = round(WIDTH_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    say(f"{wide.count()} shapes have parts wider than {WIDTH_UM} um")

    # Search beyond the rule's distance so that the worst spacing is reported even when it passes. Turn
    # shielding off, because each wide edge lies on an edge of the metal itself and would shield every pair
    # of two wide lines.
    run = round(RUN_UM / dbu) + 1
    search = round(search_um / dbu)
    pairs = metal.separation_check(wide, search, False, kdb.Metrics.Euclidian, None, run, None, False)
    space = round(SPACE_UM / dbu)
    worst = None
    violations = []
    seen = set()
    for pair in pairs.each():
        # drop the mirror image of a pair of two wide lines
        ends = frozenset(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)])) for edge in (pair.first, pair.second))
        if ends in seen:
            continue
        seen.add(ends)
        distance = pair.distance()
        if worst is None or distance < worst[0]:
            worst = (distance, pair)
        if distance < space:
            violations.append(pair)

    # report
    if worst is None:
        say(f"no wide pair runs side by side for more than {RUN_UM} um within {search_um} um")
        print(f"TM2_WORST_SPACING_UM none")
    else:
        box = worst[1].bbox()
        say(f"worst spacing {worst[0] * dbu:.3f} um near ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})")
        print(f"TM2_WORST_SPACING_UM {worst[0] * dbu:.3f}")
    print(f"TM2_PAIRS_CHECKED {len(seen)}")
    print(f"TM2_VIOLATIONS {len(violations)}")
    for number, pair in enumerate(sorted(violations, key=lambda item: item.distance())):
        if number >= limit:
            say(f"... {len(violations) - limit} more")
            break
        first, second = pair.first, pair.second
        say(f"{RULE} violation: spacing {pair.distance() * dbu:.3f} um between edges "
            f"({first.p1.x * dbu:.2f}, {first.p1.y * dbu:.2f})-({first.p2.x * dbu:.2f}, {first.p2.y * dbu:.2f}) and "
            f"({second.p1.x * dbu:.2f}, {second.p1.y * dbu:.2f})-({second.p2.x * dbu:.2f}, {second.p2.y * dbu:.2f})")
    return len(violations)


def make_sample(path, layer, datatype):
    """Small GDS: straps and a ring piece in TopMetal2, with two pairs too close."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_sample")
    index = layout.layer(layer, datatype)

    def box(x1, y1, x2, y2):
        top.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))

    # straps 8 um wide on a 100.8 um pitch: clear
    box(0.0, 0.0, 8.0, 200.0)
    box(100.8, 0.0, 108.8, 200.0)
    # ring segment exactly 5 um from a strap: clear
    box(113.8, 0.0, 121.8, 200.0)
    # wide strap 4 um from a narrow line over 120 um: the violation
    box(200.0, 0.0, 208.0, 200.0)
    box(212.0, 40.0, 214.0, 160.0)
    # wide strap 3 um from a short stub over 40 um: clear, the run is too short
    box(300.0, 0.0, 308.0, 200.0)
    box(311.0, 80.0, 313.0, 120.0)
    # two wide straps 4.5 um apart: the second violation
    box(500.0, 0.0, 508.0, 200.0)
    box(512.5, 0.0, 520.5, 200.0)
    # two narrow lines 3 um apart: clear, neither is wide
    box(400.0, 0.0, 404.0, 200.0)
    box(407.0, 0.0, 411.0, 200.0)
    layout.write(path)
    say(f"wrote sample {path}")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines")
    parser.add_argument("gds", nargs="*", help="layouts to check (GDS, or DEF read through the kit's LEFs)")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                      "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--make-sample", metavar="GDS", help="write the small test layout and exit")
    parser.add_argument("--search", type=float, default=20.0, help="distance searched for the worst spacing, um")
    parser.add_argument("--limit", type=int, default=50, help="violations listed")
    args = parser.parse_args()

    try:
        layer, datatype = topmetal2_layer(args.lyp)
        say(f"TopMetal2.drawing is {layer}/{datatype} in {args.lyp}")
        if args.make_sample:
            make_sample(args.make_sample, layer, datatype)
            return 0
        if not args.gds:
            raise RuntimeError("no GDS given")
        say(f"{RULE}: a line wider than {WIDTH_UM} um, side by side for more than {RUN_UM} um, "
            f"needs at least {SPACE_UM} um")
        total = 0
        for path in args.gds:
            if not os.path.isfile(path):
                raise RuntimeError(f"missing GDS {path}")
            total += check(path, layer, datatype, args.search, args.limit)
    except Exception as error:
        say(f"FAIL: check could not run: {error}")
        return 1
    if total:
        say(f"FAIL: {total} {RULE} violations")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
