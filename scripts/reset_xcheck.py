#!/usr/bin/env python3
# ---------------------------------------------------------------
# reset_xcheck.py  four-state reset run of awg from unknown state
# ---------------------------------------------------------------
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_models import CheckError, cell_models, read_lines, simulate  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
BENCH = os.path.join(ROOT, "tb", "awg_xcheck_tb.sv")
CYCLES = 450
START = 2
SIGNALS = ["dac_valid", "evt_out_valid", "axi_awready", "axi_wready", "axi_bvalid",
           "axi_arready", "axi_rvalid", "irq", "dac_channel", "axi_bresp", "axi_rresp"]

SIGNAL_LINE = re.compile(r"^XCHECK signal (\w+) unknown (\d+) first (-?\d+) last (-?\d+)$")
BETWEEN_LINE = re.compile(r"^XCHECK between (\d+)$")
DONE_LINE = re.compile(r"^XCHECK done cycles (\d+) start (\d+) unknown_at_zero (\d+)$")


def rtl_sources(rtl_dir, design_file):
    """The design's RTL files, taken from rtl_dir where one is given."""
    with open(design_file) as handle:
        files = json.load(handle)["files"]
    sources = []
    for path in files:
        if rtl_dir:
            path = os.path.join(rtl_dir, os.path.basename(path))
        path = os.path.abspath(os.path.join(ROOT, path))
        if not os.path.exists(path):
            raise CheckError("missing %s" % path)
        sources.append(path)
    return sources


def judge(lines, status, start=START):
    """Raises CheckError unless no control output is unknown from cycle
    start on."""
    results = {}
    between = None
    done = None
    for number, line in enumerate(lines, 1):
        if not line.startswith("XCHECK"):
            continue
        signal_line = SIGNAL_LINE.match(line)
        done_line = DONE_LINE.match(line)
        if signal_line:
            name = signal_line.group(1)
            if name in results:
                raise CheckError("log line %d: %s reported twice" % (number, name))
            results[name] = [int(value) for value in signal_line.groups()[1:]]
        elif BETWEEN_LINE.match(line):
            between = int(BETWEEN_LINE.match(line).group(1))
        elif done_line:
            done = [int(value) for value in done_line.groups()]
        else:
            raise CheckError("log line %d: unparsed: %s" % (number, line))
    if done is None:
        raise CheckError("the run did not reach its end (exit code %d)" % status)
    if status != 0:
        raise CheckError("the simulator exited with code %d" % status)
    cycles, bench_start, unknown_at_zero = done
    if (cycles, bench_start) != (CYCLES, start):
        raise CheckError("the bench ran %d cycles checked from cycle %d, not %d from %d"
                         % (cycles, bench_start, CYCLES, start))
    if unknown_at_zero == 0:
        raise CheckError("no control output was unknown in cycle 0, so the run did not "
                         "start from an unknown state")
    failures = []
    for name in SIGNALS:
        if name not in results:
            failures.append("%s: no result" % name)
            continue
        unknown, first, last = results[name]
        if unknown:
            failures.append("%s unknown in %d cycles, from cycle %d to %d"
                            % (name, unknown, first, last))
    if between is None:
        failures.append("no count of unknown values between samples")
    elif between:
        failures.append("changes between samples with an output unknown: %d" % between)
    extra = sorted(set(results) - set(SIGNALS))
    if extra:
        failures.append("unexpected signals %s" % ", ".join(extra))
    if failures:
        raise CheckError("; ".join(failures))
    return results


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of awg is "
                                     "unknown after both resets, from an unknown start.")
    parser.add_argument("--netlist", help="netlist to run instead of the RTL")
    parser.add_argument("--rtl-dir", help="folder with a copy of the RTL files")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design file whose list of RTL files is taken")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with its options and the bench's top")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--bench", default=BENCH, help="bench to run, the design's own copy")
    parser.add_argument("--start", type=int, default=START,
                        help="first checked cycle, which the bench must also give")
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()
    if arguments.netlist and arguments.rtl_dir:
        parser.error("--netlist and --rtl-dir exclude each other")

    design = arguments.netlist or "the RTL in %s" % (arguments.rtl_dir or "rtl")
    try:
        work = os.path.abspath(arguments.work)
        if arguments.netlist:
            if not os.path.exists(arguments.netlist):
                raise CheckError("missing netlist %s" % arguments.netlist)
            design_files = [os.path.abspath(arguments.netlist)]
        else:
            design_files = rtl_sources(arguments.rtl_dir, arguments.design)
        sources = cell_models(work) + design_files + [os.path.abspath(arguments.bench)]
        log = os.path.join(work, "xcheck.log")
        status = simulate(arguments.simulator, sources, [], log, arguments.timeout, work)
        results = judge(read_lines(log), status, arguments.start)
    except CheckError as error:
        print("reset xcheck FAIL on %s: %s" % (design, error))
        return 1

    settled = max(last for _, _, last in results.values()) + 1
    print("reset xcheck PASS on %s: %d control outputs known in every cycle from %d to %d "
          "(all known from cycle %d)" % (design, len(SIGNALS), arguments.start, CYCLES - 1, settled))
    return 0


if __name__ == "__main__":
    sys.exit(main())
