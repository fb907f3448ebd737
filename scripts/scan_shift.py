#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_shift.py  shift simulation through every awg scan chain
# ---------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_models import CheckError, cell_models, read_lines, simulate  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = os.path.join(ROOT, "tb", "awg_scan_tb.sv")
CHAINS = 8
AXI_CHAIN = 7
PATTERN_BITS = 64

REPORT_HEADER = re.compile(r"^chain\s+clock\s+flops\s+first\s+last$")
REPORT_ROW = re.compile(r"^(\d+)\s+(clk_core|clk_axi)\s+(\d+)\s+(\S+)\s+(\S+)$")
CHAIN_LINE = re.compile(r"^SCAN chain (\d+) length (\d+) first_known (-?\d+) "
                        r"checked (\d+) mismatches (\d+)$")
DONE_LINE = re.compile(r"^SCAN done cycles (\d+)$")
# Spare flops of a layout stay off the chains.
SCAN_FLOP = re.compile(r"^\s*sg13g2_sdf\w+\s+(?![\s\\]*spare_)", re.M)
PLAIN_FLOP = re.compile(r"^\s*sg13g2_df\w+\s", re.M)


# ---------------------------------------------------------------
# Chains as the flow stitched them
# ---------------------------------------------------------------
def read_report(path):
    """Chain lengths from the flow's scan report, by chain number."""
    lines = [line for line in read_lines(path) if line.strip()]
    if not lines or not REPORT_HEADER.match(lines[0]):
        raise CheckError("%s: no chain table header" % path)
    lengths = {}
    for number, line in enumerate(lines[1:], 2):
        row = REPORT_ROW.match(line)
        if not row:
            raise CheckError("%s line %d: unparsed: %s" % (path, number, line))
        chain, clock, flops = int(row.group(1)), row.group(2), int(row.group(3))
        if chain in lengths:
            raise CheckError("%s line %d: chain %d listed twice" % (path, number, chain))
        expected = "clk_axi" if chain == AXI_CHAIN else "clk_core"
        if clock != expected:
            raise CheckError("%s line %d: chain %d is on %s, not %s"
                             % (path, number, chain, clock, expected))
        if flops < 1:
            raise CheckError("%s line %d: chain %d is empty" % (path, number, chain))
        lengths[chain] = flops
    missing = sorted(set(range(CHAINS)) - set(lengths))
    extra = sorted(set(lengths) - set(range(CHAINS)))
    if missing or extra:
        raise CheckError("%s: chains missing %s, unexpected %s" % (path, missing, extra))
    return lengths


def check_netlist(path, lengths):
    """Every flop of the netlist is a scan flop, and the report holds them all."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    for port in ("scan_in", "scan_out"):
        if not re.search(r"^\s*(input|output)\s+\[7:0\]\s+%s;" % port, text, re.M):
            raise CheckError("%s: no 8-bit port %s" % (path, port))
    plain = len(PLAIN_FLOP.findall(text))
    scan = len(SCAN_FLOP.findall(text))
    if plain:
        raise CheckError("%s: %d flops without scan" % (path, plain))
    if scan != sum(lengths.values()):
        raise CheckError("%s holds %d scan flops, the chains %d"
                         % (path, scan, sum(lengths.values())))
    return scan


# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
def judge(lines, status, lengths, pattern_bits):
    """Raises CheckError unless every chain gives its pattern after exactly
    its length."""
    results = {}
    done = None
    for number, line in enumerate(lines, 1):
        if not line.startswith("SCAN"):
            continue
        chain_line = CHAIN_LINE.match(line)
        done_line = DONE_LINE.match(line)
        if chain_line:
            values = [int(value) for value in chain_line.groups()]
            if values[0] in results:
                raise CheckError("log line %d: chain %d reported twice" % (number, values[0]))
            results[values[0]] = values[1:]
        elif done_line:
            done = int(done_line.group(1))
        else:
            raise CheckError("log line %d: unparsed: %s" % (number, line))
    if done is None:
        raise CheckError("the shift did not reach its end (exit code %d)" % status)
    if status != 0:
        raise CheckError("the simulator exited with code %d" % status)
    if done != max(lengths.values()) + pattern_bits:
        raise CheckError("the bench shifted %d cycles, not %d"
                         % (done, max(lengths.values()) + pattern_bits))
    failures = []
    for chain in range(CHAINS):
        if chain not in results:
            failures.append("chain %d: no result" % chain)
            continue
        length, first_known, checked, mismatches = results[chain]
        if length != lengths[chain]:
            failures.append("chain %d: the bench used length %d, the report %d"
                            % (chain, length, lengths[chain]))
        elif first_known != length:
            failures.append("chain %d: first known scan_out bit in cycle %d, expected %d"
                            % (chain, first_known, length))
        if checked < pattern_bits:
            failures.append("chain %d: only %d bits compared" % (chain, checked))
        if mismatches:
            failures.append("chain %d: %d of %d bits differ from the pattern shifted in"
                            % (chain, mismatches, checked))
    if failures:
        raise CheckError("; ".join(failures))
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan "
                                     "chain of the stitched netlist.")
    parser.add_argument("--netlist", required=True, help="stitched netlist of awg")
    parser.add_argument("--report", required=True, help="scan chain report of the flow")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with its options and the bench's top")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--pattern", type=int, default=PATTERN_BITS,
                        help="bits shifted beyond each chain's length")
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()

    try:
        lengths = read_report(arguments.report)
        flops = check_netlist(arguments.netlist, lengths)
        work = os.path.abspath(arguments.work)

        # The cells run without delays, so a clock edge reaches a flop on a
        # deeper branch of the tree some events after its neighbour. The
        # model copy therefore gives every flop and latch output 0.1 ns, and
        # every flop samples its scan input before any output moves.
        sources = cell_models(work) + [os.path.abspath(arguments.netlist), BENCH]
        plusargs = ["+pattern=%d" % arguments.pattern]
        plusargs += ["+length%d=%d" % (chain, lengths[chain]) for chain in range(CHAINS)]
        log = os.path.join(work, "shift.log")
        status = simulate(arguments.simulator, sources, plusargs, log, arguments.timeout, work)
        judge(read_lines(log), status, lengths, arguments.pattern)
    except CheckError as error:
        print("scan shift FAIL: %s" % error)
        return 1

    for chain in range(CHAINS):
        print("scan shift chain %d: %d flops, pattern out after %d cycles"
              % (chain, lengths[chain], lengths[chain]))
    print("scan shift PASS: %d chains, %d flops, %d pattern bits each (log %s)"
          % (CHAINS, flops, arguments.pattern, log))
    return 0


if __name__ == "__main__":
    sys.exit(main())
