#!/usr/bin/env python3
# ---------------------------------------------------------------
# workload_activity.py  switching activity of a netlist on the workload
# ---------------------------------------------------------------
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_latency import CheckError, cell_models  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TOP = "awg_activity"
SCOPE = TOP + "/bench/dut"

# The bench is kept as it is and instantiated under a top of its own,
# which starts the dump of the design under test.
DUMP_TOP = """
module %s;
    awg_tb bench ();
    string dump;
    initial begin
        if (!$value$plusargs("activity=%%s", dump))
            $fatal(1, "no +activity= file named");
        $dumpfile(dump);
        $dumpvars(0, bench.dut);
    end
endmodule
""" % TOP

HEADER_LINE = re.compile(r"^test (\S+) seed (\d+) MODES (\d+) latency (\d+) frames (\d+)$")
CHECKED_LINE = re.compile(r"^checked \d+ frames, .* in (\d+) cycles$")


# The build may run make of its own, which must not take the settings
# of a make that calls this script.
MAKE_SETTINGS = ("MAKE", "MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "MAKEFILES")


def run(command, log, timeout, cwd=ROOT):
    environment = {key: value for key, value in os.environ.items() if key not in MAKE_SETTINGS}
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, env=environment,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s (log %s)" % (command[0], timeout, log))
    return result.returncode


def bench_sources(design_file):
    try:
        with open(design_file) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (design_file, error))
    bench = design["bench"]
    sources = [os.path.join(ROOT, path) for path in bench["files"]]
    for path in sources:
        if not os.path.exists(path):
            raise CheckError("missing bench file %s" % path)
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    if "clk_core" not in periods:
        raise CheckError("%s gives no clk_core period" % design_file)
    return bench["top"], sources, periods["clk_core"]


def fill(template, **values):
    words = shlex.split(template)
    try:
        return [word.format(**values) for word in words]
    except (KeyError, IndexError) as error:
        raise CheckError("unknown field %s in '%s'" % (error, template))


def judge(lines):
    """Clock cycles of a passing workload run, or CheckError."""
    header = None
    verdict = None
    cycles = None
    for line in lines:
        if line.startswith("test "):
            header = HEADER_LINE.match(line.strip())
        if line.startswith("BENCH "):
            verdict = line.strip()
        found = CHECKED_LINE.match(line.strip())
        if found:
            cycles = int(found.group(1))
    if header is None:
        raise CheckError("no run header in the output")
    if header.group(1) != "workload":
        raise CheckError("the output is of run %s, not of the workload" % header.group(1))
    if verdict != "BENCH PASS":
        raise CheckError("the run ends with '%s'" % verdict)
    if cycles is None:
        raise CheckError("the run does not tell how many cycles it took")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Run the bench's workload test on a netlist "
                                     "and dump the activity of the design under test.")
    parser.add_argument("netlist")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"),
                        help="design.json that names the bench and its clocks")
    parser.add_argument("--build", required=True,
                        help="build command with {top}, {work} and {binary} fields")
    parser.add_argument("--run", required=True, help="run command with a {binary} field")
    parser.add_argument("--dump", required=True, help="activity file written")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    try:
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.exists(netlist):
            raise CheckError("missing netlist %s" % netlist)
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        dump = os.path.abspath(arguments.dump)
        os.makedirs(os.path.dirname(dump), exist_ok=True)
        if os.path.exists(dump):
            os.remove(dump)
        bench_top, bench, period = bench_sources(arguments.design)
        if bench_top != "awg_tb":
            raise CheckError("the bench's top is %s, not awg_tb" % bench_top)
        top_file = os.path.join(work, TOP + ".sv")
        with open(top_file, "w") as handle:
            handle.write(DUMP_TOP)

        # Build
        binary = os.path.join(work, "obj", "bench")
        if os.path.exists(binary):
            os.remove(binary)
        sources = cell_models(work) + [netlist] + bench + [top_file]
        command = fill(arguments.build, top=TOP, work=work, binary=binary) + sources
        started = time.time()
        build_log = os.path.join(work, "build.log")
        if run(command, build_log, arguments.timeout) != 0 or not os.path.exists(binary):
            raise CheckError("the bench does not build (log %s)" % build_log)
        built = time.time() - started

        # Workload run
        command = fill(arguments.run, binary=binary) + [
            "+test=workload", "+period_ns=%g" % period, "+activity=%s" % dump]
        started = time.time()
        run_log = os.path.join(work, "workload.log")
        status = run(command, run_log, arguments.timeout)
        ran = time.time() - started
        with open(run_log) as handle:
            lines = handle.readlines()
        if status != 0:
            raise CheckError("the run exits with %d (log %s)" % (status, run_log))
        cycles = judge(lines)
        if not os.path.exists(dump) or os.path.getsize(dump) == 0:
            raise CheckError("the run wrote no activity to %s" % dump)
    except CheckError as error:
        print("workload activity FAIL: %s" % error)
        return 1

    print("ACTIVITY file=%s scope=%s cycles=%d period_ns=%g build_s=%.0f run_s=%.0f"
          % (os.path.relpath(dump, ROOT), SCOPE, cycles, period, built, ran))
    return 0


if __name__ == "__main__":
    sys.exit(main())
