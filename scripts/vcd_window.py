#!/usr/bin/env python3
import re
import sys

NANOSECONDS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"vcd window: FAIL, {message}")
    return 1


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: vcd_window.py RUN.vcd WINDOW.vcd FROM_NS TO_NS|end")
    source, target = sys.argv[1], sys.argv[2]
    start_ns = float(sys.argv[3])
    whole = sys.argv[4] == "end"
    end_ns = float("inf") if whole else float(sys.argv[4])
    if end_ns <= start_ns:
        return fail(f"empty window from {start_ns} to {end_ns} ns")

    with open(source, buffering=1 << 24) as vcd, open(target, "w", buffering=1 << 24) as out:
        # The bench's real-valued variables carry no design activity, and the timer's reader takes an
        # identifier that starts with '#' in a real value change for a time, so they are left out.
        header = []
        for line in vcd:
            if re.match(r"\$var\s+real(time)?\s", line):
                continue
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        header = "".join(header)
        scale = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
        if not scale:
            return fail(f"no timescale in {source}")
        tick_ns = int(scale.group(1)) * NANOSECONDS[scale.group(2)]
        start = round(start_ns / tick_ns)
        end = None if whole else round(end_ns / tick_ns)
        out.write(header)

        # values up to the window are kept and written as its first dump, at time 0
        values = {}
        inside = False
        now = 0
        for line in vcd:
            kind = line[0]
            if kind == "#":
                now = int(line[1:])
                if not inside and now >= start:
                    inside = True
                    out.write("#0\n$dumpvars\n")
                    out.writelines(values.values())
                    out.write("$end\n")
                if end is not None and now > end:
                    break
                if inside and now > start:
                    out.write(f"#{now - start}\n")
            elif kind == "$" or kind in "rR":
                continue
            elif inside:
                out.write(line)
            elif kind == "b":
                values[line.split()[1]] = line
            elif kind in "01xXzZ":
                values[line[1:].strip()] = line
        if end is None:
            end = now
        if now < end:
            return fail(f"{source} ends at {now * tick_ns:.0f} ns, before the window ends at {end_ns:.0f} ns")
        if not inside:
            return fail(f"{source} ends at {now * tick_ns:.0f} ns, before the window starts at {start_ns:.0f} ns")
        out.write(f"#{end - start}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
