#!/usr/bin/env python3
import os
import sys

import klayout.db as db

# data_in runs from its port to an inverter on 400 um of Metal2 alone. mid comes from a buffer that
# joins the same kind of wire only through Metal3, which the kit's deck counts as the gate's diode.
# guarded_in has a diode beside its pin, and short_in has 40 um of wire, under the limit.
gds_path, def_path = sys.argv[1:3]
top_name = "antenna_bad"

library = db.Layout()
library.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_name)
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)
metal2_label = layout.layer(10, 25)


def um(value):
    return round(value * 1000)


def place(name, master, x, y):
    cell = layout.create_cell(master)
    cell.copy_tree(library.cell(master))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(um(x), um(y))))
    return f"    - {name} {master} + PLACED ( {um(x)} {um(y)} ) N ;"


def via(layer, x, y):
    top.shapes(layer).insert(db.Box(um(x) - 95, um(y) - 95, um(x) + 95, um(y) + 95))


def wire(layer, x0, x1, y, width=0.5):
    top.shapes(layer).insert(db.Box(um(x0), um(y - width / 2), um(x1), um(y + width / 2)))


components = []

# data_in: port to inverter, Metal2 only
components.append(place("load_0", "sg13g2_inv_1", 400.0, 0.0))
via(via1, 400.467, 1.685)
wire(metal2, 0.0, 400.6, 1.685)
top.shapes(metal2_label).insert(db.Text("data_in", db.Trans(0, um(1.685))))

# guarded_in: the same, with a diode beside the pin
components.append(place("diode_0", "sg13g2_antennanp", 1.0, 20.0))
components.append(place("load_2", "sg13g2_inv_1", 400.0, 20.0))
via(via1, 1.505, 21.685)
via(via1, 400.467, 21.685)
wire(metal2, 0.0, 400.6, 21.685)
top.shapes(metal2_label).insert(db.Text("guarded_in", db.Trans(0, um(21.685))))

# short_in: a tenth of the wire
components.append(place("load_3", "sg13g2_inv_1", 40.0, 60.0))
via(via1, 40.467, 61.685)
wire(metal2, 0.0, 40.6, 61.685)
top.shapes(metal2_label).insert(db.Text("short_in", db.Trans(0, um(61.685))))

# mid: buffer joined to the long Metal2 wire by a Metal3 bridge
components.append(place("driver_0", "sg13g2_buf_1", 0.5, 40.0))
components.append(place("load_1", "sg13g2_inv_1", 400.0, 40.815))
via(via1, 1.947, 42.5)
wire(metal2, 1.747, 2.147, 42.5, 0.4)
via(via2, 1.947, 42.5)
wire(metal3, 1.747, 10.2, 42.5)
via(via2, 10.0, 42.5)
wire(metal2, 9.8, 400.6, 42.5)
via(via1, 400.467, 42.5)

layout.write(gds_path)

with open(def_path, "w") as out:
    out.write(f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {top_name} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 410000 70000 ) ;
COMPONENTS {len(components)} ;
{chr(10).join(components)}
END COMPONENTS
PINS 3 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - guarded_in + NET guarded_in + DIRECTION INPUT + USE SIGNAL ;
    - short_in + NET short_in + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - data_in ( PIN data_in ) ( load_0 A ) + USE SIGNAL ;
    - guarded_in ( PIN guarded_in ) ( diode_0 A ) ( load_2 A ) + USE SIGNAL ;
    - short_in ( PIN short_in ) ( load_3 A ) + USE SIGNAL ;
    - mid ( driver_0 X ) ( load_1 A ) + USE SIGNAL ;
END NETS
END DESIGN
""")
