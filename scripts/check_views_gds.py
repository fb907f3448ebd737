# ---------------------------------------------------------------
# check_views_gds.py  hand-off GDS of awg read back in KLayout
# ---------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder of the hand-off views")
parser.add_argument("--map", required=True, help="the platform's layer map")
parser.add_argument("--top", default="awg")
arguments = parser.parse_args()

failed = 0


def verdict(name, ok, text):
    global failed
    if not ok:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} gds {name}: {text}")


# A count, with the first few names where there are any
def listing(items):
    if not items:
        return "0"
    shown = ", ".join(items[:5]) + (", ..." if len(items) > 5 else "")
    return f"{len(items)} ({shown})"


# ===============================================================
# Outline and pins of the abstract
# ===============================================================

# The layout tool has read the LEF already; here it gives the size and
# the pin names that the GDS must match.
lef = open(f"{arguments.views}/{arguments.top}.lef").read()
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.M)
if not size:
    sys.exit(f"check_views_gds: no SIZE in {arguments.views}/{arguments.top}.lef")
width, height = float(size.group(1)), float(size.group(2))
pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))

# GDS numbers of the chip's layer, and of every layer's pin labels
chip_layer = None
label_layers = set()
for line in open(arguments.map):
    fields = line.split()
    if len(fields) != 4 or fields[0].startswith("#"):
        continue
    name, purposes, layer, datatype = fields
    if name == "TopMetal2" and "NET" in purposes.split(","):
        chip_layer = int(layer)
    if name == "NAME":
        label_layers.add((int(layer), int(datatype)))
if chip_layer is None or not label_layers:
    sys.exit(f"check_views_gds: no TopMetal2 or pin label layers in {arguments.map}")

# ===============================================================
# Layout
# ===============================================================

layout = db.Layout()
try:
    layout.read(f"{arguments.views}/{arguments.top}.gds")
except RuntimeError as error:
    verdict("read", False, str(error).splitlines()[0])
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
verdict("top", tops == [arguments.top], f"top cells {', '.join(tops) or 'none'}")
top = layout.cell(arguments.top)
if top is None:
    sys.exit(1)

box = top.dbbox()
verdict("size", abs(box.left) < 0.005 and abs(box.bottom) < 0.005
        and abs(box.width() - width) < 0.005 and abs(box.height() - height) < 0.005,
        f"{box.left:g} {box.bottom:g} {box.width():g} x {box.height():g} um, LEF {width:g} x {height:g} um")

labels = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in label_layers:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text.string)
missing = sorted(pins - labels)
verdict("labels", not missing, f"{len(labels)} pin labels for {len(pins)} LEF pins, missing {listing(missing)}")

used = [str(layout.get_info(index)) for index in layout.layer_indexes()
        if layout.get_info(index).layer == chip_layer and not top.begin_shapes_rec(index).at_end()]
verdict("chip layer", not used, f"datatypes of TopMetal2 (GDS layer {chip_layer}) with shapes {listing(used)}")

if failed:
    sys.exit(1)
print(f"VIEWS gds: read back, {layout.cells()} cells")
