#!/usr/bin/env python3
# TopMetal2 wide-line spacing check

import argparse
import sys

import klayout.db as db

# Rule TM2.bR of the kit DRC deck (5.25 TopMetal2): lines, at least one wider than
# 5.0 um, keep 5.0 um apart where their parallel run is more than 50.0 um
WIDE_WIDTH = 5.0
MIN_SPACE = 5.0
MIN_RUN = 50.0

TOPMETAL2 = [(134, 0), (134, 2)]
INDUCTOR = (27, 0)
SEARCH_SPACE = 50.0


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check TM2.bR on the TopMetal2 layer of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("top")
    return parser.parse_args()


def fail(message):
    print(f"topmetal2_spacing: FAIL {message}")
    sys.exit(2)


def um(value, dbu):
    return value * dbu


def format_edge(edge, dbu):
    return (f"({um(edge.p1.x, dbu):.3f}, {um(edge.p1.y, dbu):.3f})-"
            f"({um(edge.p2.x, dbu):.3f}, {um(edge.p2.y, dbu):.3f})")


def parallel_run(pair):
    return min(pair.first.length(), pair.second.length())


def unique_pairs(pairs):
    # Drop the mirror image that two wide lines give, once from each side
    seen = set()
    for pair in pairs.each():
        key = frozenset(tuple(sorted([(edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)]))
                        for edge in (pair.first, pair.second))
        if key not in seen:
            seen.add(key)
            yield pair


def separation(metal, wide, distance, metric, run):
    return metal.separation_check(wide, distance, False, metric, None, run, None, False)


def widest_line(region):
    # Double the layout so that an erosion by k dbu survives exactly when some
    # part of the original is wider than k dbu, then search for the largest k
    doubled = region.transformed(db.ICplxTrans(2.0))
    low = 0
    high = max(min(box.width(), box.height()) for box in (polygon.bbox() for polygon in region.each()))
    while low < high:
        middle = (low + high + 1) // 2
        if doubled.sized(-middle).is_empty():
            high = middle - 1
        else:
            low = middle
    return low + 1


def main():
    arguments = parse_arguments()

    # Read the layout
    print(f"topmetal2_spacing: reading {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")
    dbu = layout.dbu

    # Collect TopMetal2 flat, drawing and pins together
    metal = db.Region()
    found = False
    for layer, datatype in TOPMETAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            found = True
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    if not found:
        fail(f"no TopMetal2 layer (134/0) in {arguments.gds}")
    metal.merge()
    if metal.is_empty():
        fail(f"TopMetal2 has no shapes under {arguments.top}")
    print(f"topmetal2_spacing: {metal.count()} TopMetal2 polygons under {arguments.top}")

    # Keep the parts wider than 5 um, leaving out inductors as the kit deck does
    index = layout.find_layer(*INDUCTOR)
    inductor = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
    half_width = int(round(WIDE_WIDTH / 2 / dbu))
    wide = (metal - inductor).sized(-half_width).sized(half_width) & metal
    widest = widest_line(metal)
    print(f"topmetal2_spacing: {wide.count()} wide TopMetal2 polygons, widest line {um(widest, dbu):.3f} um")

    # Check every line against the wide parts with a parallel run over 50 um.
    # Shielding is off because the edges of the wide copy coincide with the
    # line's own edges and hide every pair of two wide lines. The kit deck runs
    # with shielding and passes two 6 um lines 4 um apart for that reason.
    space = int(round(MIN_SPACE / dbu))
    run = int(round(MIN_RUN / dbu)) + 1
    checked = separation(metal, wide, space, db.Region.Euclidian, run)
    violations = list(unique_pairs(checked))
    for number, pair in enumerate(violations, 1):
        print(f"topmetal2_spacing: TM2.bR violation {number}: space {um(pair.distance(), dbu):.3f} um, "
              f"run {um(parallel_run(pair), dbu):.3f} um, edges {format_edge(pair.first, dbu)} "
              f"and {format_edge(pair.second, dbu)}")

    # Measure the smallest spacing that faces a wide line, at any run
    search = int(round(SEARCH_SPACE / dbu))
    facing = separation(metal, wide, search, db.Region.Projection, None)
    if facing.is_empty():
        closest = f"none within {SEARCH_SPACE:.1f} um"
    else:
        nearest = min(facing.each(), key=lambda pair: (pair.distance(), -parallel_run(pair)))
        closest = (f"{um(nearest.distance(), dbu):.3f} um over a {um(parallel_run(nearest), dbu):.3f} um run "
                   f"at {format_edge(nearest.first, dbu)}")

    count = len(violations)
    verdict = "PASS" if count == 0 else "FAIL"
    print(f"topmetal2_spacing: {verdict} TM2.bR violations {count}, widest line {um(widest, dbu):.3f} um, "
          f"smallest spacing to a wide line {closest}")
    sys.exit(0 if count == 0 else 1)


if __name__ == "__main__":
    main()
