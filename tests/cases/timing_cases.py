#!/usr/bin/env python3
import sys

# small layouts that break the clock and port-window targets, placed on the block's row grid
ROW_Y = [11340 + 3780 * row for row in range(8)]
SITE = 480


class Design:
    def __init__(self):
        self.components = []
        self.ports = []
        self.nets = {}
        self.column = 0

    def cell(self, name, master, row=0, status="PLACED", x=None, y=None):
        if x is None:
            x = 10080 + SITE * 20 * self.column
            self.column += 1
        y = ROW_Y[row % len(ROW_Y)] if y is None else y
        orient = "N" if (y - 11340) // 3780 % 2 == 0 else "FS"
        self.components.append(f"- {name} {master} + {status} ( {x} {y} ) {orient} ;")

    def port(self, name, direction):
        self.ports.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")

    def connect(self, net, *pins):
        self.nets.setdefault(net, []).extend(pins)

    def write(self, path):
        rows = "\n".join(f"ROW ROW_{row} CoreSite 10080 {y} {'N' if row % 2 == 0 else 'FS'} DO 6250 BY 1 STEP 480 0 ;"
                         for row, y in enumerate(ROW_Y))
        nets = []
        for net, pins in self.nets.items():
            text = " ".join(f"( PIN {pin[1:]} )" if pin.startswith("@") else "( {} {} )".format(*pin.rsplit("/", 1))
                            for pin in pins)
            nets.append(f"- {net} {text} + USE SIGNAL ;")
        with open(path, "w") as out:
            out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN coquina_sfmt ;\n"
                      "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 3020160 1958040 ) ;\n")
            out.write(rows + "\n")
            out.write(f"COMPONENTS {len(self.components)} ;\n" + "\n".join(self.components) + "\nEND COMPONENTS\n")
            out.write(f"PINS {len(self.ports)} ;\n" + "\n".join(self.ports) + "\nEND PINS\n")
            out.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


def roots(design):
    for port in ("clk_core", "clk_rx", "scan_clk", "scan_mode", "rst_core_n"):
        design.port(port, "INPUT")
    for name, clock in (("u_clock_ctrl.u_core_mux.u_cell", "clk_core"), ("u_clock_ctrl.u_rx_mux.u_cell", "clk_rx")):
        design.cell(name, "sg13g2_mux2_2")
        design.connect(clock, f"@{clock}", f"{name}/A0")
        design.connect("scan_clk", f"{name}/A1")
        design.connect("scan_mode", f"{name}/S")


def flop(design, name, clock, row=0):
    design.cell(name, "sg13g2_sdfrbpq_1", row)
    design.connect(clock, f"{name}/CLK")
    design.connect("rst_core_n", f"{name}/RESET_B")
    design.connect("@rst_core_n", f"{name}/D")


def delay_chain(design, start, end, prefix, stages, row):
    net = start
    for stage in range(stages):
        name = f"{prefix}_{stage}"
        design.cell(name, "sg13g2_dlygate4sd3_1", row)
        design.connect(net, f"{name}/A")
        net = end if stage == stages - 1 else f"{prefix}_net_{stage}"
        design.connect(net, f"{name}/X")


def clock_tree_bad(path):
    # a delay chain in front of one flop breaks both insertion and skew of clk_core
    design = Design()
    roots(design)
    design.connect("rst_core_n", "@rst_core_n")
    design.connect("clk_core_root", "u_clock_ctrl.u_core_mux.u_cell/X")
    design.connect("clk_rx_root", "u_clock_ctrl.u_rx_mux.u_cell/X")
    design.cell("u_clock_ctrl.u_fw_gate.u_cell", "sg13g2_slgcp_1")
    design.connect("clk_core_root", "u_clock_ctrl.u_fw_gate.u_cell/CLK")
    design.connect("rst_core_n", "u_clock_ctrl.u_fw_gate.u_cell/GATE")
    design.connect("scan_mode", "u_clock_ctrl.u_fw_gate.u_cell/SCE")
    design.connect("clk_fw", "u_clock_ctrl.u_fw_gate.u_cell/GCLK")
    for index in range(8):
        name = f"u_frame_store.u_bank_{index}.u_macro"
        design.cell(name, "RM_IHPSG13_1P_1024x64_c2_bm_bist", status="FIXED", x=510180, y=461340)
        design.connect("clk_fw", f"{name}/A_CLK")
    design.cell("u_gain_table.u_memory.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", status="FIXED", x=130500, y=1600000)
    design.connect("clk_fw", "u_gain_table.u_memory.u_macro/A_CLK")
    for index in range(4):
        flop(design, f"u_pix_map.word_{index}", "clk_fw", 1)
        flop(design, f"u_plane_out.port_{index}", "clk_core_root", 2)
        flop(design, f"u_pkt_rx.beat_{index}", "clk_rx_root", 3)
    design.port("sh_clk", "OUTPUT")
    design.connect("sh_clk", "u_plane_out.port_0/Q", "@sh_clk")
    delay_chain(design, "clk_core_root", "clk_late", "late_clock", 8, 4)
    flop(design, "u_scan_seq.row_late", "clk_late", 4)
    design.write(path)


def sh_clk_window_bad(path):
    # one port output leaves its register through a delay chain, far past the window
    design = Design()
    roots(design)
    design.connect("rst_core_n", "@rst_core_n")
    design.connect("clk_core_root", "u_clock_ctrl.u_core_mux.u_cell/X")
    outputs = ["sh_clk", "port_lat", "port_oe_n"] + [f"port_row[{bit}]" for bit in range(3)]
    outputs += [f"port_{color}[{bit}]" for color in "rgb" for bit in range(16)]
    for index, port in enumerate(outputs):
        design.port(port, "OUTPUT")
        name = f"u_plane_out.out_{index}"
        flop(design, name, "clk_core_root", 1 + index % 4)
        if port == "port_g[5]":
            design.connect(f"out_{index}_q", f"{name}/Q")
            delay_chain(design, f"out_{index}_q", port, "late_data", 6, 5)
            design.connect(port, f"@{port}")
        else:
            design.connect(port, f"{name}/Q", f"@{port}")
    design.write(path)


if __name__ == "__main__":
    clock_tree_bad(sys.argv[1])
    sh_clk_window_bad(sys.argv[2])
