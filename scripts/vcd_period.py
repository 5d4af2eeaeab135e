#!/usr/bin/env python3
import re
import sys

NANOSECONDS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: vcd_period.py RUN.vcd SCOPE/CLOCK PERIOD_NS")
    source, signal, want = sys.argv[1], sys.argv[2], float(sys.argv[3])
    scope, clock = signal.rsplit("/", 1)
    path = []
    code = None
    tick_ns = None
    rises = []
    now = 0
    with open(source, buffering=1 << 24) as vcd:
        for line in vcd:
            if line.startswith("$timescale"):
                text = line
                while "$end" not in text:
                    text += next(vcd)
                scale = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                tick_ns = int(scale.group(1)) * NANOSECONDS[scale.group(2)]
            elif line.startswith("$scope"):
                path.append(line.split()[2])
            elif line.startswith("$upscope"):
                path.pop()
            elif line.startswith("$var") and code is None:
                fields = line.split()
                if "/".join(path) == scope and fields[4] == clock:
                    code = fields[3]
            elif line.startswith("$enddefinitions"):
                break
        if tick_ns is None or code is None:
            print(f"vcd period: FAIL, no timescale or no {signal} in {source}")
            return 1
        for line in vcd:
            if line[0] == "#":
                now = int(line[1:])
            elif line.rstrip() == "1" + code:
                rises.append(now)
                if len(rises) == 101:
                    break
    if len(rises) < 2:
        print(f"vcd period: FAIL, {signal} rises {len(rises)} times in {source}")
        return 1
    period = (rises[-1] - rises[0]) * tick_ns / (len(rises) - 1)
    print(f"vcd period: {signal} at {period:.3f} ns over {len(rises) - 1} cycles of {source}")
    if abs(period - want) > 0.001:
        print(f"vcd period: FAIL, {signal} runs at {period:.3f} ns, the constraints' period is {want:.3f} ns")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
