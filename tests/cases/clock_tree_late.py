#!/usr/bin/env python3
import sys

from timing_cases import Design, flop, roots

# a small layout with even clk_core sinks and one clk_rx flop behind three slow cells, so that the
# constraints' source latencies alone bring insertion or skew between the release limits and the
# locked ones


def clock_tree_late(path):
    design = Design()
    roots(design)
    design.connect("rst_core_n", "@rst_core_n")
    design.connect("clk_core_root", "u_clock_ctrl.u_core_mux.u_cell/X")
    design.connect("clk_rx_root", "u_clock_ctrl.u_rx_mux.u_cell/X")
    for index in range(4):
        flop(design, f"u_plane_out.port_{index}", "clk_core_root", 1)
        flop(design, f"u_pkt_rx.beat_{index}", "clk_rx_root", 2)

    net = "clk_rx_root"
    for stage, master in enumerate(["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd1_1", "sg13g2_buf_1"]):
        name = f"late_clock_{stage}"
        design.cell(name, master, 3)
        design.connect(net, f"{name}/A")
        net = f"late_clock_net_{stage}"
        design.connect(net, f"{name}/X")
    flop(design, "u_pkt_rx.beat_late", net, 3)
    design.write(path)


if __name__ == "__main__":
    clock_tree_late(sys.argv[1])
