#!/usr/bin/env python3
import os
import sys

import klayout.db as db

# TM2.bR of the PDK: where one TopMetal2 line is wider than 5 um and the two run side by side
# for more than 50 um, they must be at least 5 um apart
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
LAYERS = [(134, 0), (134, 22)]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: tm2_spacing.py LAYOUT.gds [TOPCELL]")
    path = sys.argv[1]
    if not os.path.isfile(path):
        print(f"TopMetal2 spacing: FAIL, missing GDS {path}")
        return 1
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"TopMetal2 spacing: FAIL, cannot read {path}: {error}")
        return 1
    if len(sys.argv) == 3:
        top = layout.cell(sys.argv[2])
    else:
        tops = layout.top_cells()
        top = tops[0] if len(tops) == 1 else None
    if top is None:
        print(f"TopMetal2 spacing: FAIL, no single top cell in {path}")
        return 1
    print(f"layout {path}, top cell {top.name}")

    metal = db.Region()
    for layer, datatype in LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    print(f"TopMetal2 shapes: {metal.count()}, area {metal.area() * layout.dbu ** 2:.1f} um2")
    if metal.is_empty():
        print("TopMetal2 spacing: PASS, nothing is drawn on TopMetal2")
        return 0

    # wide parts, by opening with half the width
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half) & metal
    print(f"lines wider than {WIDE_UM} um: {wide.count()}")

    # close pairs, kept where the run is long and one side is wide
    space = int(round(SPACE_UM / layout.dbu))
    pairs = metal.space_check(space, False, db.Metrics.Projection, None, None, None, False)
    faults = []
    for pair in pairs.each():
        run = min(pair.first.length(), pair.second.length()) * layout.dbu
        if run <= RUN_UM:
            continue
        touching = [not (wide & db.Region(edge.bbox().enlarged(1, 1))).is_empty() for edge in (pair.first, pair.second)]
        if any(touching):
            faults.append((pair.distance() * layout.dbu, run, pair.bbox().transformed(db.CplxTrans(layout.dbu))))
    for distance, run, box in faults[:20]:
        print(f"  space {distance:.3f} um over a run of {run:.1f} um at {box}")
    if faults:
        print(f"TopMetal2 spacing: FAIL, {len(faults)} places under {SPACE_UM} um beside a line wider than {WIDE_UM} um over more than {RUN_UM} um")
        return 1
    print("TopMetal2 spacing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
