#!/usr/bin/env python3
import argparse
import re
import sys

import layout_db

HALO = 20.0
BANK = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
GAIN = "RM_IHPSG13_1P_256x32_c2_bm_bist"
ORDER = ["north band", "west corridor", "channel C", "row F1", "row F0", "row P", "packet area", "south strip"]


def boxes_of(layout, masters, pattern):
    found = []
    for name, (master, status, x, y, orient) in layout.components.items():
        if master == pattern[0] and pattern[1] in name:
            width, height = masters[master][:2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            found.append((x, y, x + width, y + height))
    return found


def regions(layout, masters):
    """each region's box, from the core and the placed macros"""
    left, bottom, right, top = layout.core_area(masters)
    row_f0 = boxes_of(layout, masters, (BANK, "bank_0"))
    row_f1 = boxes_of(layout, masters, (BANK, "bank_1"))
    row_p = boxes_of(layout, masters, (BANK, "plane_out"))
    if len(row_f0) != 3 or len(row_f1) != 3 or len(row_p) != 2:
        raise layout_db.LayoutError("frame banks or plane buffers not found in rows of 3, 3 and 2")
    west = min(b[0] for b in row_f0 + row_f1) - HALO
    packet_east = min(b[0] for b in row_p) - HALO
    f0_low = min(b[1] for b in row_f0) - HALO
    f0_high = max(b[3] for b in row_f0) + HALO
    f1_low = min(b[1] for b in row_f1) - HALO
    f1_high = max(b[3] for b in row_f1) + HALO
    p_low = min(b[1] for b in row_p) - HALO
    return {
        "north band": (left, f1_high, right, top),
        "west corridor": (left, bottom, west, f1_high),
        "row F1": (west, f1_low, right, f1_high),
        "channel C": (west, f0_high, right, f1_low),
        "row F0": (west, f0_low, right, f0_high),
        "row P": (packet_east, p_low, right, f0_low),
        "packet area": (west, bottom, packet_east, f0_low),
        "south strip": (packet_east, bottom, right, p_low),
    }


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def unit_of(name, master):
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return None
    if "WELLTAP" in master or master.endswith("_tap") or name.startswith("TAP_"):
        return "taps"
    if name.startswith("spare_g"):
        return "spares"
    if name.startswith("g_lane["):
        return "lanes"
    if name.startswith("u_") and "." in name:
        return name.split(".")[0]
    if re.fullmatch(r"_\d+_", name):
        return ""
    return "buffers and repair"


# synthesis leaves combinational cells without a module name: each takes the unit that most of the
# named cells on its nets belong to, a level at a time
def attribute(layout, units):
    members = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            members.setdefault(inst, []).append(net)
    for _ in range(6):
        open_names = [name for name, unit in units.items() if unit == ""]
        if not open_names:
            break
        found = {}
        for name in open_names:
            votes = {}
            for net in members.get(name, []):
                for inst, pin in layout.nets[net]:
                    unit = units.get(inst)
                    if unit and unit not in ("buffers and repair", "taps", "spares"):
                        votes[unit] = votes.get(unit, 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        units.update(found)
    for name, unit in units.items():
        if unit == "":
            units[name] = "logic of no unit"


def budget(path):
    masters = layout_db.read_lef(layout_db.kit_lefs())
    layout = layout_db.Layout(path)
    boxes = regions(layout, masters)
    macros = []
    for name, (master, status, x, y, orient) in layout.components.items():
        if master in masters and masters[master][2].startswith("BLOCK"):
            width, height = masters[master][:2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x - HALO, y - HALO, x + width + HALO, y + height + HALO))
    table = {}
    for region, box in boxes.items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        blocked = sum(overlap(box, macro) for macro in macros)
        table[region] = {"box": box, "free": area - blocked, "units": {}}
    units = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        if master not in masters:
            raise layout_db.LayoutError(f"master {master} of {name} has no LEF")
        if not masters[master][2].startswith("BLOCK"):
            units[name] = unit_of(name, master)
    attribute(layout, units)
    outside = 0.0
    for name, (master, status, x, y, orient) in layout.components.items():
        unit = units.get(name)
        if unit is None:
            continue
        width, height = masters[master][:2]
        cx, cy = x + width / 2, y + height / 2
        region = next((r for r, b in boxes.items() if b[0] <= cx < b[2] and b[1] <= cy < b[3]), None)
        if region is None:
            outside += width * height
            continue
        areas = table[region]["units"]
        areas[unit] = areas.get(unit, 0.0) + width * height
    return layout, table, outside


def density(entry):
    """a region's cell area over its free area, in percent"""
    cells = sum(entry["units"].values())
    return 100.0 * cells / entry["free"] if entry["free"] > 0 else 0.0


def main():
    parser = argparse.ArgumentParser(description="cell area by region and unit of a placed or routed DEF")
    parser.add_argument("layout")
    parser.add_argument("--limit", action="append", default=[], metavar="REGION=PERCENT",
                        help="a region's highest cell density")
    parser.add_argument("--units", action="store_true", help="list each region's cell area by unit")
    args = parser.parse_args()
    try:
        layout, table, outside = budget(args.layout)
        limits = {}
        for item in args.limit:
            region, value = item.rsplit("=", 1)
            if region not in table:
                raise layout_db.LayoutError(f"no region {region}")
            limits[region] = float(value)
    except (layout_db.LayoutError, ValueError, KeyError) as error:
        print(f"region budget: FAIL, {error}")
        return 1

    print(f"layout {args.layout}")
    print(f"{'region':14s} {'box (um)':>34s} {'free mm2':>9s} {'cells mm2':>10s} {'density':>8s}")
    faults = []
    total = 0.0
    for region in ORDER:
        entry = table[region]
        cells = sum(entry["units"].values())
        total += cells
        percent = density(entry)
        box = "{:.0f},{:.0f} to {:.0f},{:.0f}".format(*entry["box"])
        print(f"{region:14s} {box:>34s} {entry['free'] / 1e6:9.3f} {cells / 1e6:10.3f} {percent:7.1f}%")
        if args.units:
            for unit, area in sorted(entry["units"].items(), key=lambda item: -item[1]):
                print(f"    {unit:26s} {area / 1e6:10.4f}")
        if region in limits and percent > limits[region]:
            faults.append(f"{region} density {percent:.1f}% over {limits[region]:.1f}%")
    print(f"cells in regions {total / 1e6:.3f} mm2, outside every region {outside / 1e6:.4f} mm2")
    if outside > 0:
        faults.append(f"{outside:.1f} um2 of cells outside every region")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"region budget: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
