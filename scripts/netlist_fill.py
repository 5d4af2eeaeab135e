#!/usr/bin/env python3
"""Fails on a hand-off netlist that holds a fill cell.

usage: netlist_fill.py NETLIST.v CELL_LEF FILL_CELL...

The fill cells are the flow's fill cell setting. Every master of the cell library's LEF whose class
is CORE SPACER counts as a fill cell as well, so that a fill cell added to the setting later is not
missed by a second list.
"""
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def spacer_masters(lef_path):
    masters = set()
    name = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif words[:3] == ["CLASS", "CORE", "SPACER"] and name:
            masters.add(name)
    if not masters:
        sys.exit(f"netlist fill: FAIL, no CORE SPACER master in {lef_path}")
    return masters


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: netlist_fill.py NETLIST.v CELL_LEF FILL_CELL...")
    netlist, lef, setting = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    fill = setting | spacer_masters(lef)

    text = open(netlist).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1 or len(re.findall(r"^\s*endmodule\b", text, re.M)) != 1:
        sys.exit(f"netlist fill: FAIL, expected one module in {netlist}, found {modules}")

    # every statement that opens with two names and a parenthesis is an instance
    counts = {}
    first = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if master in KEYWORDS:
            continue
        counts[master] = counts.get(master, 0) + 1
        first.setdefault(master, name.lstrip("\\"))
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"netlist fill: FAIL, no instance read from {netlist}")

    found = sorted(master for master in counts if master in fill)
    print(f"netlist fill: {total} instances of {len(counts)} masters read, fill masters "
          f"{' '.join(sorted(fill))}")
    if found:
        for master in found:
            print(f"FAIL {counts[master]} instances of fill cell {master}, first {first[master]}")
        sys.exit(1)
    print("netlist fill: PASS, no fill cell")


if __name__ == "__main__":
    main()
