#!/usr/bin/env python3
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;')


def parse(text):
    """nested groups as (kind, name, attributes, children)"""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = ("library", "", {}, [])
    stack = [root]
    position = 0
    token = re.compile(r'\s*(?:(\})|(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;)', re.S)
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"unparsed Liberty near: {text[position:position + 60]!r}")
        position = match.end()
        if match.group(1):
            stack.pop()
        elif match.group(2):
            if match.group(4) == "{":
                group = (match.group(2), match.group(3).strip().strip('"'), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
        else:
            stack[-1][2][match.group(5)] = match.group(6).strip('"')
    return root


def expression(text):
    text = re.sub(r"([A-Za-z_]\w*)'", r"(~\1)", text)
    text = re.sub(r"\)'", ")_INVERT_", text)
    if "_INVERT_" in text:
        raise ValueError(f"postfix inversion of a group in {text!r}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def model(cell, delay):
    name = cell[1]
    pins = [group for group in cell[3] if group[0] == "pin"]
    inputs = [pin[1] for pin in pins if pin[2].get("direction") == "input"]
    outputs = [pin for pin in pins if pin[2].get("direction") == "output"]
    lines = [f"module {name} ({', '.join(inputs + [pin[1] for pin in outputs])});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin[1]};" for pin in outputs]
    registers = [group for group in cell[3] if group[0] in ("ff", "latch")]
    gating = cell[2].get("clock_gating_integrated_cell", "")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate style {gating}")
        lines += ["  reg enabled;",
                  f"  always @(*) if (!CLK) enabled = {'GATE | SCE' if 'SCE' in inputs else 'GATE'};",
                  "  assign GCLK = CLK & enabled;"]
    for register in registers:
        state, inverse = [word.strip() for word in register[1].split(",")]
        attributes = register[2]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clear = expression(attributes["clear"]) if "clear" in attributes else None
        preset = expression(attributes["preset"]) if "preset" in attributes else None
        # The state changes a delay after the edge, so a flop behind more clock buffers still takes
        # the old value of its neighbour in a chain, as it does in silicon.
        if register[0] == "ff":
            events = [f"posedge {attributes['clocked_on']}"]
            body = []
            if clear:
                lines.append(f"  wire clear = {clear};")
                events.append("posedge clear")
                body.append(f"if (clear) {state} <= 1'b0;")
            if preset:
                lines.append(f"  wire preset = {preset};")
                events.append("posedge preset")
                body.append(f"{'else ' if body else ''}if (preset) {state} <= 1'b1;")
            body.append(f"{'else ' if body else ''}{state} <= #{delay} {expression(attributes['next_state'])};")
            lines.append(f"  always @({' or '.join(events)}) {' '.join(body)}")
        else:
            body = []
            if clear:
                body.append(f"if ({clear}) {state} <= 1'b0;")
            body.append(f"{'else ' if body else ''}if ({expression(attributes['enable'])}) {state} <= #{delay} {expression(attributes['data_in'])};")
            lines.append(f"  always @(*) {' '.join(body)}")
    for pin in outputs:
        function = pin[2].get("function")
        if function:
            lines.append(f"  assign {pin[1]} = {expression(function)};")
        elif not gating:
            raise ValueError(f"{name}: output {pin[1]} has no function")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: cell_models.py LIBERTY Q_DELAY_NS OUT.v [CELL ...]")
    library = parse(open(sys.argv[1]).read())
    cells = [group for group in library[3][0][3] if group[0] == "cell"] if library[3] else []
    wanted = set(sys.argv[4:])
    if not cells:
        sys.exit(f"no cells in {sys.argv[1]}")
    written = []
    with open(sys.argv[3], "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for cell in cells:
            if wanted and cell[1] not in wanted:
                continue
            out.write(model(cell, sys.argv[2]) + "\n\n")
            written.append(cell[1])
    missing = wanted - set(written)
    if missing:
        sys.exit(f"no Liberty cell for {' '.join(sorted(missing))}")
    print(f"{len(written)} cell models in {sys.argv[3]}")


if __name__ == "__main__":
    main()
