#!/usr/bin/env python3
import re
import sys

# The proof reads a cycle model of the mapper. Each slot's clock gate becomes a load enable on
# clk, which is what the latch-based gate gives at every rising edge, so the solver sees a single
# clock. The registers that the induction has to constrain leave on an extra port, state.

STATE = "{word_index, pixel_packet, run, run_full, abort_last, run_bits}"

EDITS = [
    (r"^module pix_map \(", "module {name} ("),
    (r"^(  output logic +busy)\n\);", "\\1,\n  output logic [207:0]   state\n);"),
    (r"^( +)clk_gate u_gate \(\n +\.clk +\(clk\),\n +\.enable +\((.*)\),\n"
     r" +\.test_enable +\(scan_mode\),\n +\.gclk +\(slot_clk\)\n +\);",
     "\\1logic slot_load;\n\\1assign slot_load = (\\2) || scan_mode;"),
    (r"always_ff @\(posedge slot_clk or negedge rst_n\)", "always_ff @(posedge clk or negedge rst_n)"),
    (r"end else begin\n( +)slot_word <= data;", "end else if (slot_load) begin\n\\1slot_word <= data;"),
    (r"^endmodule", f"  assign state = {STATE};\n\nendmodule"),
]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: slot2_formal.py PIX_MAP.sv MODULE OUT.sv")
    text = open(sys.argv[1]).read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement.replace("{name}", sys.argv[2]), text, flags=re.M)
        if count != 1:
            sys.exit(f"slot2_formal: {count} matches for {pattern!r} in {sys.argv[1]}, expected 1")
    open(sys.argv[3], "w").write(text)


if __name__ == "__main__":
    main()
