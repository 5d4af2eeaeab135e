#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_cells.py MAPPED.v CELLS.tcl")
    text = open(sys.argv[1]).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        sys.exit(f"netlist_cells: FAIL, expected one module, found {modules}")
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("netlist_cells: FAIL, the netlist has assignments, which the change cannot place")

    # one instance a statement: MASTER NAME ( .PIN(NET), ... );
    cells = []
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = []
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body):
            pins.extend([pin, net.strip().lstrip("\\")])
        if not pins:
            sys.exit(f"netlist_cells: FAIL, no pins on {name}")
        cells.append((master, name.lstrip("\\"), pins))
    declared = len(re.findall(r"^\s*sg13g2_\w+\s", text, re.M))
    if len(cells) != declared:
        sys.exit(f"netlist_cells: FAIL, read {len(cells)} of {declared} cells")

    def word(value):
        return "{" + value + "}"

    with open(sys.argv[2], "w") as out:
        for master, name, pins in cells:
            out.write(f"{master} {word(name)} {{{' '.join(word(item) for item in pins)}}}\n")
    print(f"netlist_cells: {len(cells)} cells written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
