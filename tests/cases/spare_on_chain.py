#!/usr/bin/env python3
import re
import sys

# An idle spare flip-flop stitched into a scan chain in front of the nearest chain flop, and the same
# stitch with the spare's clock moved onto that flop's clock net, as a spare in use would have it.
# Only the connections change; routes are left as they are, since the checks read connectivity alone.


def pin_token(instance, pin):
    return re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + pin + r"\s*\)")


def replace_once(text, instance, pin, new):
    text, count = pin_token(instance, pin).subn(new, text)
    if count != 1:
        sys.exit(f"spare on chain: ( {instance} {pin} ) found {count} times, once expected")
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_on_chain.py LAYOUT.def IDLE.def USED.def")
    text = open(sys.argv[1]).read()
    nets_match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    components_match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not nets_match or not components_match:
        sys.exit("spare on chain: no COMPONENTS or NETS section")

    places = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(sg13g2_sdf\S*)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                         components_match.group(1), re.M):
        places[name] = (int(x), int(y))
    nets = nets_match.group(2)
    heads = [entry.split("+", 1)[0] for entry in nets.split(";")]

    def net_of(instance, pin):
        token = pin_token(instance, pin)
        return next((head for head in heads if token.search(head)), None)

    # an idle spare, its clock tied off
    spare = next((name for name in sorted(places) if name.startswith("spare_g")
                  and re.search(r"\(\s*\S+\s+L_(LO|HI)\s*\)", net_of(name, "CLK") or "")), None)
    if spare is None:
        sys.exit("spare on chain: no spare flip-flop with its clock tied off")
    if net_of(spare, "Q") is not None:
        sys.exit(f"spare on chain: {spare} already drives a net")

    # the nearest chain flop with a scan input
    spare_x, spare_y = places[spare]
    candidates = sorted((abs(x - spare_x) + abs(y - spare_y), name) for name, (x, y) in places.items()
                        if not name.startswith("spare_g"))
    distance, follower = next((item for item in candidates
                               if net_of(item[1], "SCD") is not None and net_of(item[1], "CLK") is not None), (0, None))
    if follower is None:
        sys.exit("spare on chain: no chain flop found")

    # spare between the follower and its scan source
    idle = replace_once(nets, spare, "SCD", "")
    idle = replace_once(idle, follower, "SCD", f"( {spare} SCD )")
    idle += f"    - spare_chain_q ( {spare} Q ) ( {follower} SCD ) + USE SIGNAL ;\n"

    # spare in use, clocked with the follower
    used = replace_once(idle, spare, "CLK", "")
    used = replace_once(used, follower, "CLK", f"( {follower} CLK ) ( {spare} CLK )")

    count = int(nets_match.group(1)) + 1
    for path, section in ((sys.argv[2], idle), (sys.argv[3], used)):
        with open(path, "w") as out:
            out.write(text[:nets_match.start()] + f"NETS {count} ;\n" + section + text[nets_match.end(2):])
    print(f"spare on chain: {spare} stitched in front of {follower}, {distance} DEF units apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
