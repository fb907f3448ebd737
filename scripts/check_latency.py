#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_latency.py  strobe-to-DAC latency of the workload run
# ---------------------------------------------------------------
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LIMIT = 26
PERIOD_NS = 8.68

HEADER_LINE = re.compile(r"^test (\S+) seed (\d+) MODES (\d+) latency (\d+) frames (\d+)$")
FRAME_LINE = re.compile(r"^LATENCY frame=(\d+) cycles=(\d+)$")
SUMMARY_LINE = re.compile(r"^LATENCY summary frames=(\d+) min=(\d+) max=(\d+)$")

SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
         "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
         "RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The Liberty import leaves out the integrated clock gate, whose function
# is a statetable, so it is modelled here: a latch open while CLK is low.
CLOCK_GATE = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input  GATE, CLK, SCE;
    reg    enable;
    always @(CLK or GATE or SCE)
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
"""


class CheckError(Exception):
    pass


# ---------------------------------------------------------------
# Reading a run's output
# ---------------------------------------------------------------
def design_modes(source):
    """MODES as the block's top sets it by default."""
    path = os.path.join(source, "rtl", "awg.v")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    found = re.search(r"parameter\s+MODES\s*=\s*(\d+)", text)
    if not found:
        raise CheckError("no MODES default in %s" % path)
    return int(found.group(1))


def judge(lines, modes, limit=LIMIT):
    """Latencies of every frame, or CheckError with the reason."""
    latencies = []
    summary = None
    verdict = None
    header = None
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        if line.startswith("BENCH "):
            verdict = line
        if line.startswith("test "):
            header = HEADER_LINE.match(line)
            if not header:
                raise CheckError("line %d: unparsed run header: %s" % (number, line))
        if not line.startswith("LATENCY"):
            continue
        frame = FRAME_LINE.match(line)
        total = SUMMARY_LINE.match(line)
        if frame:
            if summary is not None:
                raise CheckError("line %d: a frame after the summary" % number)
            if int(frame.group(1)) != len(latencies):
                raise CheckError("line %d: frame %s out of order" % (number, frame.group(1)))
            latencies.append(int(frame.group(2)))
        elif total:
            summary = tuple(int(x) for x in total.groups())
        else:
            raise CheckError("line %d: unparsed latency line: %s" % (number, line))
    if not latencies:
        raise CheckError("no frame latency in the output")
    if summary is None:
        raise CheckError("no latency summary: the run did not reach its end")
    if summary != (len(latencies), min(latencies), max(latencies)):
        raise CheckError("summary %r disagrees with the %d frame lines" % (summary, len(latencies)))
    if verdict is None:
        raise CheckError("no BENCH verdict in the output")
    if header is None:
        raise CheckError("no run header with the vectors' MODES")
    if header.group(1) != "workload":
        raise CheckError("the output is of run %s, not of the workload" % header.group(1))
    if int(header.group(3)) != modes:
        raise CheckError("the vectors are for MODES %s, the design has %d"
                         % (header.group(3), modes))
    if min(latencies) != max(latencies):
        first = latencies.index(max(latencies)) if latencies[0] == min(latencies) \
            else latencies.index(min(latencies))
        raise CheckError("latency varies from %d to %d cycles (frame %d takes %d, frame 0 %d)"
                         % (min(latencies), max(latencies), first, latencies[first], latencies[0]))
    if latencies[0] > limit:
        raise CheckError("latency %d cycles is over the limit of %d" % (latencies[0], limit))
    # the specification fixes the latency at 13 + MODES cycles (section 3.2)
    if latencies[0] != 13 + modes:
        raise CheckError("latency %d cycles differs from the specified %d at MODES %d"
                         % (latencies[0], 13 + modes, modes))
    return latencies, verdict


# ---------------------------------------------------------------
# Building and running the workload
# ---------------------------------------------------------------
def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s (log %s)" % (command[0], timeout, log))
    return result.returncode


def cell_models(work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    liberty = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                           "sg13g2_stdcell_typ_1p20V_25C.lib")
    if not os.path.exists(liberty):
        raise CheckError("missing %s" % liberty)
    cells = os.path.join(work, "cells.v")
    script = "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, cells)
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        subprocess.run(["yosys", "-q", "-p", script], check=True, timeout=300,
                       env=environment, stdout=subprocess.DEVNULL)
    except (OSError, subprocess.SubprocessError) as error:
        raise CheckError("cell models from Liberty failed: %s" % error)
    with open(cells, "a") as handle:
        handle.write(CLOCK_GATE)
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(sram, name) for name in SRAMS]
    for path in models:
        if not os.path.exists(path):
            raise CheckError("missing %s" % path)
    return [cells] + models


def simulate(netlist, source, work, simulator, jobs, timeout):
    work = os.path.abspath(work)
    os.makedirs(work, exist_ok=True)
    try:
        with open(os.path.join(source, "design.json")) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read the design file of %s: %s" % (source, error))
    bench = design["bench"]
    if netlist:
        if not os.path.exists(netlist):
            raise CheckError("missing netlist %s" % netlist)
        sources = [os.path.abspath(netlist)]
    else:
        sources = [os.path.join(ROOT, path) for path in design["files"]]
    sources = cell_models(work) + sources
    sources += [os.path.join(ROOT, path) for path in bench["files"]]
    binary = os.path.join(work, "obj", "bench")
    build_log = os.path.join(work, "build.log")
    if os.path.exists(binary):
        os.remove(binary)
    command = shlex.split(simulator) + ["--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(jobs), "--top-module", bench["top"],
               "-Mdir", os.path.join(work, "obj"), "-o", binary,
               "-I" + os.path.join(source, "rtl")] + sources
    if run(command, build_log, timeout) != 0 or not os.path.exists(binary):
        raise CheckError("the bench does not build (log %s)" % build_log)
    run_log = os.path.join(work, "workload.log")
    run([binary, "+test=workload", "+measure_only", "+verilator+rand+reset+2",
         "+period_ns=%g" % PERIOD_NS], run_log, timeout)
    return run_log


def main():
    parser = argparse.ArgumentParser(description="Check that the strobe-to-DAC latency "
                                     "is the same in every frame and within the limit.")
    parser.add_argument("netlist", nargs="?", help="netlist to simulate instead of the RTL")
    parser.add_argument("--log", help="judge a recorded bench output, without a run")
    parser.add_argument("--must-fail", action="store_true",
                        help="with --log: pass only when the check rejects the output")
    parser.add_argument("--modes", type=int, help="MODES of the design (default: rtl/awg.v of the source)")
    parser.add_argument("--source", default=ROOT,
                        help="folder with the design file and rtl/ (default: the project)")
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--simulator", default="verilator",
                        help="command that builds the bench, with Verilator's options")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", help="build folder")
    arguments = parser.parse_args()
    if arguments.must_fail and not arguments.log:
        parser.error("--must-fail needs --log")

    # A fault in the setup means the check cannot run, which fails even
    # with --must-fail.
    try:
        source = os.path.abspath(arguments.source)
        modes = arguments.modes or design_modes(source)
        if arguments.log:
            log = arguments.log
        else:
            kind = "netlist" if arguments.netlist else "rtl"
            work = arguments.work or os.path.join(ROOT, "build", "verif", "latency", kind)
            log = simulate(arguments.netlist, source, work, arguments.simulator, arguments.jobs,
                           arguments.timeout)
        try:
            with open(log) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (log, error))
    except CheckError as error:
        print("latency check FAIL: %s" % error)
        return 1

    # Verdict
    try:
        latencies, verdict = judge(lines, modes, arguments.limit)
    except CheckError as error:
        print("latency check FAIL: %s" % error)
        if arguments.must_fail:
            print("latency check rejects %s, as it must" % log)
            return 0
        return 1
    if arguments.must_fail:
        print("latency check PASS on %s, which it must reject" % log)
        return 1
    print("latency check PASS: %d frames, %d cycles each at MODES %d (limit %d)"
          % (len(latencies), latencies[0], modes, arguments.limit))
    if verdict != "BENCH PASS":
        print("note: the run's own verdict is '%s'; its code checks are not judged here"
              % verdict)
    return 0


if __name__ == "__main__":
    sys.exit(main())
