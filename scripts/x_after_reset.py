#!/usr/bin/env python3
import os
import re
import sys

# every clk_core and clk_rx cycle of the run is sampled, about 201,000 in all
MINIMUM_SAMPLES = 150000


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: x_after_reset.py SIMULATION.log")
    log = sys.argv[1]
    status = log + ".status"
    if not os.path.isfile(log) or not os.path.isfile(status):
        print(f"x after reset: FAIL, missing {log} or its exit status")
        return 1
    text = open(log).read()
    code = open(status).read().strip()
    for line in text.splitlines():
        if "unknown control output" in line or "X_AFTER_RESET" in line:
            print(line)
    passed = re.search(r"^X_AFTER_RESET PASS: (\d+) samples", text, re.M)
    if code != "0" or not passed or "X_AFTER_RESET FAIL" in text:
        print(f"x after reset: FAIL, simulator exit {code or 'unknown'}, see {log}")
        return 1
    samples = int(passed.group(1))
    if samples < MINIMUM_SAMPLES:
        print(f"x after reset: FAIL, only {samples} samples, expected {MINIMUM_SAMPLES} or more")
        return 1
    print(f"x after reset: PASS, {samples} samples of the control outputs, none unknown")
    return 0


if __name__ == "__main__":
    sys.exit(main())
