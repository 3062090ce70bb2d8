#!/usr/bin/env python3
"""TopMetal2 wide-line spacing of a GDS (the kit's recommended rule TM2.bR)."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; the only top cell by default")
    parser.add_argument("--list", type=int, default=50, help="most places to print")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        top = None
    if top is None:
        print(f"FAIL layout: no single top cell in {args.gds}")
        return 1

    # Drawn TopMetal2 of every cell, straps, rings and pads together
    layer = layout.find_layer(*TOPMETAL2)
    if layer is None:
        print(f"FAIL layout: {args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
        return 1
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()

    # Lines wider than the limit are what survives shrinking by half of it
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    wide.merge()

    # Pairs closer than the space that run side by side for longer than the run limit, where
    # at least one side is a wide line along that run
    run_limit = int(round(RUN_UM / layout.dbu))
    pairs = metal.space_check(
        int(round(SPACE_UM / layout.dbu)),
        metrics=db.Metrics.Projection,
        min_projection=run_limit + 1,
    )
    wide_edges = wide.edges()

    places = []
    for pair in pairs.each():
        along_wide = max((db.Edges(edge) & wide_edges).length() for edge in (pair.first, pair.second))
        if along_wide <= run_limit:
            continue
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length()) * layout.dbu
        gap = pair.distance() * layout.dbu
        places.append((box.left * layout.dbu, box.bottom * layout.dbu,
                       box.right * layout.dbu, box.top * layout.dbu, gap, run))
    places.sort()
    for x1, y1, x2, y2, gap, run in places[:args.list]:
        print(f"  TopMetal2 lines {gap:.2f} um apart over {run:.1f} um at "
              f"({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f})")
    if len(places) > args.list:
        print(f"  and {len(places) - args.list} more")

    status = "PASS" if not places else "FAIL"
    print(f"{status} tm2_spacing: {wide.count()} TopMetal2 shapes wider than {WIDE_UM:g} um, "
          f"{len(places)} places closer than {SPACE_UM:g} um over more than {RUN_UM:g} um")
    return 0 if not places else 1


if __name__ == "__main__":
    sys.exit(main())
