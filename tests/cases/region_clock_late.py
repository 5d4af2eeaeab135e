#!/usr/bin/env python3
import re
import sys

# the clock pin of one regional gate moved behind a chain of delay cells placed on the gate, so
# that the whole region arrives late against the rest of its domain

CHAIN = ["sg13g2_dlygate4sd1_1"]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: region_clock_late.py ROUTED.def OUT.def REGION")
    source, target, region = sys.argv[1:]
    gate = f"u_clock_ctrl.u_{region}_gate.u_cell"
    pin = f"( {gate} CLK )"
    lines = open(source).read().split("\n")

    components = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    placed = [line for line in lines if line.lstrip().startswith(f"- {gate} ")]
    location = re.search(r"\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", placed[0]) if len(placed) == 1 else None
    if not location:
        sys.exit(f"{gate} is not placed exactly once in {source}")
    users = [index for index, line in enumerate(lines) if pin in line]
    if len(users) != 1:
        sys.exit(f"{pin} found on {len(users)} lines, expected 1")

    # delay cells on the gate's own site
    names = [f"late_{region}_clock_{stage}" for stage in range(len(CHAIN))]
    cells = [f"    - {name} {master} + PLACED ( {location.group(1)} {location.group(2)} ) N ;"
             for name, master in zip(names, CHAIN)]
    count = int(lines[components].split()[1])
    lines[components] = f"COMPONENTS {count + len(CHAIN)} ;"

    # the gate's net feeds the chain, whose last stage feeds the gate
    lines[users[0]] = lines[users[0]].replace(pin, f"( {names[0]} A )")
    nets = []
    for stage, name in enumerate(names):
        load = f"( {names[stage + 1]} A )" if stage + 1 < len(names) else pin
        nets.append(f"    - late_{region}_clock_net_{stage} ( {name} X ) {load} + USE CLOCK ;")
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    count = int(lines[start].split()[1])
    lines[start] = f"NETS {count + len(CHAIN)} ;"
    lines[start + 1:start + 1] = nets
    lines[components + 1:components + 1] = cells
    open(target, "w").write("\n".join(lines))
    print(f"{gate} CLK moved behind {len(CHAIN)} delay cells ({', '.join(CHAIN)})")


if __name__ == "__main__":
    main()
