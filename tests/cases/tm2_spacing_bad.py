#!/usr/bin/env python3
import sys

import klayout.db as db

# TopMetal2 pairs, in um: (x, y, width, length) of each line
# only the first pair breaks TM2.bR, the others sit just inside one of its three conditions
PAIRS = [
    ("close wide lines over 100 um", (0, 0, 6, 100), (9, 0, 6, 100)),
    ("close wide lines side by side for 20 um", (100, 0, 6, 40), (109, 20, 6, 40)),
    ("wide lines 5 um apart", (200, 0, 6, 100), (211, 0, 6, 100)),
    ("close lines 5 um wide", (300, 0, 5, 100), (308, 0, 5, 100)),
]


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("coquina_sfmt")
    metal = layout.layer(134, 0)
    for _, *lines in PAIRS:
        for x, y, width, length in lines:
            top.shapes(metal).insert(db.DBox(x, y, x + width, y + length))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
