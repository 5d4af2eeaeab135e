#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

# Figures are rounded to three decimals (1 ps, 1 uW) before they are compared, the resolution at
# which the limits are set, so that a hold slack of 0.027963 ns meets a limit of 0.028 ns.
DECIMALS = 3


def pending_rows(path):
    rows = {}
    if not os.path.isfile(path):
        return rows
    for line in open(path):
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def verdict(check, faults, pending):
    rows = pending_rows(pending)
    for fault in faults:
        print(f"{check}: FAIL, {fault}")
    if faults and check in rows:
        print(f"{check}: the miss is listed in {pending}: {rows[check]}")
    if faults:
        return 1
    if check in rows:
        print(f"{check}: PASS, and its row in {pending} can go")
    else:
        print(f"{check}: PASS")
    return 0


def bounds(pairs):
    found = []
    for pair in pairs or []:
        name, _, limit = pair.partition("=")
        found.append((name, float(limit)))
    return found


def compare(name, value, low, high, unit):
    shown = round(value, DECIMALS)
    if high is not None and shown > round(high, DECIMALS):
        return f"{name} {shown:.{DECIMALS}f}{unit} over {high:g}{unit}"
    if low is not None and shown < round(low, DECIMALS):
        return f"{name} {shown:.{DECIMALS}f}{unit} under {low:g}{unit}"
    return None


# figures of the sign-off command's report
def report(args):
    faults = []
    limits = [(name, None, limit) for name, limit in bounds(args.max)]
    limits += [(name, limit, None) for name, limit in bounds(args.min)]
    if not limits:
        faults.append("no figure to judge")
    figures = None
    try:
        data = json.load(open(args.report))
        figures = data["figures"]
        if not isinstance(figures, dict):
            raise TypeError("figures is not a table")
    except FileNotFoundError:
        faults.append(f"no report {args.report}")
    except (ValueError, KeyError, TypeError) as error:
        faults.append(f"{args.report} unreadable: {error}")
    if figures is not None:
        print(f"report {args.report}, verdict {data.get('verdict', 'missing')}")
        print(f"{'figure':<18} {'measured':>10} {'limit':>12}")
        for name, low, high in limits:
            value = figures.get(name)
            limit = f"<= {high:g}" if high is not None else f">= {low:g}"
            if name not in figures:
                print(f"{name:<18} {'missing':>10} {limit:>12}")
                faults.append(f"{name} missing from the report")
            elif isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                print(f"{name:<18} {str(value):>10} {limit:>12}")
                faults.append(f"{name} is not a number ({value!r})")
            else:
                print(f"{name:<18} {value:>10.{DECIMALS}f} {limit:>12}")
                fault = compare(name, value, low, high, "")
                if fault:
                    faults.append(fault)
    return verdict(args.check, faults, args.pending)


# figures of the clock-tree script at the slow corner, one log a mode
TREE_LINE = (r"^{domain}\s+{group}\s+(\d+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+"
             r"insertion ([-0-9.]+) \(limit [0-9.]+\), skew ([-0-9.]+) \(limit [0-9.]+\)$")
SLEW_LINE = r"^clock-path slew at (\d+) pins: worst ([0-9.]+) ns at (\S+), (\d+) over ([0-9.]+) ns$"


def clock(args):
    faults = []
    rows = []
    slews = []
    for mode, path, domain, group in (("func", args.func, "clk_core", "all"), ("shift", args.shift, "scan_clk", "both")):
        if not os.path.isfile(path):
            faults.append(f"no clock-tree log {path}")
            continue
        text = open(path).read()
        layout = re.search(r"^layout (\S+)$", text, re.M)
        if not layout or os.path.realpath(layout.group(1)) != os.path.realpath(args.layout):
            faults.append(f"{path} is not of {args.layout}")
            continue
        if not os.path.isfile(args.layout) or os.path.getmtime(path) < os.path.getmtime(args.layout):
            faults.append(f"{path} is older than {args.layout}")
            continue
        if not re.search(r"^corner slow ", text, re.M) or not re.search(r"^clock tree \(slow\): (PASS|FAIL)", text, re.M):
            faults.append(f"{path} holds no complete run at the slow corner")
            continue
        tree = re.search(TREE_LINE.format(domain=domain, group=group), text, re.M)
        if not tree:
            faults.append(f"no {domain} insertion and skew in {path}")
        else:
            sinks, insertion, skew = int(tree.group(1)), float(tree.group(2)), float(tree.group(3))
            rows.append((f"{domain} insertion", mode, sinks, insertion, args.insertion))
            rows.append((f"{domain} skew", mode, sinks, skew, args.skew))
        slew = re.search(SLEW_LINE, text, re.M)
        if not slew:
            faults.append(f"no clock-path slew in {path}")
        else:
            slews.append((mode, int(slew.group(1)), float(slew.group(2)), slew.group(3), int(slew.group(4)), float(slew.group(5))))

    if rows:
        print(f"{'figure (slow corner)':<22} {'mode':<6} {'sinks':>6} {'ns':>7} {'limit':>7}")
    for name, mode, sinks, value, limit in rows:
        print(f"{name:<22} {mode:<6} {sinks:>6} {value:>7.3f} {limit:>7.3f}")
        fault = compare(name, value, None, limit, " ns")
        if fault:
            faults.append(fault)
    for mode, pins, worst, where, over, level in slews:
        print(f"slow-corner clock-path slew ({mode}, recorded only): worst {worst * 1000:.0f} ps at {where}, "
              f"{over} of {pins} pins over {level * 1000:.0f} ps")
    return verdict(args.check, faults, args.pending)


parser = argparse.ArgumentParser()
parser.add_argument("--check", required=True)
parser.add_argument("--pending", required=True)
kinds = parser.add_subparsers(dest="kind", required=True)
figures = kinds.add_parser("report")
figures.add_argument("--report", required=True)
figures.add_argument("--max", action="append", metavar="FIGURE=LIMIT")
figures.add_argument("--min", action="append", metavar="FIGURE=LIMIT")
trees = kinds.add_parser("clock")
trees.add_argument("--layout", required=True)
trees.add_argument("--func", required=True)
trees.add_argument("--shift", required=True)
trees.add_argument("--insertion", type=float, required=True)
trees.add_argument("--skew", type=float, required=True)
args = parser.parse_args()
try:
    status = report(args) if args.kind == "report" else clock(args)
except Exception as error:
    print(f"{args.check}: FAIL, {type(error).__name__}: {error}")
    status = 1
sys.exit(status)
