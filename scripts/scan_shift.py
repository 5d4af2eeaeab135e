#!/usr/bin/env python3
import os
import re
import sys

CHAINS = 8


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_shift.py SIMULATION.log LENGTHS.svh")
    log, lengths_file = sys.argv[1:]
    status = log + ".status"
    for path in (log, status, lengths_file):
        if not os.path.isfile(path):
            print(f"scan shift: FAIL, missing {path}")
            return 1
    expected = re.search(r"CHAIN_LENGTH \[\d+\] = '\{([\d, ]+)\}", open(lengths_file).read())
    if not expected:
        print(f"scan shift: FAIL, no chain lengths in {lengths_file}")
        return 1
    lengths = [int(value) for value in expected.group(1).split(",")]
    text = open(log).read()
    code = open(status).read().strip()
    faults = []
    found = {}
    for match in re.finditer(r"^SCAN_CHAIN (\d+) length (\d+) checked (\d+) wrong (\d+)", text, re.M):
        chain, length, checked, wrong = (int(value) for value in match.groups())
        found[chain] = (length, checked, wrong)
        print(match.group(0))
        if length != lengths[chain] or wrong or not checked:
            faults.append(f"chain {chain}: length {length}, {checked} bits compared, {wrong} wrong")
    for line in text.splitlines():
        if re.search(r"chain \d+ cycle \d+: scan_out", line):
            print(line)
    if sorted(found) != list(range(CHAINS)):
        faults.append(f"results for chains {sorted(found)}, expected 0 to {CHAINS - 1}")
    if code != "0" or "SCAN_SHIFT DONE" not in text or "SCAN_SHIFT FAIL" in text:
        faults.append(f"simulator exit {code or 'unknown'}, see {log}")
    for fault in faults:
        print(f"scan shift: FAIL, {fault}")
    if faults:
        return 1
    print(f"scan shift: PASS, every chain shifts its pattern to scan_out after {min(lengths)} to {max(lengths)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
