#!/usr/bin/env python3
"""Bad inputs for the antenna check: two inverters' gates under large Metal2."""

import sys

import klayout.db as db

# Positions in nm inside sg13g2_inv_1: its A and Y pins on Metal1
PIN_A = (467, 1685)
PIN_Y = (970, 2000)
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def via(cell, layout, layer, x, y):
    cell.shapes(layout.layer(*layer)).insert(db.Box(x - 95, y - 95, x + 95, y + 95))


def main(stdcell_gds, out):
    library = db.Layout()
    library.read(stdcell_gds)
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("antenna_bad")
    inverter = layout.create_cell("sg13g2_inv_1")
    inverter.copy_tree(library.cell("sg13g2_inv_1"))

    def place(name, x):
        top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(x, 0)))
        return x

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layout.layer(*layer)).insert(db.Box(left, bottom, right, top_edge))

    # A gate whose net is a 20 x 20 um Metal2 plate and nothing else
    x = place("u_plate", 0)
    via(top, layout, VIA1, x + PIN_A[0], PIN_A[1])
    box(METAL2, x + 300, 1550, x + 20300, 21550)

    # A gate under a 20 x 23 um Metal2 plate that its driver joins only on
    # Metal3. The kit's deck counts the driver's diffusion as a diode for the
    # whole net, although Metal2 charges the gate before Metal3 exists.
    driver = place("u_driver", 40000)
    load = place("u_load", 60000)
    via(top, layout, VIA1, driver + PIN_Y[0], PIN_Y[1])
    box(METAL2, driver + 875, 1905, driver + 1065, 25000)
    via(top, layout, VIA2, driver + PIN_Y[0], 24750)
    via(top, layout, VIA1, load + PIN_A[0], PIN_A[1])
    box(METAL2, load + 300, 1550, load + 20300, 25000)
    via(top, layout, VIA2, load + 19000, 24750)
    box(METAL3, driver + 800, 24500, load + 19500, 25000)

    layout.write(out)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
