#!/usr/bin/env python3
# ---------------------------------------------------------------
# gds_added_shape.py  GDS copy with one rectangle added
# ---------------------------------------------------------------
import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    db = None

# Side of the added square, in micrometres
SIDE = 1.0


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS file with one square added in its top "
                                     "cell, at the centre of the top's outline.")
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("copy", help="GDS written")
    parser.add_argument("layer", help="layer/datatype of the square, such as 1/0")
    parser.add_argument("--top", default="awg", help="top cell")
    arguments = parser.parse_args()

    if db is None:
        print("gds_added_shape: the klayout module is not installed for %s" % sys.executable)
        return 1
    try:
        layer, datatype = (int(part) for part in arguments.layer.split("/"))
    except ValueError:
        print("gds_added_shape: '%s' is not layer/datatype" % arguments.layer)
        return 1
    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        print("gds_added_shape: %s holds no cell %s" % (arguments.source, arguments.top))
        return 1

    centre = top.dbbox().center()
    half = SIDE / 2.0
    square = db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
    top.shapes(layout.layer(layer, datatype)).insert(square)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.copy)), exist_ok=True)
    layout.write(arguments.copy)
    print("gds_added_shape: %s with a %.1f um square on %d/%d at (%.3f, %.3f) um"
          % (arguments.copy, SIDE, layer, datatype, centre.x, centre.y))
    return 0


if __name__ == "__main__":
    sys.exit(main())
