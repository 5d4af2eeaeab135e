#!/usr/bin/env python3
import re
import sys

# one arc of a block model made 50 ps harder: the setup of s_axis_tvalid against clk_rx
PIN = 'pin("s_axis_tvalid")'
TIMING_TYPE = "setup_rising"
SHIFT = 0.050

source, target = sys.argv[1:]
with open(source) as file:
    lines = file.read().splitlines()

number = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
in_pin = False
in_arc = False
depth = 0
changed = 0
for index, line in enumerate(lines):
    if PIN in line:
        in_pin = True
    elif in_pin and re.match(r"\s*pin\(", line):
        break
    if in_pin and re.search(rf"timing_type\s*:\s*{TIMING_TYPE}\s*;", line):
        in_arc = True
        depth = 1
        continue
    if not in_arc:
        continue
    depth += line.count("{") - line.count("}")
    if depth <= 0:
        break
    if "values(" in line or line.lstrip().startswith('"'):
        lines[index] = re.sub(r'"[^"]*"', lambda quoted: number.sub(
            lambda value: f"{float(value.group()) + SHIFT:.5f}", quoted.group()), line)
        changed += 1

if not changed:
    sys.exit(f"model_arc: no {TIMING_TYPE} values under {PIN} in {source}")
with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"model_arc: {changed} lines of {TIMING_TYPE} under {PIN} moved by {SHIFT * 1000:.0f} ps")
