#!/usr/bin/env python3
import math
import re
import sys
from collections import Counter

import layout_db

# the scan sequencer's refresh and blanking control, without its window buffer
UNIT = re.compile(r"u_scan_seq\.(?!g_window|column_|north_|feed_|window_|read_)")
REACH_UM = 150.0
SPARE = re.compile(r"spare_g\d+_")
# a spare scan flip-flop serves as a plain one with its scan enable tied low
STAND_INS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}
TIES = ("sg13g2_tielo", "sg13g2_tiehi")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: spare_fit.py MAPPED.v LAYOUT.def")
    try:
        text = open(sys.argv[1]).read()
        layout = layout_db.Layout(sys.argv[2], with_nets=False)
    except (OSError, layout_db.LayoutError) as error:
        print(f"spare fit: FAIL, cannot read the inputs: {error}")
        return 1

    # cells of the mapped change
    needed = Counter()
    for master in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", text, re.M):
        if master not in TIES:
            needed[STAND_INS.get(master, master)] += 1
    if not any("df" in master for master in needed):
        print("spare fit: FAIL, the mapped change holds no flip-flop")
        return 1

    # spare cells within reach of the scan sequencer
    unit = [(x, y) for name, (_, status, x, y, _) in layout.components.items() if UNIT.match(name)]
    if not unit:
        print("spare fit: FAIL, no cells of the scan sequencer's control in the layout")
        return 1
    cx = sorted(x for x, _ in unit)[len(unit) // 2]
    cy = sorted(y for _, y in unit)[len(unit) // 2]
    near = Counter()
    spares = 0
    for name, (master, _, x, y, _) in layout.components.items():
        if not SPARE.match(name) or master in TIES:
            continue
        spares += 1
        if math.hypot(x - cx, y - cy) <= REACH_UM:
            near[master] += 1
    print(f"{spares} spare cells in the layout, {sum(near.values())} within {REACH_UM:.0f} um of the median place of the scan sequencer's control ({cx:.0f}, {cy:.0f})")

    print(f"{'cell':20s} {'needed':>6s} {'near':>6s}")
    short = []
    for master in sorted(set(needed) | set(near)):
        print(f"{master:20s} {needed[master]:6d} {near[master]:6d}")
        if needed[master] > near[master]:
            short.append(f"{master} {needed[master]} of {near[master]}")
    if short:
        print(f"spare fit: FAIL, the change needs more than the spares near the scan sequencer: {', '.join(short)}")
        return 1
    print(f"spare fit: PASS, {sum(needed.values())} cells of the change fit on the spares near the scan sequencer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
