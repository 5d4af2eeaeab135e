#!/usr/bin/env python3
import re
import sys

import layout_db

CHAINS = 8
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\d+")
FLOP = re.compile(r"sg13g2_sdf\w*")
LATCH = re.compile(r"sg13g2_dl(?!ygate)\w*")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py LAYOUT.def LENGTHS.svh")
    try:
        masters = layout_db.read_lef(layout_db.kit_lefs())
        layout = layout_db.Layout(sys.argv[1])
    except (layout_db.LayoutError, KeyError) as error:
        print(f"scan chains: FAIL, cannot read the layout: {error}")
        return 1
    print(f"layout {sys.argv[1]}")
    pin_net = layout.pin_map()

    def master(instance):
        return layout.components[instance][0]

    def output_net(instance):
        for pin, direction in masters[master(instance)][3].items():
            if direction == "OUTPUT" and (instance, pin) in pin_net:
                return pin_net[(instance, pin)]
        return None

    # the chain elements that a net reaches through buffers and inverters, with the inversions on the way
    def successors(net):
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for instance, pin in layout.nets.get(net, []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin, inversions))
                    continue
                kind = master(instance)
                if FLOP.fullmatch(kind) and pin == "SCD":
                    found.append((instance, "flop", inversions))
                elif LATCH.fullmatch(kind) and pin == "D":
                    found.append((instance, "latch", inversions))
                elif BUFFER.fullmatch(kind) and pin == "A":
                    queue.append((output_net(instance), inversions))
                elif INVERTER.fullmatch(kind) and pin == "A":
                    queue.append((output_net(instance), inversions + 1))
        return found

    faults = []
    lengths = []
    inverted = []
    chained = set()
    for chain in range(CHAINS):
        head = f"scan_in[{chain}]"
        net = next((name for name, pins in layout.nets.items() if ("PIN", head) in pins), None)
        if net is None:
            faults.append(f"no net on {head}")
            lengths.append(0)
            inverted.append(0)
            continue
        flops = latches = inversions = 0
        tail = None
        while True:
            found = successors(net)
            if len(found) != 1:
                names = ", ".join(f"{item[0]}/{item[1]}" for item in found[:4]) or "nothing"
                faults.append(f"chain {chain} after {flops} flops reaches {names}")
                break
            instance, kind, steps = found[0]
            inversions += steps
            if instance == "PIN":
                tail = kind
                break
            if instance in chained:
                faults.append(f"chain {chain} meets {instance} a second time")
                break
            chained.add(instance)
            if kind == "flop":
                flops += 1
            else:
                latches += 1
            net = output_net(instance)
        if tail is not None and tail != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends on {tail}")
        print(f"chain {chain}: {head} to {tail}, {flops} flops, {latches} lockup latches{', inverted' if inversions % 2 else ''}")
        lengths.append(flops)
        inverted.append(inversions % 2)

    all_flops = sum(1 for name, (kind, *_) in layout.components.items() if FLOP.fullmatch(kind))
    # a spare flop in use has a clock; one that is still spare has it tied off and must stay off the chains
    def tied_off(instance):
        net = pin_net.get((instance, "CLK"))
        return any(master(other).startswith("sg13g2_tie") for other, _ in layout.nets.get(net, []) if other != "PIN")

    idle = {name for name, (kind, *_) in layout.components.items()
            if FLOP.fullmatch(kind) and name.startswith("spare_g") and tied_off(name)}
    print(f"flops on chains: {sum(lengths)} of {all_flops} scan flops in the layout, {len(idle)} of them idle spare cells")
    if idle & chained:
        faults.append(f"idle spare flop {sorted(idle & chained)[0]} is on a chain")
    off_chain = sorted(name for name, (kind, *_) in layout.components.items()
                       if FLOP.fullmatch(kind) and name not in idle and name not in chained)
    if off_chain:
        noun, verb = ("scan flop", "is") if len(off_chain) == 1 else ("scan flops", "are")
        faults.append(f"{len(off_chain)} {noun} outside the idle spares {verb} on no chain, first {off_chain[0]}")
    with open(sys.argv[2], "w") as out:
        out.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        out.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{', '.join(str(bit) for bit in inverted)}}};\n")
    for fault in faults:
        print(f"scan chains: FAIL, {fault}")
    if faults:
        return 1
    print("scan chains: PASS, all eight chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
