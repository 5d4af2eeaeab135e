#!/usr/bin/env python3
import re
import sys

# each 1024x64 macro clock pin moved onto the clock net of its first capture flop, which takes the
# planned offset away


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_clock_late.py ROUTED.def OUT.def")
    lines = open(sys.argv[1]).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))

    # statements of the NETS section, each a list of line numbers
    statements = []
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith("- "):
            statements.append([index])
        elif statements:
            statements[-1].append(index)
    text = {tuple(numbers): " ".join(lines[number] for number in numbers) for numbers in statements}

    macro_pin = re.compile(r"\( (u_(?:frame_store\.u_bank_\w+|plane_out\.u_buffer_\d)\.u_macro) A_CLK \)")
    clock_of = {}
    read_of = {}
    for numbers, statement in text.items():
        for macro in macro_pin.findall(statement):
            clock_of[macro] = numbers
        for macro in re.findall(r"\( (u_\S+\.u_macro) A_DOUT\[0\] \)", statement):
            if macro not in clock_of and "gain_table" in macro:
                continue
            flop = re.search(r"\( (\S+) D \)", statement)
            if flop:
                read_of[macro] = flop.group(1)
    if len(clock_of) != 8 or len(read_of) != 8:
        sys.exit(f"found {len(clock_of)} macro clock pins and {len(read_of)} capture flops, expected 8 each")

    for macro, flop in sorted(read_of.items()):
        target = next(numbers for numbers, statement in text.items() if f"( {flop} CLK )" in statement)
        source = clock_of[macro]
        pin = f"( {macro} A_CLK )"
        for number in source:
            lines[number] = lines[number].replace(" " + pin, "")
        lines[target[0]] = lines[target[0]].replace(") ", f") {pin} ", 1)
        print(f"{macro} A_CLK moved to the clock net of {flop}")
    open(sys.argv[2], "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
