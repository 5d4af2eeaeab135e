#!/usr/bin/env python3
import collections
import json
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

if len(sys.argv) != 5:
    sys.exit("usage: antenna_strict.py REPORT.lyrdb LAYOUT.gds LAYOUT.def LIMITS.json")
report_path, gds_path, def_path, limits_path = sys.argv[1:5]

GATPOLY = (5, 0)
ACTIV = (1, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_LABEL = (8, 25)
BOUNDARY = (189, 4)
SUPPLIES = {"VDD", "VSS"}

# cumulative ratio that each rule of the deck compares with its limit
METAL_RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_RATIO = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
ORIENTS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}
CLASSES = ["input port", "output port", "clock", "other signal"]


def fail(message):
    print(f"strict antenna: FAIL, {message}")
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        fail(f"{def_path} has no {name} section")
    return match.group(1)


# report items: rule, gate polygon and ratios
try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"report {report_path} cannot be read: {error}")
top_name = root.findtext("top-cell")
if root.find("categories") is None or root.find("items") is None:
    fail(f"report {report_path} has no categories or items")
rules = [category.findtext("name") for category in root.find("categories")]
missing = [f"Ant.b_{layer}" for layer in METAL_RATIO] + [f"Ant.d_{layer}" for layer in VIA_RATIO]
missing = [rule for rule in missing if rule not in rules]
if missing:
    fail(f"report {report_path} lacks the rules {' '.join(missing)}")
items = []
for item in root.find("items"):
    rule = item.findtext("category").strip("'")
    cell = item.findtext("cell")
    polygon = None
    ratios = {}
    for value in item.find("values"):
        text = value.text or ""
        number = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        shape = re.fullmatch(r"(polygon|box): \((.*)\)", text)
        if number:
            ratios[number.group(1)] = float(number.group(2))
        elif shape and polygon is None:
            points = [db.DPoint(*map(float, pair.split(","))) for pair in shape.group(2).split("/")[0].split(";")]
            polygon = db.DPolygon(db.DBox(*points) if shape.group(1) == "box" else points)
        else:
            fail(f"{rule} item with a value that is not read: {text[:80]}")
    if polygon is None:
        fail(f"{rule} item in cell {cell} without a polygon")
    items.append((rule, cell, polygon, ratios))

# layout DEF: placement, ports and nets
text = open(def_path).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"{def_path} gives no distance units")
units = int(units.group(1))
components = []
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", section(text, "COMPONENTS"), re.S | re.M):
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
    if place:
        components.append((match.group(1), match.group(2), int(place.group(1)), int(place.group(2)), place.group(3)))
directions = {}
for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+).*?\+ DIRECTION (\S+)", section(text, "PINS"), re.M):
    directions[match.group(1)] = match.group(3)
net_of = {}
net_class = {}
diode_ports = set()
masters = {name: master for name, master, *_ in components}
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.S | re.M):
    name, body = match.groups()
    head = body.split(" + ", 1)[0]
    ports = []
    has_diode = False
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        if inst == "PIN":
            ports.append(pin)
        else:
            net_of[(inst, pin)] = name
            has_diode = has_diode or masters.get(inst) == "sg13g2_antennanp"
    if any(directions.get(port) == "INPUT" for port in ports):
        net_class[name] = "input port"
        if has_diode:
            diode_ports.update(ports)
    elif any(directions.get(port) == "OUTPUT" for port in ports):
        net_class[name] = "output port"
    elif "+ USE CLOCK" in body:
        net_class[name] = "clock"
    else:
        net_class[name] = "other signal"
del text

# gates of each cell and the pins that their poly reaches
layout = db.Layout()
layout.read(gds_path)
layers = {key: layout.layer(*key) for key in (GATPOLY, ACTIV, CONT, METAL1, METAL1_LABEL, BOUNDARY)}
scale = layout.dbu * units
cell_gates = {}
cell_outline = {}


def cell_region(cell, key):
    return db.Region(cell.begin_shapes_rec(layers[key]))


for master in {master for _, master, *_ in components}:
    cell = layout.cell(master)
    if cell is None:
        continue
    activ = cell_region(cell, ACTIV)
    poly = cell_region(cell, GATPOLY).merged()
    if (poly & activ).is_empty():
        continue
    outline = cell_region(cell, BOUNDARY).bbox()
    if outline.empty():
        fail(f"cell {master} has gates but no outline")
    cell_outline[master] = outline
    if cell.child_cells():
        cell_gates[master] = None
        continue
    contacts = cell_region(cell, CONT)
    metal1 = cell_region(cell, METAL1).merged()
    diffusion = (activ - poly).merged()
    labels = [(shape.text.string, shape.text.trans.disp.to_p())
              for shape in cell.shapes(layers[METAL1_LABEL]).each() if shape.is_text()]
    gates = []
    for shape in poly.each():
        # the node of this poly, through contacts, Metal1 and diffusion, as the deck connects them
        node_poly, node_metal, node_diffusion = db.Region(shape), db.Region(), db.Region()
        count = 1
        while True:
            touched = contacts.interacting(node_poly + node_metal + node_diffusion)
            node_poly = poly.interacting(touched) + db.Region(shape)
            node_metal = metal1.interacting(touched)
            node_diffusion = diffusion.interacting(touched)
            if node_poly.count() + node_metal.count() + node_diffusion.count() == count:
                break
            count = node_poly.count() + node_metal.count() + node_diffusion.count()
        pins = {name for name, point in labels for piece in node_metal.each() if piece.inside(point)}
        gates.append((shape, pins - SUPPLIES))
    cell_gates[master] = gates

# placed cells with gates, in buckets of 50 um
BUCKET = 50000
buckets = collections.defaultdict(list)
for name, master, x, y, orient in components:
    if master not in cell_outline:
        continue
    rotation = db.Trans(ORIENTS[orient], 0, 0)
    outline = rotation * cell_outline[master]
    placement = db.Trans(round(x / scale) - outline.left, round(y / scale) - outline.bottom) * rotation
    box = placement * cell_outline[master]
    for column in range(box.left // BUCKET, box.right // BUCKET + 1):
        for row in range(box.bottom // BUCKET, box.top // BUCKET + 1):
            buckets[(column, row)].append((box, placement, name, master))


def net_of_gate(center):
    point = db.Point(round(center.x / layout.dbu), round(center.y / layout.dbu))
    for box, placement, name, master in buckets[(point.x // BUCKET, point.y // BUCKET)]:
        if not box.contains(point):
            continue
        if cell_gates[master] is None:
            net_class[f"{name} (inside)"] = "inside a macro"
            return f"{name} (inside)", None
        local = placement.inverted() * point
        for shape, pins in cell_gates[master]:
            if shape.inside(local):
                if len(pins) != 1:
                    return None, f"gate of {name} ({master}) on {len(pins)} pins"
                pin = next(iter(pins))
                net = net_of.get((name, pin))
                if net is None:
                    return None, f"pin {name}/{pin} on no net"
                return net, None
        return None, f"no gate of {name} ({master}) here"
    return None, "no cell here"


# kit's limits, and the floor that the report was written from
rules_of_kit = json.load(open(limits_path))["drc_rules"]
metal_limit = float(rules_of_kit["Ant_b"])
via_limit = float(rules_of_kit["Ant_d"])
descriptions = {category.findtext("name"): category.findtext("description") for category in root.find("categories")}
floors = [re.search(r"= (\S+?)\.?$", descriptions[rule]) for rule in ("Ant.b_Metal1", "Ant.d_Via1")]
if None in floors:
    fail(f"report {report_path} gives no limit for Ant.b_Metal1 or Ant.d_Via1")
metal_floor, via_floor = (float(match.group(1)) for match in floors)
print(f"strict antenna: gates reported from a metal ratio of {metal_floor:g} and a via ratio of {via_floor:g}, "
      f"limits {metal_limit:g} and {via_limit:g}")

# worst ratio of each reported net
worst = {}
for rule, cell, polygon, ratios in items:
    if cell != top_name:
        # a net that lies wholly inside a macro is reported in the macro's own cell
        if cell_gates.get(cell, []) is not None:
            fail(f"{rule} item in cell {cell}, which is no macro of the layout")
        net = f"{cell} (inside)"
        net_class[net] = "inside a macro"
    else:
        net, problem = net_of_gate(polygon.bbox().center())
    if net is None:
        fail(f"{rule} item at {polygon.bbox().center()} cannot be put on a net: {problem}")
    entry = worst.setdefault(net, {"metal": 0.0, "via": 0.0, "rules": set()})
    layer = rule.split("_", 1)[-1]
    if rule.startswith("Ant.b_"):
        kind, key, limit = "metal", METAL_RATIO.get(layer), metal_limit
    elif rule.startswith("Ant.d_"):
        kind, key, limit = "via", VIA_RATIO.get(layer), via_limit
    else:
        entry["rules"].add(rule)
        continue
    if key not in ratios:
        fail(f"{rule} item without its ratio {key}")
    entry[kind] = max(entry[kind], ratios[key])
    if ratios[key] >= limit:
        entry["rules"].add(rule)

inputs = [port for port, direction in directions.items() if direction == "INPUT"]
print(f"input ports with an antenna diode: {len(diode_ports)} of {len(inputs)}")
print(f"{'net class':14s} {'reported':>8s} {'over limit':>10s} {'worst metal':>12s} {'worst via':>10s}  worst net")
for name in CLASSES + ["inside a macro"]:
    nets = [net for net in worst if net_class.get(net, "other signal") == name]
    if name == "inside a macro" and not nets:
        continue
    if not nets:
        print(f"{name:14s} {0:8d} {0:10d} {'-':>12s} {'-':>10s}")
        continue
    over = sum(1 for net in nets if worst[net]["rules"])
    top = max(nets, key=lambda net: (worst[net]["metal"] / metal_limit, worst[net]["via"] / via_limit))
    metal = max(worst[net]["metal"] for net in nets)
    via = max(worst[net]["via"] for net in nets)
    print(f"{name:14s} {len(nets):8d} {over:10d} {metal:12.1f} {via:10.2f}  {top.replace(chr(92), '')}")

broken = sorted((net for net in worst if worst[net]["rules"]), key=lambda net: -worst[net]["metal"])
for net in broken:
    entry = worst[net]
    first = min(entry["rules"], key=rules.index)
    print(f"  {net.replace(chr(92), '')}: {net_class.get(net, 'other signal')}, metal {entry['metal']:.1f}, "
          f"via {entry['via']:.2f}, from {first}")
if broken:
    fail(f"{len(broken)} nets break the strict deck")
print("strict antenna: PASS, no gate breaks the strict deck")
