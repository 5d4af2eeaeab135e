"""Wires of the stream-loss change in its DEF, for routing that leaves Metal4 and up as released.

    eco_wires.py prune EDITED.def LOST_PINS PINS OUT.def
    eco_wires.py pieces PRUNED.def CLASSES PINS OUT.def PIECE_PINS
    eco_wires.py splice PRUNED.def ROUTED.def CLASSES PIECE_PINS OUT.def
"""
import re
import sys
from collections import defaultdict

VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
UPPER = {"Metal4", "Metal5", "TopMetal1", "TopMetal2"}
UPPER_STATEMENT = re.compile(r"^(Metal4|Metal5|TopMetal1|TopMetal2)\b|\b(Via3|Via4|TopVia1|TopVia2)_\w+")


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix + "_"):
            return layers
    raise ValueError(f"unknown via {name}")


def pin_boxes(path):
    """net -> [(instance, pin, box)], names as in the DEF"""
    found = defaultdict(list)
    for line in open(path):
        parts = line.split()
        if not parts:
            continue
        if len(parts) != 7:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        found[parts[0]].append((parts[1], parts[2], tuple(int(v) for v in parts[3:])))
    return found


def net_entries(path):
    """NETS entries by name, in order"""
    found, inside, entry = {}, False, []
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if inside:
            entry.append(line)
            if line.rstrip().endswith(";"):
                found[entry[0].split()[1]] = "".join(entry)
                entry = []
    return found


def write_with_nets(source, target, entries, extra=()):
    with open(target, "w") as out:
        inside = False
        for line in open(source):
            if line.startswith("NETS "):
                out.write(f"NETS {len(entries) + len(extra)} ;\n")
                out.writelines(entries.values())
                out.writelines(extra)
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if not inside:
                out.write(line)


def split_routing(text):
    """head before the routing, routing statements"""
    if "+ ROUTED" not in text:
        return text.rstrip().rstrip(";").rstrip(), []
    head, body = text.split("+ ROUTED", 1)
    body = body.rstrip().rstrip(";")
    if re.search(r"\s\+\s", body):
        raise ValueError(f"attributes after the routing of {text.split()[1]}")
    return head.rstrip(), [s.strip() for s in re.split(r"\bNEW\b", body)]


def join_routing(head, statements):
    if not statements:
        return head + " ;\n"
    return head + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;\n"


def parse_statement(text):
    """layer, points, via or None, rect or None"""
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    layer, points, via, rect = tokens[0], [], None, None
    x = y = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index + 1)
            rect = tuple(int(v) for v in tokens[index + 2:close])
            index = close + 1
        elif token == "TAPER":
            index += 1
        elif token == "TAPERRULE":
            index += 2
        elif token in ("MASK", "VIRTUAL", "STYLE"):
            raise ValueError(f"cannot read {token} in '{text}'")
        else:
            if via is not None:
                raise ValueError(f"two vias in '{text}'")
            via = token
            index += 1
    return layer, points, via, rect


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


class Wiring:
    """a net's routing as a graph: nodes (layer, x, y), edges are wire pieces and vias"""

    def __init__(self, statements):
        self.statements = statements
        parsed = [parse_statement(s) for s in statements]
        nodes_on = defaultdict(set)
        for layer, points, via, rect in parsed:
            nodes_on[layer].update(points)
            if via:
                nodes_on[via_layers(via)[1]].add(points[-1])
        self.edges = []
        self.rects = defaultdict(list)
        self.anchor = {}
        for number, (layer, points, via, rect) in enumerate(parsed):
            self.anchor[number] = (layer,) + points[0]
            if rect is not None:
                self.rects[(layer,) + points[0]].append(number)
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                if ax != bx and ay != by:
                    raise ValueError(f"diagonal wire in '{statements[number]}'")
                cuts = sorted(p for p in nodes_on[layer]
                              if min(ax, bx) <= p[0] <= max(ax, bx) and min(ay, by) <= p[1] <= max(ay, by)
                              and (p[0] == ax if ax == bx else p[1] == ay))
                for p, q in zip(cuts, cuts[1:]):
                    self.edges.append((number, (layer,) + p, (layer,) + q))
            if via:
                low, high = via_layers(via)
                if low != layer:
                    raise ValueError(f"via {via} drawn from {layer}")
                self.edges.append((number, (low,) + points[-1], (high,) + points[-1]))
        self.at = defaultdict(set)
        for index, (_, a, b) in enumerate(self.edges):
            self.at[a].add(index)
            self.at[b].add(index)
        for node in self.rects:
            self.at.setdefault(node, set())


def upper_edge(edge):
    return edge[1][0] in UPPER or edge[2][0] in UPPER


def prune(statements, lost, kept):
    """Cut the wire from each lost pin back to the first junction. A wire is kept where its removal
    would leave a via or wire from Metal4 up without its landing."""
    wiring = Wiring(statements)
    edges, at = wiring.edges, wiring.at
    alive = set(range(len(edges)))

    def terminal(node):
        return node[0] == "Metal1" and any(inside(node[1:], box) for box in kept)

    seeds = [n for n in at if n[0] == "Metal1" and any(inside(n[1:], box) for box in lost) and not terminal(n)]
    stops = 0
    queue = list(seeds)
    while queue:
        node = queue.pop()
        live = [e for e in at[node] if e in alive]
        if len(live) != 1 or terminal(node):
            continue
        number, a, b = edges[live[0]]
        other = b if a == node else a
        if upper_edge(edges[live[0]]) or any(upper_edge(edges[e]) for e in at[other] if e in alive):
            stops += 1
            continue
        alive.discard(live[0])
        queue.append(other)
    dead = set()
    for number in range(len(statements)):
        own = [e for e in range(len(edges)) if edges[e][0] == number]
        if own and all(e not in alive for e in own):
            dead.add(number)
        elif own and any(e not in alive for e in own):
            raise ValueError(f"'{statements[number]}' would be cut in part")
    for node, numbers in wiring.rects.items():
        if not any(e in alive for e in at[node]):
            dead.update(numbers)
    return [s for n, s in enumerate(statements) if n not in dead], len(seeds), stops


def command_prune(edited, lost_path, pins_path, target):
    lost, pins = pin_boxes(lost_path), pin_boxes(pins_path)
    entries = net_entries(edited)
    cut_statements = 0
    for name in lost:
        if name not in entries:
            raise ValueError(f"no net {name} in {edited}")
        head, statements = split_routing(entries[name])
        if not statements:
            continue
        left, seeds, stops = prune(statements, [b for _, _, b in lost[name]], [b for _, _, b in pins.get(name, [])])
        cut_statements += len(statements) - len(left)
        entries[name] = join_routing(head, left)
        if stops:
            print(f"prune: {name}: cut back to {stops} wires from Metal4 up, which stay")
    write_with_nets(edited, target, entries)
    print(f"prune: {len(lost)} nets lost pins, {cut_statements} wire statements cut")


def command_pieces(pruned, classes, pins_path, target, piece_pins):
    """Each net that gained a pin and has wires from Metal4 up is cut at its Via3 into pieces of
    lower wires. A piece becomes a net of its own, with its pins and a pin on Metal3 at each of its
    Via3, and a new pin joins the nearest piece, so that the router only adds the new branches."""
    split = [l.split()[1] for l in open(classes) if l.startswith("split ")]
    pins = pin_boxes(pins_path)
    entries = net_entries(pruned)
    extra = []
    notes = open(piece_pins, "w")
    for number, name in enumerate(split):
        head, statements = split_routing(entries[name])
        lower = [s for s in statements if not UPPER_STATEMENT.search(s)]
        wiring = Wiring(lower)
        parent = {}

        def find(node):
            while parent.setdefault(node, node) != node:
                node = parent[node]
            return node

        for _, a, b in wiring.edges:
            ra, rb = find(a), find(b)
            if ra != rb:
                parent[ra] = rb
        for node in wiring.at:
            find(node)
        members = defaultdict(list)
        for node in parent:
            members[find(node)].append(node)
        roots = list(members)
        owned = defaultdict(list)
        for index in range(len(lower)):
            owned[find(wiring.anchor[index])].append(index)
        vias = []
        for s in statements:
            layer, points, via, rect = parse_statement(s)
            if via and via.startswith("Via3_"):
                vias.append((points[-1], via))
        joins = defaultdict(list)
        for instance, pin, box in pins[name]:
            touching = [r for r in roots if any(n[0] == "Metal1" and inside(n[1:], box) for n in members[r])]
            if touching:
                joins[touching[0]].append((instance, pin))
                continue
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

            def reach(root):
                return min(abs(n[1] - cx) + abs(n[2] - cy) for n in members[root])

            nearest = min(roots, key=reach)
            joins[nearest].append((instance, pin))
            print(f"pieces: {name} {instance}/{pin} joins a piece {reach(nearest) / 1000:.0f} um away")
        lone = [p for p, v in vias if not any(("Metal3",) + p in members[r] for r in roots)]
        if lone:
            raise ValueError(f"{name}: {len(lone)} Via3 stand on no lower wire")
        index = 0
        for root in roots:
            own_vias = [(p, v) for p, v in vias if ("Metal3",) + p in members[root]]
            if not joins[root] and not own_vias:
                continue
            piece = f"eco_piece_{number}_{index}"
            index += 1
            for j, (p, v) in enumerate(own_vias):
                notes.write(f"{piece} {piece}_{j} {p[0]} {p[1]} {v}\n")
            notes.write(f"# {piece} of {name}\n")
            connections = " ".join(f"( {i} {p} )" for i, p in joins[root])
            extra.append(join_routing(f"    - {piece} {connections} + USE SIGNAL", [lower[i] for i in owned[root]]))
        entries[name] = f"    - {name} + USE SIGNAL ;\n"
        print(f"pieces: {name}: {len(statements) - len(lower)} of {len(statements)} statements from Via3 up, "
              f"{index} pieces")
    notes.close()
    write_with_nets(pruned, target, entries, extra)


def command_splice(pruned, routed, classes, piece_pins, target):
    """Held nets keep their wires; a net cut into pieces gets back its wires from Via3 up and the
    routed wires of its pieces; every other net takes the routed wires."""
    held = {l.split()[1] for l in open(classes) if l.startswith("held ")}
    split = {l.split()[1] for l in open(classes) if l.startswith("split ")}
    pieces = defaultdict(list)
    for line in open(piece_pins):
        match = re.match(r"# (\S+) of (\S+)$", line.strip())
        if match:
            pieces[match.group(2)].append(match.group(1))
    old, new = net_entries(pruned), net_entries(routed)
    entries = {}
    for name, text in old.items():
        if name in held:
            entries[name] = text
        elif name in split:
            head, statements = split_routing(text)
            upper = [s for s in statements if UPPER_STATEMENT.search(s)]
            lower = [s for piece in pieces[name] for s in split_routing(new[piece])[1]]
            if not lower:
                raise ValueError(f"no routed pieces for {name}")
            entries[name] = join_routing(head, upper + lower)
        elif name in new:
            entries[name] = new[name]
        else:
            raise ValueError(f"{name} is not in {routed}")
    write_with_nets(pruned, target, entries)
    print(f"splice: {len(held)} nets held, {len(split)} nets from their pieces, "
          f"{len(entries) - len(held) - len(split)} from the route")


def main():
    commands = {"prune": (command_prune, 4), "pieces": (command_pieces, 5), "splice": (command_splice, 5)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) != commands[sys.argv[1]][1] + 2:
        sys.exit(__doc__)
    command, _ = commands[sys.argv[1]]
    command(*sys.argv[2:])


if __name__ == "__main__":
    main()
