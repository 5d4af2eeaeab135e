#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter

LEFT_OUT = ("BLOCK", "CORE_SPACER")

# (class, pattern on the instance name, pattern on the master), the first match wins
CLASSES = [
    ("spare cells", r"^spare_g\d+_", r"^(?!.*_tielo$)"),
    ("spare tie cells", r"^spare_g\d+_tie_", None),
    ("tie cells", None, r"_tie(hi|lo)$"),
    ("tap cells", None, r"tap"),
    ("antenna diodes", None, r"antenna"),
    ("scan lockups", r"^scan_lockup_", None),
    ("clock tree buffers", r"^(clkbuf|clkload|cts)", r"_buf_"),
    ("clock tree inverters", r"^(clkbuf|clkload|cts)", r"_inv_"),
    ("hold cells", r"^hold\d+$", None),
    ("scan clock delay", r"^scan_clk_rx_(delay|arm)", None),
    ("port output stages", r"^port_(stage|side)_", None),
    ("input buffers", r"^input(\d+|_)", None),
    ("output buffers", r"^output\d+$", None),
    ("repair buffers", None, r"_(buf|inv|dlygate)"),
    ("other cells", None, None),
]


def stage_name(path):
    return re.sub(r"^(\d+_)+", "", os.path.splitext(os.path.basename(path))[0])


def read_list(path):
    cells = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            name, master, kind = fields
            if kind in LEFT_OUT or re.search(r"fill|decap", master):
                continue
            cells[name] = master
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def classify(name, master):
    for label, name_pattern, master_pattern in CLASSES:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if master_pattern and not re.search(master_pattern, master):
            continue
        return label


def base(master):
    return re.sub(r"_\d+$", "", master)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_classes.py FIRST.txt NEXT.txt ... (one cell list a stage, in flow order)")
    try:
        stages = [(stage_name(path), read_list(path)) for path in sys.argv[1:]]
    except (OSError, ValueError) as error:
        print(f"cell classes: cannot read the stages: {error}")
        return 1

    # each cell by the stage where it first stands, and what changed between stages
    origin = {}
    present = []
    added = []
    removed = []
    resized = []
    swapped = []
    previous = {}
    for index, (stage, cells) in enumerate(stages):
        counts = Counter()
        new = Counter()
        sizes = Counter()
        swaps = 0
        for name, master in cells.items():
            if name not in previous:
                origin[name] = ("synthesis", stage) if index == 0 else (classify(name, master), stage)
                new["hold cells" if origin[name][0] == "hold cells" else "other cells"] += 1
            elif master != previous[name]:
                before, after = base(previous[name]), base(master)
                # a flop that became its scan twin keeps its name
                if re.sub(r"_s(df)", r"_\1", after) == before and after != before:
                    swaps += 1
                else:
                    sizes["hold cells" if origin[name][0] == "hold cells" else "other cells"] += 1
            counts[origin[name]] += 1
        present.append(counts)
        added.append(new if index else Counter())
        removed.append(sum(1 for name in previous if name not in cells))
        resized.append(sizes)
        swapped.append(swaps)
        previous = cells

    names = [stage for stage, _ in stages]
    order = {label: k for k, (label, _, _) in enumerate(CLASSES)}
    order["synthesis"] = -1
    rows = {key for counts in present for key in counts}
    rows |= {(label, "") for label, _, _ in CLASSES if not any(key[0] == label for key in rows)}
    rows = sorted(rows, key=lambda key: (order[key[0]], names.index(key[1]) if key[1] else 0))

    widths = [max(7, len(name)) for name in names]
    label_width = max(len(f"{label}, {stage}") for label, stage in rows)

    def line(label, values):
        return f"{label:{label_width}s}" + "".join(f"  {value:>{width}}" for value, width in zip(values, widths))

    print("cells by class and the stage that added them (rows) at each stage (columns);")
    print("fill, decap and macros are left out")
    print(line("class, added at", names))
    for label, stage in rows:
        print(line(f"{label}, {stage or 'none'}", [counts.get((label, stage), 0) for counts in present]))
    print(line("total", [sum(counts.values()) for counts in present]))
    print(line("added since synthesis", [sum(counts.values()) - sum(present[0].values()) for counts in present]))
    print()
    print("changes against the stage before")
    print(line("stage", names))
    print(line("added hold cells", [new["hold cells"] for new in added]))
    print(line("added other cells", [new["other cells"] for new in added]))
    print(line("removed cells", removed))
    print(line("resized hold cells", [sizes["hold cells"] for sizes in resized]))
    print(line("resized other cells", [sizes["other cells"] for sizes in resized]))
    print(line("flops swapped for scan", swapped))
    return 0


if __name__ == "__main__":
    sys.exit(main())
