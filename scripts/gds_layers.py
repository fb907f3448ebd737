#!/usr/bin/env python3
# ---------------------------------------------------------------
# gds_layers.py  layers that differ between two GDS files
# ---------------------------------------------------------------
import argparse
import collections
import os
import re
import sys
import time

try:
    import klayout.db as db
except ImportError:
    db = None

# Purposes that carry names and outlines only, so they make no mask
ANNOTATION = {"text", "label", "boundary"}

# Kit layers that mark regions for the checks and make no mask
MARKERS = {"TEXT", "Recog", "DigiBnd", "SRAM", "prBoundary"}

LYP_ENTRY = re.compile(r"<name>([^<]*)</name>\s*<source>\s*(\d+)/(\d+)[^<]*</source>")
MAP_ENTRY = re.compile(r"^(\w+)\s+([\w,/]+)\s+(\d+)\s+(\d+)\s*$")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------
# Kit layer names
# ---------------------------------------------------------------
def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))


def kit_layers(lyp, layer_map):
    """Names by (layer, datatype) from the layer properties, the order in
    which they list the mask names, and the routing stack of the map."""
    names = {}
    order = []
    for name, layer, datatype in LYP_ENTRY.findall(read(lyp)):
        names.setdefault((int(layer), int(datatype)), name)
        mask = name.split(".")[0]
        if mask not in order:
            order.append(mask)
    if not names:
        raise CheckError("no layers read from %s" % lyp)
    routing = []
    for line in read(layer_map).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        found = MAP_ENTRY.match(line)
        if not found:
            raise CheckError("%s: unparsed line: %s" % (layer_map, line))
        name, kinds, layer, datatype = found.groups()
        key = (int(layer), int(datatype))
        if key not in names and name != "NAME":
            names[key] = name
        if ("NET" in kinds.split(",") or "VIA" in kinds.split(",")) and name not in routing:
            routing.append(name)
    if not routing or routing[0] not in order:
        raise CheckError("no routing stack in %s that %s names" % (layer_map, lyp))
    return names, order, routing


def layer_name(names, key):
    return names.get(key, "unnamed")


def mask_name(names, key):
    """The mask a layer belongs to, or None for an annotation purpose or
    a marker. A layer that the kit does not name counts as a mask."""
    name = names.get(key)
    if name is None:
        return "%d/%d" % key
    mask, _, purpose = name.partition(".")
    return None if purpose in ANNOTATION or mask in MARKERS else mask


# ---------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------
def load(path, top_name):
    if not os.path.isfile(path):
        raise CheckError("missing %s" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    top = layout.cell(top_name)
    if top is None:
        raise CheckError("%s holds no cell %s" % (path, top_name))
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def reachable(layout, top):
    cells = {top.name: top}
    for index in top.called_cells():
        cell = layout.cell(index)
        cells[cell.name] = cell
    return cells


def placements(layout, top):
    """How often each cell is placed in the flat top."""
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if count[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.size()
    return count


def flat_counts(layout, layers, count):
    totals = {}
    for key, index in layers.items():
        totals[key] = sum(times * layout.cell(cell).shapes(index).size() for cell, times in count.items() if times)
    return totals


def held_layers(cell, layers):
    """Layers with shapes in the cell or below it."""
    return {key for key, index in layers.items() if not cell.bbox(index).empty()}


def instance_keys(cell):
    keys = collections.Counter()
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        keys[(instance.cell.name, str(instance.cplx_trans)) + array] += 1
    return keys


def own_shapes_differ(cell_a, index_a, cell_b, index_b):
    """Whether a cell's own geometry or texts on one layer differ."""
    shapes_a = cell_a.shapes(index_a) if index_a is not None else None
    shapes_b = cell_b.shapes(index_b) if index_b is not None else None
    size_a = shapes_a.size() if shapes_a is not None else 0
    size_b = shapes_b.size() if shapes_b is not None else 0
    if size_a == 0 and size_b == 0:
        return False
    for shapes in (shapes_a, shapes_b):
        if shapes is None:
            continue
        for kind in (db.Shapes.SEdges, db.Shapes.SEdgePairs, db.Shapes.SPoints, db.Shapes.SUserObjects):
            for _ in shapes.each(kind):
                raise CheckError("cell %s holds a shape kind that is not compared" % cell_a.name)
    region_a = db.Region(shapes_a) if shapes_a is not None else db.Region()
    region_b = db.Region(shapes_b) if shapes_b is not None else db.Region()
    if not (region_a ^ region_b).is_empty():
        return True
    texts_a = sorted(str(text) for text in db.Texts(shapes_a).each()) if shapes_a is not None else []
    texts_b = sorted(str(text) for text in db.Texts(shapes_b).each()) if shapes_b is not None else []
    return texts_a != texts_b


def compare(path_a, path_b, top_name):
    """Layers that differ, with the cells that make each differ, and the
    flat shape counts of both files."""
    layout_a, top_a, layers_a = load(path_a, top_name)
    layout_b, top_b, layers_b = load(path_b, top_name)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CheckError("the database units differ: %g and %g" % (layout_a.dbu, layout_b.dbu))
    cells_a = reachable(layout_a, top_a)
    cells_b = reachable(layout_b, top_b)
    keys = sorted(set(layers_a) | set(layers_b))
    causes = collections.defaultdict(set)
    held = {}

    def subtree(side, cell):
        if (side, cell.name) not in held:
            held[(side, cell.name)] = held_layers(cell, layers_a if side == "a" else layers_b)
        return held[(side, cell.name)]

    for name in sorted(set(cells_a) & set(cells_b)):
        cell_a, cell_b = cells_a[name], cells_b[name]
        for key in keys:
            if own_shapes_differ(cell_a, layers_a.get(key), cell_b, layers_b.get(key)):
                causes[key].add("shapes of %s" % name)
        instances_a = instance_keys(cell_a)
        instances_b = instance_keys(cell_b)
        if instances_a == instances_b:
            continue
        changed = {entry[0] for entry in (instances_a - instances_b)} | \
                  {entry[0] for entry in (instances_b - instances_a)}
        for child in sorted(changed):
            touched = set()
            if child in cells_a:
                touched |= subtree("a", cells_a[child])
            if child in cells_b:
                touched |= subtree("b", cells_b[child])
            for key in touched:
                causes[key].add("instances of %s in %s" % (child, name))

    counts_a = flat_counts(layout_a, layers_a, placements(layout_a, top_a))
    counts_b = flat_counts(layout_b, layers_b, placements(layout_b, top_b))
    return keys, causes, counts_a, counts_b, cells_a


# ---------------------------------------------------------------
# Base layers
# ---------------------------------------------------------------
def derived_base(names, order, routing, path, top_name):
    """Every mask name that the layer properties list ahead of the first
    routing layer of the map, and every other layer that the cells below
    the top hold outside the routing stack."""
    base = order[:order.index(routing[0])]
    layout, top, layers = load(path, top_name)
    for name, cell in sorted(reachable(layout, top).items()):
        if name == top_name:
            continue
        for key in held_layers(cell, layers):
            mask = names.get(key, "%d/%d" % key).split(".")[0]
            if mask not in routing and mask not in base:
                base.append(mask)
    return base


def main():
    parser = argparse.ArgumentParser(description="List the layers of two GDS files that differ, "
                                     "comparing cell by cell from the top.")
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the later release")
    parser.add_argument("--top", default="awg", help="top cell")
    parser.add_argument("--base", help="comma-separated mask names that must not differ")
    parser.add_argument("--allow", help="comma-separated mask names that alone may differ")
    parser.add_argument("--causes", action="store_true", help="name the cells that make each layer differ")
    parser.add_argument("--derive-base", action="store_true",
                        help="print the base mask names derived from the kit and the earlier GDS, and stop")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech",
                                                      "klayout", "tech", "sg13g2.lyp"),
                        help="kit layer properties")
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2",
                                                      "sg13g2.map"),
                        help="kit layer map")
    arguments = parser.parse_args()

    began = time.time()
    try:
        if db is None:
            raise CheckError("the klayout module is not installed for %s" % sys.executable)
        names, order, routing = kit_layers(arguments.lyp, arguments.map)
        if arguments.derive_base:
            print(",".join(derived_base(names, order, routing, arguments.before, arguments.top)))
            return 0
        base = []
        if arguments.base:
            base = [name for name in arguments.base.split(",") if name]
            unknown = [name for name in base if name not in order and not re.match(r"^\d+/\d+$", name)]
            if unknown:
                raise CheckError("not layer names of the kit: %s" % ", ".join(unknown))
        allowed = None
        if arguments.allow:
            allowed = [name for name in arguments.allow.split(",") if name]
            unknown = [name for name in allowed if name not in order]
            if unknown:
                raise CheckError("not layer names of the kit: %s" % ", ".join(unknown))
        keys, causes, counts_a, counts_b, _ = compare(arguments.before, arguments.after, arguments.top)
    except CheckError as error:
        print("gds layers FAIL: %s" % error)
        return 1

    print("%-8s %-22s %10s %10s  %s" % ("layer", "name", "before", "after", "result"))
    masks = []
    for key in keys:
        differs = key in causes
        print("%-8s %-22s %10d %10d  %s" % ("%d/%d" % key, layer_name(names, key), counts_a.get(key, 0),
                                             counts_b.get(key, 0), "differs" if differs else "same"))
        if differs and arguments.causes:
            shown = sorted(causes[key])
            print("         %s%s" % ("; ".join(shown[:3]), " and %d more" % (len(shown) - 3) if len(shown) > 3
                                    else ""))
        if differs:
            mask = mask_name(names, key)
            if mask is not None and mask not in masks:
                masks.append(mask)
    print("MASKS CHANGED: %d (%s)" % (len(masks), ", ".join(masks)))

    failed = []
    for name in base:
        for key in keys:
            if key in causes and (names.get(key, "").split(".")[0] == name or "%d/%d" % key == name):
                failed.append(name)
                break
    for name in failed:
        print("FAIL base layer changed: %s" % name)
    if allowed is not None:
        for mask in masks:
            if mask not in allowed and mask not in failed:
                failed.append(mask)
                print("FAIL mask changed outside the allowed list: %s" % mask)
    print("gds layers %s: %d of %d layers differ, %d base names checked (%.0f s)"
          % ("FAIL" if failed else "PASS", len(causes), len(keys), len(base), time.time() - began))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
