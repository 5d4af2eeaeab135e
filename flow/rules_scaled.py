#!/usr/bin/env python3
"""Writes a copy of an OpenRCX extraction rules file with every capacitance scaled.

usage: rules_scaled.py RULES FACTOR > SCALED

The kit gives one nominal model. The sign-off command reads the slow corner with the capacitance of
that model times 1.12 and the fast corner times 0.88, resistance unchanged, so the ECO stage repairs
setup on a copy scaled by 1.12. In each DIST table of the rules a line holds the distance, the
coupling and the ground capacitance per micron, and the resistance; the RESOVER tables hold
resistance alone and stay as they are. The script fails on a rules file in which it scales nothing
or finds a table line that it cannot read.
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rules_scaled.py RULES FACTOR")
    factor = float(sys.argv[2])
    section = None
    in_table = False
    scaled = 0
    out = []
    for number, line in enumerate(open(sys.argv[1]), 1):
        words = line.split()
        if words[:1] == ["Metal"] and len(words) >= 3:
            section = words[2]
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table:
            try:
                values = [float(word) for word in words]
            except ValueError:
                sys.exit(f"rules_scaled: FAIL, line {number} of a table is not four numbers: {line.strip()}")
            if len(values) != 4:
                sys.exit(f"rules_scaled: FAIL, line {number} of a table is not four numbers: {line.strip()}")
            if section != "RESOVER":
                line = f"{words[0]} {values[1] * factor:.6g} {values[2] * factor:.6g} {words[3]}\n"
                scaled += 1
        out.append(line)
    if not scaled:
        sys.exit("rules_scaled: FAIL, no capacitance line found")
    sys.stdout.write("".join(out))
    print(f"rules_scaled: {scaled} capacitance lines times {factor}", file=sys.stderr)


if __name__ == "__main__":
    main()
