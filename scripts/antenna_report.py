#!/usr/bin/env python3
# ---------------------------------------------------------------
# antenna_report.py  markers of a KLayout antenna report
# ---------------------------------------------------------------
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# Each layer with the property that the deck holds to its limit there
METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
          ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2")]
VIAS   = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
          ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]

NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
TAGGED = re.compile(r"^\[#?([^\]]+)\]\s*float:\s*(\S+)$")
POINT  = re.compile(r"\(\s*([-+\d.eE]+)\s*,\s*([-+\d.eE]+)")


class ReportError(Exception):
    pass


# ---------------------------------------------------------------
# Rule categories of the kit's deck
# ---------------------------------------------------------------
def expected_categories():
    ratio_tags = {}
    for layers, rules in ((METALS, ("Ant.b", "Ant.e")), (VIAS, ("Ant.d", "Ant.f"))):
        for layer, tag in layers:
            for rule in rules:
                ratio_tags["%s_%s" % (rule, layer)] = tag
    for rule in ("Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"):
        ratio_tags[rule] = None
    return ratio_tags


# ---------------------------------------------------------------
# Report database
# ---------------------------------------------------------------
def unquote(text):
    text = (text or "").strip()
    if len(text) >= 2 and text[0] == text[-1] == "'":
        text = text[1:-1]
    return text


def read_report(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReportError("no report at %s" % path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReportError("cannot parse %s: %s" % (path, error))
    if root.tag != "report-database":
        raise ReportError("%s is not a report database (root %s)" % (path, root.tag))

    report_top = (root.findtext("top-cell") or "").strip()
    if report_top != top:
        raise ReportError("report top cell is '%s', not %s" % (report_top, top))

    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ReportError("%s has no categories or no items section" % path)
    limits = {}
    for category in categories.findall("category"):
        name = unquote(category.findtext("name"))
        found = NUMBER.findall(category.findtext("description") or "")
        limits[name] = found[-1] if found else "?"
    return limits, items.findall("item")


def item_figures(item, ratio_tag):
    """Worst ratio and first corner of one marker, where the item gives them"""
    ratio = None
    where = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        tagged = TAGGED.match(text)
        if tagged and tagged.group(1) == ratio_tag:
            try:
                ratio = float(tagged.group(2))
            except ValueError:
                raise ReportError("unparsed ratio value: %s" % text)
        elif where is None and not text.startswith("["):
            point = POINT.search(text)
            if point:
                where = (float(point.group(1)), float(point.group(2)))
    return ratio, where


# ---------------------------------------------------------------
# Summary
# ---------------------------------------------------------------
def summarise(path, top):
    ratio_tags = expected_categories()
    limits, items = read_report(path, top)

    missing = sorted(set(ratio_tags) - set(limits))
    unknown = sorted(set(limits) - set(ratio_tags))
    if missing or unknown:
        raise ReportError("categories differ from the deck's %d: missing %s, unknown %s"
                          % (len(ratio_tags), ", ".join(missing) or "none", ", ".join(unknown) or "none"))

    markers = collections.OrderedDict()
    for item in items:
        category = unquote(item.findtext("category"))
        if category not in ratio_tags:
            raise ReportError("marker in an unknown category '%s'" % category)
        cell = (item.findtext("cell") or "").strip() or "?"
        ratio, where = item_figures(item, ratio_tags[category])
        markers.setdefault(category, []).append((ratio, where, cell))

    for category in ratio_tags:
        if category not in markers:
            continue
        found = markers[category]
        cells = sorted(set(cell for _, _, cell in found))
        line = "FAIL antenna %s: %d marker%s in %s" % (category, len(found), "" if len(found) == 1 else "s",
                                                       ", ".join(cells))
        rated = [entry for entry in found if entry[0] is not None]
        if rated:
            ratio, where, cell = max(rated, key=lambda entry: entry[0])
            line += ", worst ratio %.1f against %s" % (ratio, limits[category])
            if where:
                line += " at (%.3f, %.3f) of %s" % (where + (cell,))
        print(line)

    count = sum(len(found) for found in markers.values())
    if count:
        print("FAIL antenna: %d markers in %d of %d categories" % (count, len(markers), len(ratio_tags)))
        return 1
    print("PASS antenna: 0 markers in %d categories" % len(ratio_tags))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Summarise the markers of the IHP antenna deck's report "
                                     "database; any marker fails.")
    parser.add_argument("report", help="lyrdb written by the deck")
    parser.add_argument("--top", default="awg", help="top cell that the report must name")
    arguments = parser.parse_args()
    try:
        return summarise(arguments.report, arguments.top)
    except ReportError as error:
        print("FAIL antenna: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
