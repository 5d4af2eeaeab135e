#!/usr/bin/env python3
import re
import sys

import layout_db

GATED_SHARE = 85.0
LARGE_MACRO = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
LARGE_MACROS = 8
REGIONAL_GATE = re.compile(r"u_clock_ctrl\.u_(\w+)_gate\.")
SPARE = re.compile(r"spare_g\d+_")
TIE = re.compile(r"sg13g2_tie(lo|hi)")

# clock pins of sinks, and the input that a clock takes through each cell of the tree
SINKS = [(re.compile(r"sg13g2_s?df"), "CLK", "flop"),
         (re.compile(r"sg13g2_dl"), "GATE", "latch"),
         (re.compile(r"sg13g2_dl"), "GATE_N", "latch"),
         (re.compile(r"RM_IHPSG13_"), "A_CLK", "macro")]
PASSES = [(re.compile(r"sg13g2_(buf|inv|dlygate)\w*"), "A"),
          (re.compile(r"sg13g2_s?lgcp_\d"), "CLK"),
          (re.compile(r"sg13g2_mux2_\d"), "A0")]


def clock_input(master):
    for pattern, pin in PASSES:
        if pattern.fullmatch(master):
            return pin
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gated_share.py LAYOUT.def")
    try:
        masters = layout_db.read_lef(layout_db.kit_lefs())
        layout = layout_db.Layout(sys.argv[1])
    except (layout_db.LayoutError, KeyError) as error:
        print(f"gated share: FAIL, cannot read the layout: {error}")
        return 1
    print(f"layout {sys.argv[1]}")
    pin_net = layout.pin_map()

    # driver of every net
    drivers = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if layout.ports.get(pin) == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = layout.components.get(instance, ("",))[0]
            if masters.get(master, (0, 0, "", {}))[3].get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)

    # trace a clock net back to its root port, noting the regional gate on the way
    traced = {}

    def trace(net):
        path = []
        while net not in traced:
            path.append(net)
            if len(path) > 200 or net not in drivers:
                result = (f"undriven net {net}" if net not in drivers else "loop", None)
                break
            instance, pin = drivers[net]
            if instance == "PIN":
                result = (pin, None)
                break
            master = layout.components[instance][0]
            through = clock_input(master)
            if through is None:
                result = (f"logic {instance} ({master})", None)
                break
            region = REGIONAL_GATE.match(instance)
            if region and "slgcp" in master:
                root, _ = trace(pin_net.get((instance, through), ""))
                result = (root, region.group(1))
                break
            net = pin_net.get((instance, through), "")
        else:
            result = traced[net]
        for step in path:
            traced[step] = result
        return result

    # sinks by domain and region
    counts = {}
    unclocked = []
    large = []
    spares = 0
    for instance, (master, *_) in sorted(layout.components.items()):
        for pattern, pin, kind in SINKS:
            if pattern.match(master) and pin in masters.get(master, (0, 0, "", {}))[3]:
                break
        else:
            continue
        net = pin_net.get((instance, pin))
        if net is None:
            unclocked.append(f"{instance}/{pin}")
            continue

        # spare flops count only while their clock is tied off
        driver = drivers.get(net, ("", ""))[0]
        if SPARE.match(instance) and TIE.fullmatch(layout.components.get(driver, ("",))[0]):
            spares += 1
            continue
        root, region = trace(net)
        key = (root, kind, region or "ungated")
        counts[key] = counts.get(key, 0) + 1
        if master == LARGE_MACRO:
            large.append((instance, root, region))

    print(f"{'root':12s} {'sink':6s} {'region':8s} {'count':>6s}")
    for (root, kind, region), count in sorted(counts.items()):
        print(f"{root:12s} {kind:6s} {region:8s} {count:6d}")

    print(f"spare flops with their clock tied off, not counted: {spares}")
    faults = []
    if unclocked:
        faults.append(f"{len(unclocked)} clock pins on no net, first {unclocked[0]}")
    strays = sorted({root for root, _, _ in counts if root not in ("clk_core", "clk_rx")})
    if strays:
        faults.append(f"clock pins traced to neither clock port: {', '.join(strays[:5])}")
    core_flops = sum(count for (root, kind, _), count in counts.items() if root == "clk_core" and kind == "flop")
    gated_flops = sum(count for (root, kind, region), count in counts.items()
                      if root == "clk_core" and kind == "flop" and region != "ungated")
    if not core_flops:
        faults.append("no clk_core flops found")
        share = 0.0
    else:
        share = 100.0 * gated_flops / core_flops
    print(f"clk_core flops behind regional gates: {gated_flops} of {core_flops}, {share:.1f}% (limit {GATED_SHARE:.0f}% at least)")
    if core_flops and share < GATED_SHARE:
        faults.append(f"gated share {share:.1f}% under {GATED_SHARE:.0f}%")

    behind = [name for name, root, region in large if root == "clk_core" and region]
    for name, root, region in large:
        print(f"{name:40s} {root:10s} {region or 'ungated'}")
    print(f"1024-word macros behind regional gates: {len(behind)} of {LARGE_MACROS}")
    if len(large) != LARGE_MACROS:
        faults.append(f"{len(large)} instances of {LARGE_MACRO}, expected {LARGE_MACROS}")
    elif len(behind) != LARGE_MACROS:
        faults.append(f"only {len(behind)} of {LARGE_MACROS} 1024-word macros behind regional gates")

    if faults:
        for fault in faults:
            print(f"gated share: FAIL, {fault}")
        return 1
    print("gated share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
