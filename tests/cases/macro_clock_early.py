#!/usr/bin/env python3
import re
import sys

# each 1024x64 macro clock pin moved onto the clk_core port's net, ahead of the whole tree, which
# makes the offset far larger than planned


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_clock_early.py ROUTED.def OUT.def")
    lines = open(sys.argv[1]).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))

    statements = []
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith("- "):
            statements.append([index])
        elif statements:
            statements[-1].append(index)

    macro_pin = re.compile(r"\( (u_(?:frame_store\.u_bank_\w+|plane_out\.u_buffer_\d)\.u_macro) A_CLK \)")
    sources = {}
    port_net = None
    for numbers in statements:
        statement = " ".join(lines[number] for number in numbers)
        for macro in macro_pin.findall(statement):
            sources[macro] = numbers
        if "( PIN clk_core )" in statement:
            port_net = numbers
    if len(sources) != 8 or port_net is None:
        sys.exit(f"found {len(sources)} macro clock pins and {'no' if port_net is None else 'the'} clk_core net, expected 8 and one")

    for macro, numbers in sorted(sources.items()):
        pin = f"( {macro} A_CLK )"
        for number in numbers:
            lines[number] = lines[number].replace(" " + pin, "")
        lines[port_net[0]] = lines[port_net[0]].replace(") ", f") {pin} ", 1)
        print(f"{macro} A_CLK moved to the clk_core port's net")
    open(sys.argv[2], "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
