#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import re
import sys
import time

import layout_db

REGISTER = re.compile(r"sg13g2_(sdf|df|dll|dlh)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
REGIONAL_GATE = re.compile(r"u_clock_ctrl\.u_\w+_gate\.")
SPARE = re.compile(r"spare_g\d+_")
ROOTS = ("clk_core", "clk_rx")

# clock pins of registers, 1 where the register takes the falling edge
CLOCK_PINS = {"CLK": 0, "GATE": 0, "GATE_N": 1}

# cells a clock passes through: clock inputs, output, inversion
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
PASSES = [(BUFFER, ("A",), "X", 0),
          (re.compile(r"sg13g2_inv_\d+"), ("A",), "Y", 1),
          (re.compile(r"sg13g2_mux2_\d+"), ("A0", "A1"), "X", 0)]

NANOSECONDS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
VALUES = b"01xzXZ"
LINE_FAULT = re.compile(rb"^(?!#\d+$|[01xzXZ][!-~]+$|[bB][01xzXZ]+ [!-~]+$|[rR]\S+ [!-~]+$"
                        rb"|\$(dumpvars|dumpall|dumpon|dumpoff|end)$|$)", re.M)
NO_MASTER = (0.0, 0.0, "", {})
CHUNK = 1 << 25

# scanning processes beside this one
JOBS = 3


class Fault(Exception):
    pass


def clock_trees(layout, masters):
    """registers and gates right behind each root port and each gate, as {owner: [(instance, pin, inverted)]}
    and {owner: [(gate, inverted)]}"""
    pin_net = layout.pin_map()
    registers = collections.defaultdict(list)
    gates = collections.defaultdict(list)
    pending = []
    for root in ROOTS:
        if root not in layout.nets:
            raise Fault(f"no net {root} in {layout.path}")
        pending.append((root, root))

    while pending:
        start, owner = pending.pop()
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in layout.nets.get(net, []):
                if instance == "PIN":
                    continue
                master = layout.components[instance][0]
                if master not in masters:
                    raise Fault(f"no LEF for {master} ({instance})")
                if masters[master][3].get(pin) != "INPUT":
                    continue
                if REGISTER.match(master):
                    if pin in CLOCK_PINS and not SPARE.match(instance):
                        registers[owner].append((instance, pin, inverted ^ CLOCK_PINS[pin]))
                elif CLOCK_GATE.fullmatch(master):
                    if pin != "CLK":
                        continue
                    output = pin_net.get((instance, "GCLK"))
                    if output is None:
                        raise Fault(f"clock gate {instance} drives no net")
                    gates[owner].append((instance, inverted))
                    pending.append((output, instance))
                else:
                    for pattern, inputs, output, flip in PASSES:
                        if pattern.fullmatch(master) and pin in inputs:
                            if (instance, output) in pin_net:
                                stack.append((pin_net[(instance, output)], inverted ^ flip))
                            break
    return registers, gates, pin_net


def register_sets(layout, masters):
    """the register sets of the table, each with the VCD signal that clocks it"""
    registers, gates, pin_net = clock_trees(layout, masters)

    reached = [name for owned in registers.values() for name, *_ in owned]
    duplicates = [name for name, count in collections.Counter(reached).items() if count > 1]
    if duplicates:
        raise Fault(f"{len(duplicates)} registers on two clock trees, first {duplicates[0]}")
    all_registers = {name for name, (master, *_) in layout.components.items()
                     if REGISTER.match(master) and not SPARE.match(name)}
    unreached = sorted(all_registers - set(reached))
    if unreached:
        raise Fault(f"{len(unreached)} registers on no clock tree from {' or '.join(ROOTS)}, first {unreached[0]}")
    all_gates = sorted(name for name, (master, *_) in layout.components.items() if CLOCK_GATE.fullmatch(master))
    gated = {name for owned in gates.values() for name, _ in owned}
    if set(all_gates) - gated:
        raise Fault(f"clock gates on no clock tree: {' '.join(sorted(set(all_gates) - gated)[:5])}")

    root_of = {}
    for root in ROOTS:
        pending = [root]
        while pending:
            owner = pending.pop()
            for gate, _ in gates.get(owner, []):
                root_of[gate] = root
                pending.append(gate)

    # enables are named by the net behind any repair buffers
    drivers = {}
    for net, pins in layout.nets.items():
        for instance, pin in pins:
            if instance != "PIN" and masters.get(layout.components[instance][0], NO_MASTER)[3].get(pin) == "OUTPUT":
                drivers[net] = instance

    def enable_net(gate):
        net = pin_net.get((gate, "GATE"), "-")
        while net in drivers and BUFFER.fullmatch(layout.components[drivers[net]][0]):
            net = pin_net.get((drivers[net], "A"), "-")
        return net

    def behind(gate):
        found = list(registers.get(gate, []))
        for child, inverted in gates.get(gate, []):
            found.extend((name, pin, flip ^ inverted) for name, pin, flip in behind(child))
        return found

    sets = []
    for gate in all_gates:
        kind = "regional" if REGIONAL_GATE.match(gate) else "leaf"
        enable = enable_net(gate)
        sets.append({"kind": kind, "name": gate, "enable": enable, "root": root_of[gate],
                     "clock": (gate, "GCLK"), "registers": registers.get(gate, [])})
        if kind == "regional":
            sets.append({"kind": "subtree", "name": gate, "enable": enable, "root": root_of[gate],
                         "clock": (gate, "GCLK"), "registers": behind(gate)})
    for root in ROOTS:
        units = collections.defaultdict(list)
        for register in registers.get(root, []):
            name = register[0]
            units[name.split(".")[0] if "." in name else layout.design].append(register)
        for unit, owned in sorted(units.items()):
            sets.append({"kind": "ungated", "name": unit, "enable": "-", "root": root,
                         "clock": ("", root), "registers": owned})

    for entry in sets:
        edges = {inverted for *_, inverted in entry["registers"]}
        if len(edges) > 1:
            raise Fault(f"registers of {entry['kind']} set {entry['name']} take both clock edges")
        entry["falling"] = edges.pop() if edges else 0
    return sets


def read_header(vcd, scope, path):
    """{(instance or '', variable): code} of the scope and the cell scopes right below it, and the tick in ns"""
    codes = {}
    tick_ns = None
    stack = []
    want = scope.split("/")
    depth = len(want)
    for line in vcd:
        if line.startswith(b"$timescale"):
            text = line
            while b"$end" not in text:
                more = vcd.readline()
                if not more:
                    break
                text += more
            scale = re.search(rb"(\d+)\s*(s|ms|us|ns|ps|fs)\b", text)
            if not scale:
                raise Fault(f"unparsed timescale in {path}")
            tick_ns = int(scale.group(1)) * NANOSECONDS[scale.group(2).decode()]
        elif line.startswith(b"$scope"):
            stack.append(line.split()[2].decode())
        elif line.startswith(b"$upscope"):
            if not stack:
                raise Fault(f"unbalanced $upscope in {path}")
            stack.pop()
        elif line.startswith(b"$var"):
            if stack[:depth] == want and len(stack) <= depth + 1:
                fields = line.split()
                if len(fields) < 6:
                    raise Fault(f"unparsed line in {path}: {line.decode(errors='replace').strip()}")
                instance = stack[depth] if len(stack) > depth else ""
                codes[(instance, fields[4].decode())] = fields[3]
        elif line.startswith(b"$enddefinitions"):
            if tick_ns is None:
                raise Fault(f"no timescale in {path}")
            return codes, tick_ns
    raise Fault(f"{path} ends in its header")


def run_end_ns(path):
    """where the run or its full-load window ends, from the bench log beside the activity"""
    log = re.sub(r"(_full_load)?\.vcd$", ".log", path)
    if log == path or not os.path.isfile(log):
        raise Fault(f"no run log {log} to tell where {path} ends")
    text = open(log).read()
    if path.endswith("_full_load.vcd"):
        start = re.search(r"^FIGURE full_load_from_ns (\d+)$", text, re.M)
        end = re.search(r"^FIGURE full_load_to_ns (\d+)$", text, re.M)
        if not start or not end:
            raise Fault(f"no full-load figures in {log}")
        return int(end.group(1)) - int(start.group(1))
    times = re.findall(r"^\s*(\d+) ns ", text, re.M)
    if not times:
        raise Fault(f"no run times in {log}")
    return int(times[-1])


def watch(watched, events, pins):
    global WATCHED, EVENTS, PINS
    WATCHED, EVENTS, PINS = watched, events, pins


def scan(text):
    """the watched changes of each time step in a stretch of whole steps, and the clock pin edges seen"""
    fault = LINE_FAULT.search(text)
    if fault:
        line = text[fault.start():text.find(b"\n", fault.start())]
        raise Fault(f"unparsed line: {line.decode(errors='replace')[:80]}")
    if not text.startswith(b"#"):
        raise Fault("no time step before the first value change")
    steps = []
    pins = collections.Counter()
    stamps = []
    for piece in text[1:].split(b"\n#"):
        newline = piece.find(b"\n")
        if newline < 0:
            stamps.append(int(piece))
            continue
        stamps.append(int(piece[:newline]))
        lines = piece[newline + 1:].split(b"\n")
        hits = WATCHED.intersection(lines)
        if not hits:
            continue
        pins.update(hits & PINS)
        hits &= EVENTS
        if not hits:
            continue

        # a signal that changes twice in one step needs the order of the file
        if len({line[1:] for line in hits}) < len(hits):
            hits = [line for line in lines if line in EVENTS]
        steps.append(hits)
    if any(later < earlier for earlier, later in zip(stamps, stamps[1:])):
        raise Fault("time goes back")
    return stamps[0], stamps[-1], steps, pins


def stretches(vcd, path):
    body = vcd.read(CHUNK).lstrip(b"\n")
    while True:
        more = vcd.read(CHUNK)
        if not more:
            break
        body += more
        cut = body.rfind(b"\n#")
        if cut > 0:
            yield body[:cut]
            body = body[cut + 1:]
    if not body.endswith(b"\n"):
        raise Fault(f"{path} ends inside a line")
    yield body


def count_edges(path, scope, sets):
    """clocked and idle edges of every set over one run"""
    end_ns = run_end_ns(path)
    with open(path, "rb") as vcd:
        codes, tick_ns = read_header(vcd, scope, path)

        # codes of the set clocks, the register outputs and the register clock pins
        missing = []

        def code(instance, variable):
            found = codes.get((instance, variable))
            if found is None:
                missing.append(f"{instance}/{variable}" if instance else variable)
            return found

        rising = collections.defaultdict(list)
        falling = collections.defaultdict(list)
        outputs = collections.defaultdict(list)
        pins = {}
        for index, entry in enumerate(sets):
            clock = code(*entry["clock"])
            (falling if entry["falling"] else rising)[clock].append(index)
            for name, clock_pin, inverted in entry["registers"]:
                outputs[code(name, "Q")].append(index)
                if entry["kind"] != "subtree":
                    pin = code(name, clock_pin) or b""
                    pins[name] = (b"0" if inverted else b"1") + pin, index
        if missing:
            raise Fault(f"{path} lacks {len(missing)} of the signals, first {missing[0]}")
        clocks = set(rising) | set(falling)
        event_lines = {bytes([value]) + item for item in clocks | set(outputs) for value in VALUES}
        pin_lines = {line for line, _ in pins.values()}

        edges = [0] * len(sets)
        idle = [0] * len(sets)
        moved = [{} for _ in sets]
        values = {}
        pin_edges = collections.Counter()

        def close(index):
            if all(values[item] == before for item, before in moved[index].items()):
                idle[index] += 1

        def edge(index):
            if edges[index]:
                close(index)
            edges[index] += 1
            moved[index] = {}

        # Changes of one time step are taken outputs first. A register output moves at least the
        # clock-to-Q delay after its own clock, so a change at the time of a set's edge belongs to the
        # interval before that edge.
        def step(hits):
            for line in hits:
                item = line[1:]
                if item in outputs:
                    value = line[:1].lower()
                    before = values.get(item)
                    if value != before:
                        values[item] = value
                        for index in outputs[item]:
                            moved[index].setdefault(item, before)
            for line in hits:
                item = line[1:]
                if item in clocks:
                    value = line[:1].lower()
                    before = values.get(item)
                    values[item] = value
                    if before == b"0" and value == b"1":
                        for index in rising.get(item, ()):
                            edge(index)
                    elif before == b"1" and value == b"0":
                        for index in falling.get(item, ()):
                            edge(index)

        # stretches of the file are scanned in parallel and their steps taken here in order
        now = -1
        with concurrent.futures.ProcessPoolExecutor(JOBS, initializer=watch,
                                                    initargs=(event_lines | pin_lines, event_lines, pin_lines)) as pool:
            pending = collections.deque()
            source = stretches(vcd, path)
            while True:
                for text in source:
                    pending.append(pool.submit(scan, text))
                    if len(pending) >= 2 * JOBS:
                        break
                if not pending:
                    break
                try:
                    first, last, found, seen = pending.popleft().result()
                except Fault as error:
                    raise Fault(f"{path}: {error}") from None
                if first < now:
                    raise Fault(f"{path}: time goes back")
                now = last
                pin_edges.update(seen)
                for hits in found:
                    step(hits)

    if now < 0 or now * tick_ns + 1 < end_ns:
        raise Fault(f"{path} ends at {max(now, 0) * tick_ns:.0f} ns, before the run's end at {end_ns} ns")
    for index in range(len(sets)):
        if edges[index]:
            close(index)

    # every register clock pin must see the edges of its set
    strays = [(name, pin_edges[line], edges[index]) for name, (line, index) in pins.items()
              if abs(pin_edges[line] - edges[index]) > 1]
    if strays:
        name, seen, expected = strays[0]
        raise Fault(f"{len(strays)} register clock pins in {path} disagree with their set's clock, "
                    f"first {name} with {seen} edges against {expected}")
    return edges, idle, now * tick_ns


def share(idle, edges):
    return f"{100.0 * idle / edges:.1f}" if edges else "-"


def summary(run, rows, top):
    ranked = sorted((row for row in rows if row["kind"] != "subtree"),
                    key=lambda row: (-row["wasted"], -row["registers"] * row["edges"], row["name"]))
    heading = f"{'rank':>4s}  {'kind':8s} {'set':46s} {'root':8s} {'registers':>9s} {'edges':>8s} {'idle':>8s} {'idle %':>6s} {'wasted':>10s}"

    def line(rank, row):
        return (f"{rank:>4s}  {row['kind']:8s} {row['name']:46s} {row['root']:8s} {row['registers']:9d} "
                f"{row['edges']:8d} {row['idle']:8d} {share(row['idle'], row['edges']):>6s} {row['wasted']:10d}")

    print(f"\n{run}: sets by wasted register clock edges (registers times idle edges), subtrees left out")
    print(heading)
    for rank, row in enumerate(ranked[:top], 1):
        print(line(str(rank), row))
    position = {id(row): str(rank) for rank, row in enumerate(ranked, 1)}
    print(f"\n{run}: regional subtrees, every register behind the regional gate and its leaf gates")
    print(heading)
    for row in rows:
        if row["kind"] == "subtree":
            print(line("-", row))
    print(f"\n{run}: registers on the ungated root clocks by unit")
    print(heading)
    for row in rows:
        if row["kind"] == "ungated":
            print(line(position[id(row)], row))


def main():
    parser = argparse.ArgumentParser(description="share of clocked edges at which no register behind a clock gate changes")
    parser.add_argument("layout", help="routed layout DEF")
    parser.add_argument("table", help="table to write, tab separated")
    parser.add_argument("runs", nargs="+", metavar="RUN=VCD", help="run name and its gate-level activity")
    parser.add_argument("--scope", default="coquina_tb/dut", help="scope of the design in the activity")
    parser.add_argument("--top", type=int, default=20, help="sets printed from the top of each ranking")
    arguments = parser.parse_args()

    try:
        runs = [item.split("=", 1) for item in arguments.runs]
        if any(len(item) != 2 for item in runs):
            raise Fault("runs are given as NAME=VCD")
        masters = layout_db.read_lef(layout_db.kit_lefs())
        layout = layout_db.Layout(arguments.layout)
        sets = register_sets(layout, masters)
        print(f"layout {arguments.layout}: {sum(entry['kind'] in ('leaf', 'regional') for entry in sets)} clock gates, "
              f"{sum(len(entry['registers']) for entry in sets if entry['kind'] != 'subtree')} registers")

        rows = []
        for run, path in runs:
            started = time.monotonic()
            edges, idle, end_ns = count_edges(path, arguments.scope, sets)
            print(f"{run} activity {path}: {end_ns:.0f} ns, {os.path.getsize(path) / 1e6:.0f} MB "
                  f"read in {time.monotonic() - started:.1f} s")
            for index, entry in enumerate(sets):
                rows.append({"run": run, "kind": entry["kind"], "name": entry["name"], "enable": entry["enable"],
                             "root": entry["root"], "registers": len(entry["registers"]), "edges": edges[index],
                             "idle": idle[index], "wasted": len(entry["registers"]) * idle[index]})
    except (Fault, layout_db.LayoutError, OSError, KeyError) as error:
        print(f"clock idle share: FAIL, {error}")
        return 1

    with open(arguments.table, "w") as table:
        table.write("run\tkind\tset\tenable\troot\tregisters\tedges\tidle_edges\tidle_share\twasted_edges\n")
        for row in rows:
            table.write(f"{row['run']}\t{row['kind']}\t{row['name']}\t{row['enable']}\t{row['root']}\t"
                        f"{row['registers']}\t{row['edges']}\t{row['idle']}\t{share(row['idle'], row['edges'])}\t"
                        f"{row['wasted']}\n")
    for run, _ in runs:
        summary(run, [row for row in rows if row["run"] == run], arguments.top)
    print(f"\ntable {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
