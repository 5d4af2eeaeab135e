#!/usr/bin/env python3
import os
import re
import sys

import layout_db
import level_vars
import region_budget

HALO = 20.0
WINDOWS = ("utilization_start", "utilization_below", "utilization_above", "channel_c_density_max",
           "north_band_density_max")
EDGES = ("south", "west")
CHAINS = 8
ORIENTATIONS = {"bank_0": {"FS"}, "bank_1": {"N"}, "plane_out": {"N"}, "gain": {"N", "FS"}}


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
    return sizes, classes


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units, orient)
    pins = {}
    supplies = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+).*?LAYER\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match and re.search(r"\+ USE (POWER|GROUND)", entry):
            supplies.append(match.group(2))
        elif match:
            name, layer, _, x, y = match.groups()
            pins[name.replace("\\", "")] = (layer, int(x) / units, int(y) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = [(a.replace("\\", ""), b.replace("\\", "")) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    return units, die, rows, components, pins, supplies, nets, special.group(1) if special else ""


def number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


# A group header is either EDGE FROM TO, with the span along the edge, or EDGE NAME, where the pin
# script computes the span. Only the edge and the written order are checked here, so both are read.
def read_pin_order(path):
    groups = []
    problems = []
    if not os.path.isfile(path):
        return groups, [f"no pin order file {path}"]
    for count, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        spans = len(words) == 3 and number(words[1]) and number(words[2])
        named = len(words) == 2 and not number(words[1])
        if words[0] in EDGES and (spans or named):
            groups.append((words[0], []))
        elif len(words) == 1 and words[0] not in EDGES and groups:
            groups[-1][1].append(words[0])
        else:
            problems.append(f"pin order line {count} unparsed: {line}")
    if not groups:
        problems.append(f"no pin group in {path}")
    return groups, problems


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_floorplan.py LAYOUT.def FLOW_CONFIG.mk LEVEL.toml")
    def_path, config_path, level_path = sys.argv[1:]
    faults = []
    try:
        windows = level_vars.read(level_path, WINDOWS)
    except level_vars.LevelError as error:
        faults.append(f"no windows: {error}")
        windows = None
    try:
        settings = read_config(config_path)
        sizes, classes = read_lef_sizes(layout_db.kit_lefs())
        units, die, rows, components, pins, supplies, nets, special = read_def(def_path)
    except (OSError, KeyError, AttributeError) as error:
        print(f"FAIL cannot read the layout or its settings: {type(error).__name__} {error}")
        print("FAILED: cannot run")
        return 1
    flow_dir = os.path.dirname(os.path.abspath(config_path))

    # core from the rows
    if not rows:
        faults.append("no rows")
        core = die
    else:
        core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
                max(r[1] for r in rows) + sizes.get("sg13g2_inv_1", (0, 3.78))[1]]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")

    # macros with their halos inside the core, apart, and turned as planned
    macros = {n: c for n, c in components.items() if classes.get(c[0]) == "BLOCK"}
    if len(macros) != 9:
        faults.append(f"{len(macros)} macros, 9 expected")
    boxes = {}
    for name, (master, status, x, y, orient) in macros.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
        if x - HALO < core[0] - 1e-3 or y - HALO < core[1] - 1e-3 or x + width + HALO > core[2] + 1e-3 or y + height + HALO > core[3] + 1e-3:
            faults.append(f"{name} with its {HALO:.0f} um halo leaves the core")
        kind = next((k for k in ORIENTATIONS if k in name), None)
        if kind is None:
            faults.append(f"{name} is no known macro")
        elif orient not in ORIENTATIONS[kind]:
            faults.append(f"{name} is turned {orient}, expected {sorted(ORIENTATIONS[kind])}")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] - HALO < b[2] and b[0] - HALO < a[2] and a[1] - HALO < b[3] and b[1] - HALO < a[3]:
                faults.append(f"{first} and {second} are closer than one halo")

    # utilization, cells and macros over the core
    cell_area = 0.0
    for name, (master, status, x, y, orient) in components.items():
        if master not in sizes:
            faults.append(f"{name}: master {master} unknown")
            continue
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        cell_area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * cell_area / core_area
    print(f"utilization {utilization:.1f}% (cells and macros {cell_area / 1e6:.3f} mm2)")
    if windows:
        start = windows["utilization_start"]
        low, high = start - windows["utilization_below"], start + windows["utilization_above"]
        if not low <= utilization <= high:
            faults.append(f"utilization {utilization:.1f}% outside {low:g} to {high:g}% around the starting {start:g}%")

    # channel C between the frame-bank rows and the north band above row F1, as the region budget
    # measures them
    try:
        _, table, _ = region_budget.budget(def_path)
        densities = {region: region_budget.density(table[region]) for region in ("channel C", "north band")}
    except (layout_db.LayoutError, KeyError) as error:
        faults.append(f"no region budget: {error}")
        densities = {}
    for region, limit in (("channel C", "channel_c_density_max"), ("north band", "north_band_density_max")):
        if region in densities:
            print(f"{region} density {densities[region]:.1f}%")
            if windows and densities[region] > windows[limit]:
                faults.append(f"{region} density {densities[region]:.1f}% over {windows[limit]:g}%")

    # pins on their edges, in the written order
    order, problems = read_pin_order(settings.get("PIN_ORDER_FILE", "").replace("$(FLOW_DIR)", flow_dir))
    faults.extend(problems)
    listed = set()
    for edge, group in order:
        previous = None
        for name in group:
            listed.add(name)
            if name not in pins:
                faults.append(f"pin {name} is not placed")
                continue
            layer, x, y = pins[name]
            along = x if edge == "south" else y
            across = y if edge == "south" else x
            if abs(across - (die[1] if edge == "south" else die[0])) > 5.0:
                faults.append(f"pin {name} is not on the {edge} edge")
            if previous is not None and along <= previous:
                faults.append(f"pin {name} is out of the written order")
            previous = along
    for name in pins:
        if name not in listed:
            faults.append(f"pin {name} is not in the pin order")

    # scan chains from scan_in[k] to the register behind scan_out[k]
    drivers = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            if inst != "PIN" and pin in ("Q", "X", "Y", "L_LO", "L_HI"):
                drivers[net] = (inst, pin)
        for inst, pin in ends:
            if inst == "PIN" and pin.startswith("scan_in"):
                drivers[net] = ("PIN", pin)
    net_of = {}
    for net, ends in nets.items():
        for inst, pin in ends:
            net_of[(inst, pin)] = net

    def source(inst, pin):
        net = net_of.get((inst, pin))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            driver, out = drivers[net]
            if driver == "PIN":
                return ("PIN", out)
            master = components.get(driver, ("",))[0]
            if master.startswith("sg13g2_sdf"):
                return (driver, "Q")
            input_pin = "D" if master.startswith("sg13g2_dllrq") else "A"
            net = net_of.get((driver, input_pin))
        return None

    # idle spare flip-flops, whose clock is tied off, stay off the chains
    def idle_spare(inst):
        driver = drivers.get(net_of.get((inst, "CLK")), ("", ""))[0]
        return inst.startswith("spare_g") and components.get(driver, ("",))[0].startswith("sg13g2_tie")

    flops = [n for n, c in components.items() if c[0].startswith("sg13g2_sdf")]
    spares = [n for n in flops if idle_spare(n)]
    flops = [n for n in flops if n not in spares]
    print(f"scan flops: {len(flops)}, and {len(spares)} idle spare flip-flops counted apart")
    following = {}
    heads = {}
    # spares are followed too, so that an idle one stitched into a chain is its own fault and no chain breaks there
    for flop in flops + spares:
        origin = source(flop, "SCD")
        if origin is None:
            if flop not in spares:
                faults.append(f"{flop}: scan input driven by nothing")
        elif origin[0] == "PIN":
            heads[origin[1]] = flop
        else:
            if origin[0] in following:
                faults.append(f"{origin[0]} feeds two scan inputs")
            following[origin[0]] = flop
    for spare in spares:
        if spare in following or source(spare, "SCD") is not None:
            faults.append(f"idle spare flip-flop {spare} is on a chain")
    chained = set()
    for k in range(CHAINS):
        head = heads.get(f"scan_in[{k}]")
        out_net = net_of.get(("PIN", f"scan_out[{k}]"))
        tail = None
        if out_net in drivers:
            found = drivers[out_net]
            for _ in range(16):
                if found[0] == "PIN" or components.get(found[0], ("",))[0].startswith("sg13g2_sdf"):
                    break
                found = drivers.get(net_of.get((found[0], "A")), ("PIN", "none"))
            tail = found[0] if found[0] != "PIN" else None
        if head is None or tail is None:
            faults.append(f"chain {k}: head {head}, tail {tail}")
            continue
        length = 1
        inst = head
        chained.add(inst)
        while inst != tail and inst in following and length <= len(flops):
            inst = following[inst]
            chained.add(inst)
            length += 1
        if inst != tail:
            faults.append(f"chain {k} from scan_in[{k}] does not end at the register behind scan_out[{k}]")
        if "stage1" in tail:
            faults.append(f"chain {k} ends on a synchronizer's first stage")
        print(f"chain {k}: {length} flops, {head} to {tail}")
    if len(heads) != CHAINS:
        faults.append(f"{len(heads)} chain heads, {CHAINS} expected")
    off_chain = sorted(set(flops) - chained)
    if off_chain:
        noun, verb = ("scan flip-flop", "is") if len(off_chain) == 1 else ("scan flip-flops", "are")
        faults.append(f"{len(off_chain)} {noun} outside the idle spares {verb} on no chain, first {off_chain[0]}")

    # routing layers
    if settings.get("MAX_ROUTING_LAYER") != "TopMetal1":
        faults.append(f"top routing layer {settings.get('MAX_ROUTING_LAYER')}, TopMetal1 expected")
    if settings.get("MIN_ROUTING_LAYER") not in ("Metal1", "Metal2"):
        faults.append(f"bottom routing layer {settings.get('MIN_ROUTING_LAYER')}")
    if "TopMetal2" in special:
        faults.append("supply shapes on TopMetal2")
    if not supplies or set(supplies) != {"TopMetal1"}:
        faults.append(f"supply pins on {sorted(set(supplies))}, TopMetal1 expected")
    for name, (layer, x, y) in pins.items():
        if layer == "TopMetal2":
            faults.append(f"pin {name} on TopMetal2")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{'FAILED' if faults else 'PASSED'}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
