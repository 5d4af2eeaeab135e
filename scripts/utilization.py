#!/usr/bin/env python3
import sys

import layout_db
import level_vars

WINDOW = ("utilization_start", "utilization_below", "utilization_above")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: utilization.py LAYOUT.def LEVEL.toml")
    try:
        window = level_vars.read(sys.argv[2], WINDOW)
    except level_vars.LevelError as error:
        print(f"utilization: FAIL, no window: {error}")
        return 1
    start = window["utilization_start"]
    low = start - window["utilization_below"]
    high = start + window["utilization_above"]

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
    if not low <= utilization <= high:
        print(f"utilization: FAIL, {utilization:.2f}% outside {low:g} to {high:g}% around the starting {start:g}%")
        return 1
    print(f"utilization: PASS, {utilization:.2f}% within {low:g} to {high:g}% around the starting {start:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
