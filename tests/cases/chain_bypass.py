#!/usr/bin/env python3
import re
import sys

# A chain flop taken off its chain: its scan input and that of the flop behind it trade nets, so the
# chain runs from the bypassed flop's scan source straight to the next flop and still reaches scan_out.
# The bypassed flop keeps its scan input on its own output, so no input floats and the floorplan check
# sees a driven scan input. Routes are left as they are, since the checks read connectivity alone.

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: chain_bypass.py LAYOUT.def BYPASS.def")
    text = open(sys.argv[1]).read()
    nets_match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    components_match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not nets_match or not components_match:
        sys.exit("chain bypass: no COMPONENTS or NETS section")
    flops = {name for name in re.findall(r"^\s*-\s+(\S+)\s+sg13g2_sdf\S*\s", components_match.group(1), re.M)
             if not name.startswith("spare_g")}

    # scan inputs by net
    net_of = {}
    scan_loads = {}
    for index, entry in enumerate(nets_match.group(1).split(";")):
        for instance, pin in PIN.findall(entry.split("+", 1)[0]):
            net_of[(instance, pin)] = index
            if pin == "SCD" and instance in flops:
                scan_loads.setdefault(index, []).append(instance)

    # first flop by name whose output feeds exactly one scan input, of another flop
    bypassed = follower = None
    for name in sorted(flops):
        source = net_of.get((name, "SCD"))
        output = net_of.get((name, "Q"))
        loads = scan_loads.get(output, [])
        if source is not None and output is not None and source != output and len(loads) == 1 and loads[0] != name:
            bypassed, follower = name, loads[0]
            break
    if bypassed is None:
        sys.exit("chain bypass: no chain flop that feeds the next one directly")

    # trade the two scan inputs
    tokens = {}
    for instance in (bypassed, follower):
        tokens[instance] = re.compile(r"\(\s*" + re.escape(instance) + r"\s+SCD\s*\)")
        count = len(tokens[instance].findall(nets_match.group(1)))
        if count != 1:
            sys.exit(f"chain bypass: ( {instance} SCD ) found {count} times, once expected")

    def trade(match):
        return f"( {follower if tokens[bypassed].fullmatch(match.group(0)) else bypassed} SCD )"

    both = re.compile(tokens[bypassed].pattern + "|" + tokens[follower].pattern)
    nets = both.sub(trade, nets_match.group(1))

    with open(sys.argv[2], "w") as out:
        out.write(text[:nets_match.start(1)] + nets + text[nets_match.end(1):])
    bypassed, follower = (name.replace("\\", "") for name in (bypassed, follower))
    print(f"chain bypass: {bypassed} taken off its chain, {follower} now follows its scan source")
    return 0


if __name__ == "__main__":
    sys.exit(main())
