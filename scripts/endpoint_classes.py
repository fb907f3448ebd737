# ---------------------------------------------------------------
# endpoint_classes.py  worst timing endpoints of awg by class
# ---------------------------------------------------------------

import argparse
import os
import re
import sys

CHECKS = (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C"), ("hold", "slow_1p08V_125C"))


class ReportError(Exception):
    pass


def read_paths(path):
    if not os.path.isfile(path):
        raise ReportError("%s: no such report" % path)
    text = open(path).read()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ReportError("%s: no path" % path)
    paths = []
    for block in blocks:
        start = re.match(r"(\S+)\s+\(([^)]*)\)", block)
        end = re.search(r"Endpoint: (\S+)\s+\(([^)]*)\)", block)
        group = re.search(r"Path Group: (.+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        pin = re.search(r"\n\s+(?:\S+\s+){2}\S+\s+[\^v] (\S+) \([^)]*\)\n\s+\S+\s+data arrival time", block)
        if not (start and end and group and slack):
            raise ReportError("%s: unparsed path from %s" % (path, block.split()[0]))
        paths.append({
            "start": start.group(1),
            "start_kind": start.group(2),
            "end": end.group(1),
            "end_kind": end.group(2),
            "end_pin": pin.group(1) if pin else end.group(1),
            "group": group.group(1).strip(),
            "slack": float(slack.group(1)),
        })
    return paths


def clock_of(kind):
    found = re.search(r"clock (\S+)\s*$", kind) or re.search(r"clocked by (\S+)", kind)
    return found.group(1) if found else ""


def endpoint_class(path):
    if "recovery" in path["end_kind"] or "removal" in path["end_kind"] or path["start"].startswith("rst_"):
        return "reset"
    if "u_macro" in path["end_pin"] or "u_macro" in path["start"]:
        return "SRAM pins"
    if path["start"] == "scan_en":
        return "scan enable"
    if path["end_pin"].endswith("/SCD") or path["end_pin"].endswith("/SCE") or path["start"].startswith("scan_"):
        return "scan"
    if path["start_kind"].startswith("input port") or "output port" in path["end_kind"]:
        return "port paths"
    if clock_of(path["start_kind"]) != clock_of(path["end_kind"]):
        return "crossings"
    return "register to register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--modes", default="func,shift", help="modes of the run, with commas between them")
    arguments = parser.parse_args()

    rows = []
    try:
        for mode in arguments.modes.split(","):
            for check, corner in CHECKS:
                paths = read_paths(os.path.join(arguments.timing, mode, corner, check + ".rpt"))
                paths.sort(key=lambda path: path["slack"])
                for path in paths[:arguments.count]:
                    rows.append((mode, check, corner.split("_")[0], "%.3f" % path["slack"],
                                 endpoint_class(path), path["end_pin"]))
    except ReportError as error:
        print("endpoint classes FAIL: %s" % error)
        return 1

    header = ("Mode", "Check", "Corner", "Slack (ns)", "Class", "Endpoint")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
