#!/usr/bin/env python3
import sys

# activity for the small port-window layout of timing_cases.py, in which the standby run keeps
# every output switching as under full load
PERIOD_PS = 8333
CYCLES = 200
OUTPUTS = ["sh_clk", "port_lat", "port_oe_n"] + [f"port_row[{bit}]" for bit in range(3)]
OUTPUTS += [f"port_{color}[{bit}]" for color in "rgb" for bit in range(16)]


def write(path, toggling, period_ps=PERIOD_PS):
    names = ["clk_core", "clk_core_root"] + OUTPUTS
    codes = {name: f"n{index}" for index, name in enumerate(names)}
    with open(path, "w") as out:
        out.write("$timescale 1ps $end\n$scope module tb $end\n$scope module dut $end\n")
        for name in names:
            out.write(f"$var wire 1 {codes[name]} {name} $end\n")
        out.write("$upscope $end\n$upscope $end\n$enddefinitions $end\n")
        values = {name: 0 for name in names}
        out.write("#0\n" + "".join(f"0{codes[name]}\n" for name in names))
        for cycle in range(CYCLES):
            for half in (0, 1):
                out.write(f"#{cycle * period_ps + half * period_ps // 2}\n")
                for name in ("clk_core", "clk_core_root"):
                    values[name] = 1 - half
                    out.write(f"{values[name]}{codes[name]}\n")
                if half == 0:
                    for index, name in enumerate(OUTPUTS):
                        if name in toggling and (cycle + index) % 2 == 0:
                            values[name] ^= 1
                            out.write(f"{values[name]}{codes[name]}\n")
        out.write(f"#{CYCLES * period_ps}\n")


if __name__ == "__main__":
    period_ps = int(sys.argv[3]) if len(sys.argv) > 3 else PERIOD_PS
    write(sys.argv[1], OUTPUTS, period_ps)
    write(sys.argv[2], OUTPUTS, period_ps)
