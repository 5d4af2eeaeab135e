#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import layout_db
import level_vars
import region_budget

# Standard cells from below the north band moved into it, each keeping its x and taking the y of a row
# inside the band, until the band's density is 2 points over the level's limit. Cells may overlap,
# since the floorplan check counts cell centres alone. Where too few cells lie below the band, as on
# the larger outline of release 2.1, unconnected copies of combinational cells fill the rest, which
# also raises the utilization.
MARGIN = 2.0
CLOCKED = {"CLK", "GATE", "GATE_N"}
PLACE = re.compile(r"(\+\s+PLACED\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: north_band_crowded.py LAYOUT.def CROWDED.def LEVEL.toml")
    source, target, level = sys.argv[1:]
    try:
        limit = level_vars.read(level, ["north_band_density_max"])["north_band_density_max"]
        layout, table, _ = region_budget.budget(source)
        masters = layout_db.read_lef(layout_db.kit_lefs())
    except (level_vars.LevelError, layout_db.LayoutError, KeyError) as error:
        sys.exit(f"north band crowded: {error}")
    band = table["north band"]
    box = band["box"]
    before = region_budget.density(band)
    needed = (limit + MARGIN) / 100.0 * band["free"] - sum(band["units"].values())
    if needed <= 0:
        sys.exit(f"north band crowded: the band is already at {before:.1f}% against {limit:g}%")

    # rows whose cells would have their centre in the band
    rows = sorted({y for site, x, y, end in layout.rows
                   if box[1] <= y + masters[site][1] / 2 < box[3]})
    if not rows:
        sys.exit("north band crowded: no row in the band")

    text = open(source).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit("north band crowded: no COMPONENTS section")
    entries = section.group(2).split(";")
    moved = 0
    area = 0.0
    combinational = []
    for index, entry in enumerate(entries):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = PLACE.search(entry)
        if not match or not place:
            continue
        master = match.group(2)
        if region_budget.unit_of(match.group(1), master) is None or masters[master][2].startswith("BLOCK"):
            continue
        if not set(masters[master][3]) & CLOCKED:
            combinational.append(master)
        width, height = masters[master][:2]
        y = int(place.group(4)) / layout.units
        if area >= needed or y + height / 2 >= box[1]:
            continue
        row = rows[moved % len(rows)]
        entries[index] = entry[:place.start(4)] + str(round(row * layout.units)) + entry[place.end(4):]
        moved += 1
        area += width * height

    # unconnected copies for the rest, spread along the band's rows
    copies = []
    if area < needed and not combinational:
        sys.exit("north band crowded: no combinational cell to copy")
    while area < needed:
        master = combinational[len(copies) % len(combinational)]
        width, height = masters[master][:2]
        row = rows[(moved + len(copies)) % len(rows)]
        x = box[0] + (len(copies) * 7.68) % max(box[2] - box[0] - width, 1.0)
        copies.append(f"\n- north_band_copy_{len(copies)} {master} + PLACED ( {round(x * layout.units)} "
                      f"{round(row * layout.units)} ) N ")
        area += width * height

    count = int(section.group(1)) + len(copies)
    body = ";".join(entries[:-1] + copies + entries[-1:]) if copies else ";".join(entries)
    with open(target, "w") as out:
        out.write(text[:section.start(1)] + str(count) + text[section.end(1):section.start(2)] + body
                  + text[section.end(2):])
    after = 100.0 * (sum(band["units"].values()) + area) / band["free"]
    print(f"north band crowded: {moved} cells moved in and {len(copies)} copies added ({area / 1e6:.3f} mm2), "
          f"{before:.1f}% to {after:.1f}% against {limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
