#!/usr/bin/env python3
# ---------------------------------------------------------------
# antenna_layout.py  small test layouts for the antenna deck
# ---------------------------------------------------------------
import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    db = None

# Kit layers, as layer and datatype
METAL1 = (8, 0)
VIA1   = (19, 0)
METAL2 = (10, 0)
VIA2   = (29, 0)
METAL3 = (30, 0)

GATE_CELL  = "sg13g2_inv_1"
DIODE_CELL = "sg13g2_antennanp"

# The inverter's input pin centre and the diode's, in cell coordinates
# (um), from the kit's cell layouts
GATE_PIN  = (0.4675, 1.685)
DIODE_PIN = (0.505, 1.685)

# Cell origins in the row (um)
GATE_X  = 0.0
DIODE_X = -3.0

# A 400 um Metal2 wire of 0.3 um holds 120 um2 over the inverter's gate
# of 0.24 um2, a ratio near 500 against the limit of 200.
WIRE_LENGTH = 400.0
WIRE_WIDTH  = 0.3
VIA_SIDE    = 0.19
PAD_SIDE    = 0.29
JUMPER      = 0.2

CASES = {
    "gate_only":    "the inverter's input on a long Metal2 wire, with no diode",
    "late_diode":   "the same wire, with a diode cell that only a Metal3 jumper joins",
    "diode_metal1": "the same wire, with a diode cell joined on Metal1",
}


def square(layout, cell, layer, centre, side):
    half = side / 2.0
    box = db.DBox(centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half)
    cell.shapes(layout.layer(*layer)).insert(box)


def bar(layout, cell, layer, start, end, width):
    half = width / 2.0
    box = db.DBox(min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                  max(start[0], end[0]) + half, max(start[1], end[1]) + half)
    cell.shapes(layout.layer(*layer)).insert(box)


def place(layout, top, name, x):
    master = layout.cell(name)
    if master is None:
        raise ValueError("the cell layouts hold no %s" % name)
    top.insert(db.DCellInstArray(master.cell_index(), db.DTrans(x, 0.0)))


def main():
    parser = argparse.ArgumentParser(description="Write a small layout of one kit inverter whose input "
                                     "carries a long Metal2 wire, with or without a diode cell.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("cells", help="the kit's standard cell GDS")
    parser.add_argument("out", help="GDS written")
    parser.add_argument("--top", default="awg", help="top cell")
    arguments = parser.parse_args()

    if db is None:
        print("antenna_layout: the klayout module is not installed for %s" % sys.executable)
        return 1
    layout = db.Layout()
    layout.read(arguments.cells)
    top = layout.create_cell(arguments.top)

    # Inverter and its input wire
    gate_pin = (GATE_X + GATE_PIN[0], GATE_PIN[1])
    wire_end = (gate_pin[0] + WIRE_LENGTH, gate_pin[1])
    try:
        place(layout, top, GATE_CELL, GATE_X)
    except ValueError as error:
        print("antenna_layout: %s" % error)
        return 1
    square(layout, top, VIA1, gate_pin, VIA_SIDE)
    bar(layout, top, METAL2, gate_pin, wire_end, WIRE_WIDTH)

    # Diode cell and its join
    diode_pin = (DIODE_X + DIODE_PIN[0], DIODE_PIN[1])
    if arguments.case != "gate_only":
        place(layout, top, DIODE_CELL, DIODE_X)
    if arguments.case == "diode_metal1":
        bar(layout, top, METAL1, diode_pin, gate_pin, JUMPER)

    # The diode's own Metal2 pad stays apart from the long wire, so the
    # diode joins the inverter's net only at Metal3.
    if arguments.case == "late_diode":
        square(layout, top, VIA1, diode_pin, VIA_SIDE)
        square(layout, top, METAL2, diode_pin, PAD_SIDE)
        square(layout, top, VIA2, diode_pin, VIA_SIDE)
        square(layout, top, VIA2, gate_pin, VIA_SIDE)
        bar(layout, top, METAL3, diode_pin, gate_pin, JUMPER)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    top.write(arguments.out)
    print("antenna_layout: %s, %s" % (arguments.out, CASES[arguments.case]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
