#!/usr/bin/env python3
import sys

import layout_db

TARGET = 53.0
# The outline is fixed at RTL freeze from the synthesized area at 53%. Placement, the clock tree and
# hold repair then add buffers, which on this block are a few percent of the cell area, so a placed or
# routed layout may sit up to 4 points above the target. Rounding the outline to whole rows and sites
# moves it by less than 0.1 point, so 1 point below covers a smaller netlist after a rerun.
BELOW = 1.0
ABOVE = 4.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: utilization.py LAYOUT.def")
    try:
        masters = layout_db.read_lef(layout_db.kit_lefs())
        layout = layout_db.Layout(sys.argv[1], with_nets=False)
        left, bottom, right, top = layout.core_area(masters)
    except (layout_db.LayoutError, KeyError) as error:
        print(f"utilization: FAIL, cannot read the layout: {error}")
        return 1
    print(f"layout {sys.argv[1]}")

    # area by kind
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill and decap": 0.0}
    unknown = set()
    for master, status, *_ in layout.components.values():
        if master not in masters:
            unknown.add(master)
            continue
        width, height, kind, _ = masters[master]
        if kind.startswith("BLOCK"):
            areas["macros"] += width * height
        elif "WELLTAP" in kind:
            areas["taps"] += width * height
        elif "SPACER" in kind or "decap" in master or "fill" in master:
            areas["fill and decap"] += width * height
        else:
            areas["cells"] += width * height
    if unknown:
        print(f"utilization: FAIL, masters without LEF: {' '.join(sorted(unknown))}")
        return 1
    if layout.unplaced:
        print(f"utilization: FAIL, {layout.unplaced} instances are not placed")
        return 1

    core = (right - left) * (top - bottom)
    used = areas["cells"] + areas["taps"] + areas["macros"]
    utilization = 100.0 * used / core
    print(f"core {right - left:.2f} x {top - bottom:.2f} um, {core / 1e6:.4f} mm2")
    for kind, area in areas.items():
        print(f"{kind:15s} {area / 1e6:8.4f} mm2")
    print(f"utilization {utilization:.2f}% (cells, taps and macros over the core; fill and decap left out)")
    low, high = TARGET - BELOW, TARGET + ABOVE
    if not low <= utilization <= high:
        print(f"utilization: FAIL, {utilization:.2f}% outside {low:.0f} to {high:.0f}% around the starting {TARGET:.0f}%")
        return 1
    print(f"utilization: PASS, {utilization:.2f}% within {low:.0f} to {high:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
