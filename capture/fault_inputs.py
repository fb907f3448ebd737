#!/usr/bin/env python3
# ---------------------------------------------------------------
# fault_inputs.py  faulted views and netlists for the capture self-tests
# ---------------------------------------------------------------
import argparse
import re
import sys


class FaultError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise FaultError("cannot read %s: %s" % (path, error))


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ---------------------------------------------------------------
# Pattern view
# ---------------------------------------------------------------
def cut_view(lines, keep):
    """The view's first `keep` patterns, with the pattern count, tester
    cycles and tester time of the shorter sequence."""
    shift = None
    out = []
    kept = 0
    for line in lines:
        fields = line.split(" ")
        if fields[0] == "shift":
            shift = int(fields[1])
        if fields[0] == "patterns":
            if int(fields[1]) < keep:
                raise FaultError("the view has %s patterns, fewer than %d" % (fields[1], keep))
            line = "patterns %d" % keep
        elif fields[0] == "pattern":
            kept = int(fields[1]) + 1
        elif fields[0] == "cycles":
            cycles = 1 + keep * (shift + 1) + shift
            out.append("cycles %d" % cycles)
            out.append("time_us %.6g" % (cycles * 0.04))
            kept = 0
            continue
        elif fields[0] == "time_us":
            continue
        if kept <= keep:
            out.append(line)
    if shift is None:
        raise FaultError("the view has no shift record")
    return out


def pattern_lines(lines, pattern):
    """Line numbers of the records of one pattern."""
    start = None
    for number, line in enumerate(lines):
        if line == "pattern %d" % pattern or line.startswith("pattern %d " % pattern):
            start = number
        elif start is not None and (line.startswith("pattern ") or line.startswith("cycles ")):
            return list(range(start, number))
    if start is None:
        raise FaultError("the view has no pattern %d" % pattern)
    raise FaultError("pattern %d is not followed by a record" % pattern)


def flip_bit(lines, pattern, record):
    """Inverts one known expected bit of the pattern: in an unload, the first
    known bit from the middle of the chain on; in the strobe, the first
    known output bit."""
    names = None
    for line in lines:
        if line.startswith("outputs "):
            names = line.split(" ")[2:]
    for number in pattern_lines(lines, pattern):
        fields = lines[number].split(" ")
        if fields[0] != record:
            continue
        bits = fields[-1]
        start = len(bits) // 2 if record == "unload" else 0
        for position in range(start, len(bits)):
            if bits[position] in "01":
                flipped = "1" if bits[position] == "0" else "0"
                fields[-1] = bits[:position] + flipped + bits[position + 1:]
                lines[number] = " ".join(fields)
                if record == "unload":
                    return "pattern %d unload chain %s cycle %d (" % (pattern, fields[1], position)
                return "pattern %d strobe %s, " % (pattern, names[position])
    raise FaultError("pattern %d has no known %s bit to flip" % (pattern, record))


def damage_strobe(lines, pattern, how):
    """Takes the strobe record of the pattern out, or its last bit off."""
    for number in pattern_lines(lines, pattern):
        if lines[number].startswith("strobe "):
            if how == "drop":
                del lines[number]
                return "pattern %d strobe taken out" % pattern
            lines[number] = lines[number][:-1]
            return "pattern %d strobe cut by one bit" % pattern
    raise FaultError("pattern %d has no strobe record" % pattern)


# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------
def invert_output(lines, port):
    """The buffer that drives an output port becomes an inverter."""
    text = "\n".join(lines)
    driver = re.compile(r"^ sg13g2_buf_\d+ (\S+) \(\.A\(([^()]+)\),\s*\.X\(%s\)\);" % re.escape(port), re.M)
    found = list(driver.finditer(text))
    if len(found) != 1:
        raise FaultError("%d output buffers drive %s" % (len(found), port))
    match = found[0]
    text = text[:match.start()] + " sg13g2_inv_1 %s (.A(%s),\n    .Y(%s));" % (
        match.group(1), match.group(2), port) + text[match.end():]
    return text.split("\n"), "%s driven inverted by %s" % (port, match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Write a faulted pattern view or netlist for a self-test.")
    parser.add_argument("kind", choices=["view", "output"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--patterns", type=int, help="view: keep the first N patterns")
    parser.add_argument("--pattern", type=int, help="view: the pattern that gets the fault")
    parser.add_argument("--fault", choices=["flip-unload", "flip-strobe", "drop-strobe", "cut-strobe"])
    parser.add_argument("--port", help="output: the port bit to invert")
    arguments = parser.parse_args()
    try:
        lines = read(arguments.source)
        if arguments.kind == "view":
            if arguments.patterns is None or arguments.pattern is None or not arguments.fault:
                parser.error("a view needs --patterns, --pattern and --fault")
            if not 0 <= arguments.pattern < arguments.patterns:
                parser.error("--pattern must be one of the patterns kept")
            lines = cut_view(lines, arguments.patterns)
            if arguments.fault.startswith("flip-"):
                where = flip_bit(lines, arguments.pattern, arguments.fault[len("flip-"):])
            else:
                where = damage_strobe(lines, arguments.pattern, arguments.fault[:-len("-strobe")])
        else:
            if not arguments.port:
                parser.error("output needs --port")
            lines, where = invert_output(lines, arguments.port)
        write(arguments.target, lines)
    except (FaultError, ValueError, IndexError) as error:
        print("fault FAIL: %s" % error)
        return 1
    print(where)
    return 0


if __name__ == "__main__":
    sys.exit(main())
