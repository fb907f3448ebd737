#!/usr/bin/env python3
# ---------------------------------------------------------------
# ended_cases.py  open ENDED cases on a patched source copy
# ---------------------------------------------------------------
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import ended_mutants  # noqa: E402
import ended_vectors  # noqa: E402
from ended_vectors import odd_ceil, core_lost, axi_lost, end_edges  # noqa: E402
from kit_models import CheckError, cell_models, read_lines  # noqa: E402

PERIOD_NS = 8.68
READ_VECTORS = re.compile(r"\$readmemh\(\{\"([^\"]+)\"")

# Register word addresses (awg interface, section 3)
WORD_IRQ_STATUS = 0x0008 >> 2
WORD_IRQ_ENABLE = 0x000C >> 2
WORD_CAL_SELECT = 0x0018 >> 2

# Two starts of every run: random register and memory contents, and all ones
STARTS = [("random", ["+verilator+rand+reset+2", "+verilator+seed+11"]),
          ("ones", ["+verilator+rand+reset+1"])]

# Operands of the search: the modes that may be nonzero
SEARCH_FREE = {"tie_bit10": [0], "product6_carry3": [6]}


# ---------------------------------------------------------------
# Port monitor
# ---------------------------------------------------------------
# Inputs and the AXI slave's view of the set switch are taken at each
# rising clk_core edge, before it, and the outputs at the falling edge
# after it, so each line gives what edge k sampled and what it launched.
MONITOR = """// ---------------------------------------------------------------
// ended_monitor.sv  port trace of the open ENDED cases
// ---------------------------------------------------------------
// Written by tests/cases/ended_cases.py.
`timescale 1ns/1ps
module ended_monitor (
    input wire         clk_core,
    input wire         clk_axi,
    input int          cycle,
    input wire         rst_core_n,
    input wire         rst_axi_n,
    input wire         ts_strobe,
    input wire         irq,
    input wire [15:0]  axi_awaddr,
    input wire         axi_awvalid,
    input wire         axi_awready,
    input wire [31:0]  axi_wdata,
    input wire [3:0]   axi_wstrb,
    input wire         axi_bvalid,
    input wire [1:0]   axi_bresp,
    input wire [15:0]  axi_araddr,
    input wire         axi_arvalid,
    input wire         axi_arready,
    input wire         axi_rvalid,
    input wire [1:0]   axi_rresp,
    input wire [31:0]  axi_rdata,
    input wire         switch_request,
    input wire         switch_acknowledge,
    input wire [%(width)d:0] outputs
);

    bit          core_reset_seen;
    bit          axi_reset_seen;
    bit          strobe_seen;
    bit          write_taken;
    bit          read_taken;
    bit          request_seen;
    bit          acknowledge_seen;
    logic [15:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic [15:0] read_address;
    bit          started = 1'b0;
    longint unsigned hash = 64'hcbf29ce484222325;

    // Lines start at the first rising edge, since a random start can give
    // the clock a falling edge at time 0.
    always @(posedge clk_core) begin
        started          = 1'b1;
        core_reset_seen  = rst_core_n;
        axi_reset_seen   = rst_axi_n;
        strobe_seen      = ts_strobe;
        write_taken      = axi_awvalid & axi_awready;
        write_address    = axi_awaddr;
        write_data       = axi_wdata;
        write_strobe     = axi_wstrb;
        read_taken       = axi_arvalid & axi_arready;
        read_address     = axi_araddr;
        request_seen     = switch_request;
        acknowledge_seen = switch_acknowledge;
    end

    always @(negedge clk_core) if (started) begin
        $display("ET %%0d %%b %%b %%b %%b %%b %%h %%h %%h %%b %%h %%b %%b %%0d %%b %%0d %%h %%b %%b", cycle, clk_axi,
                 core_reset_seen, axi_reset_seen, strobe_seen, write_taken, write_address, write_data,
                 write_strobe, read_taken, read_address, irq, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp,
                 axi_rdata, request_seen, acknowledge_seen);
        for (int chunk = 0; chunk <= %(width)d; chunk += 32)
            hash = (hash ^ 64'(outputs >> chunk) & 64'hFFFF_FFFF) * 64'h0000_0100_0000_01b3;
        if (cycle %% 256 == 0)
            $display("EH %%0d %%h", cycle, hash);
    end

    final
        $display("EH end %%h", hash);

endmodule

bind awg_tb ended_monitor u_ended_monitor (
    .clk_core           (clk_core),
    .clk_axi            (clk_axi),
    .cycle              (cycle),
    .rst_core_n         (rst_core_n),
    .rst_axi_n          (rst_axi_n),
    .ts_strobe          (ts_strobe),
    .irq                (irq),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bresp          (axi_bresp),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rvalid         (axi_rvalid),
    .axi_rresp          (axi_rresp),
    .axi_rdata          (axi_rdata),
    .switch_request     (dut.cal_switch_request),
    .switch_acknowledge (dut.cal_switch_acknowledge),
    .outputs            ({%(outputs)s})
);
"""

OUTPUTS = [("evt_out_valid", 1), ("evt_out_data", 96), ("dac_valid", 1), ("dac_channel", 5), ("dac_code", 16),
           ("axi_awready", 1), ("axi_wready", 1), ("axi_bresp", 2), ("axi_bvalid", 1), ("axi_arready", 1),
           ("axi_rdata", 32), ("axi_rresp", 2), ("axi_rvalid", 1), ("irq", 1), ("scan_out", 8)]


def monitor_text():
    width = sum(bits for _, bits in OUTPUTS) - 1
    return MONITOR % {"width": width, "outputs": ", ".join(name for name, _ in OUTPUTS)}


# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))


def source_files(source):
    """RTL and bench files of a source copy, in the order of its design
    file, taken from the copy itself wherever the copy lies."""
    path = os.path.join(source, "design.json")
    try:
        design = json.loads(read(path))
    except ValueError as error:
        raise CheckError("%s: %s" % (path, error))
    rtl = [os.path.join(source, "rtl", os.path.basename(name)) for name in design.get("files", [])]
    bench = [os.path.join(source, "tb", os.path.basename(name))
             for name in design.get("bench", {}).get("files", [])]
    if not rtl or not bench:
        raise CheckError("%s lists no RTL or no bench files" % path)
    for name in rtl + bench:
        if not os.path.exists(name):
            raise CheckError("missing %s" % name)
    return rtl, bench, design["bench"]["top"]


def vector_folder(bench_files):
    prefixes = set()
    for path in bench_files:
        prefixes.update(READ_VECTORS.findall(read(path)))
    if len(prefixes) != 1:
        raise CheckError("the bench reads vectors from %d folders, not one" % len(prefixes))
    return prefixes.pop().rstrip("/")


def variant_rtl(source, rtl_files, faults, mutants, folder):
    """A copy of the RTL with the fault patches and mutants applied."""
    shutil.rmtree(folder, ignore_errors=True)
    copy = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(source, "rtl"), copy)
    for patch in faults:
        if patch in ended_mutants.FAULTS:
            try:
                ended_mutants.mutate(copy, patch)
            except ended_mutants.SearchError as error:
                raise CheckError(str(error))
            continue
        text = read(patch)
        targets = re.findall(r"^\+\+\+ b/(\S+)", text, re.M)
        if not targets:
            raise CheckError("%s names no file" % patch)
        strip = targets[0].split("/").index("rtl")
        result = subprocess.run(["patch", "-s", "-p%d" % (strip + 2), "--no-backup-if-mismatch", "-d", copy],
                                input=text, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            raise CheckError("%s does not apply: %s" % (patch, result.stdout.strip()))
    for name in mutants:
        try:
            ended_mutants.mutate(copy, name)
        except ended_mutants.SearchError as error:
            raise CheckError(str(error))
    return [os.path.join(copy, os.path.basename(path)) for path in rtl_files]


# ---------------------------------------------------------------
# Build and runs
# ---------------------------------------------------------------
def run_command(command, log, cwd, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise CheckError("%s timed out after %d s (log %s)" % (command[0], timeout, log))
    return result.returncode


def build_bench(simulator, sources, top, folder, jobs, timeout):
    binary = os.path.join(folder, "obj", "bench")
    if os.path.exists(binary):
        os.remove(binary)
    command = shlex.split(simulator) + [
        "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
        "--top-module", top, "-Mdir", os.path.join(folder, "obj"), "-o", binary] + sources
    log = os.path.join(folder, "build.log")
    if run_command(command, log, folder, timeout) != 0 or not os.path.exists(binary):
        raise CheckError("the bench does not build (log %s)" % log)
    return binary


def run_one(job):
    binary, test, seed, start, plusargs, run, vectors, data, timeout = job
    began = time.time()
    result = {"test": test, "start": start, "log": os.path.join(run, "run.log")}
    try:
        shutil.rmtree(run, ignore_errors=True)
        link = os.path.join(run, vectors)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        os.symlink(data, link)
        command = [binary, "+test=%s" % test, "+seed=%d" % seed] + plusargs + ["+period_ns=%g" % PERIOD_NS]
        result["status"] = run_command(command, result["log"], run, timeout)
        result["lines"] = read_lines(result["log"])
    except CheckError as error:
        result["error"] = str(error)
    result["seconds"] = time.time() - began
    return result


# ---------------------------------------------------------------
# Trace
# ---------------------------------------------------------------
class Trace:
    FIELDS = 19

    def __init__(self, lines):
        self.edges = []
        self.hashes = {}
        self.bench = None
        self.exact = None
        for number, line in enumerate(lines, 1):
            if line.startswith("BENCH "):
                self.bench = line.strip()
            elif line.startswith("ENDED exact"):
                self.exact = line.strip()
            elif line.startswith("EH "):
                fields = line.split()
                if len(fields) != 3:
                    raise CheckError("log line %d: unparsed: %s" % (number, line))
                self.hashes[fields[1]] = fields[2]
            elif line.startswith("ET "):
                fields = line.split()
                if len(fields) != self.FIELDS + 1:
                    raise CheckError("log line %d: unparsed: %s" % (number, line))
                self.edges.append(self.edge(fields[1:], number))
        if not self.edges:
            raise CheckError("no port trace in the log")
        for index, edge in enumerate(self.edges):
            if edge["k"] != index + 1:
                raise CheckError("trace edge %d is numbered %d" % (index + 1, edge["k"]))
            if edge["axi"] != edge["k"] % 2:
                raise CheckError("clk_axi does not rise with the odd clk_core edges at edge %d" % edge["k"])

    @staticmethod
    def edge(fields, number):
        try:
            values = [int(fields[0])] + [int(fields[i], 2) for i in (1, 2, 3, 4, 5)] + \
                [int(fields[6], 16), int(fields[7], 16), int(fields[8], 16), int(fields[9], 2),
                 int(fields[10], 16), int(fields[11], 2), int(fields[12], 2), int(fields[13]),
                 int(fields[14], 2), int(fields[15]), int(fields[16], 16), int(fields[17], 2),
                 int(fields[18], 2)]
        except ValueError:
            raise CheckError("log line %d: unknown or unparsed value in %s" % (number, " ".join(fields)))
        names = ["k", "axi", "core_n", "axi_n", "strobe", "write", "awaddr", "wdata", "wstrb", "read",
                 "araddr", "irq", "bvalid", "bresp", "rvalid", "rresp", "rdata", "request", "acknowledge"]
        return dict(zip(names, values))

    def at(self, k):
        return self.edges[k - 1]

    def last(self):
        return len(self.edges)


def reset_edges(trace):
    """F of every core reset, and (A, G) of every AXI reset."""
    core = []
    spans = []
    previous_core = 1
    first = None
    previous_axi = 1
    for edge in trace.edges:
        if edge["core_n"] == 0 and previous_core == 1:
            core.append(edge["k"])
        previous_core = edge["core_n"]
        if edge["k"] % 2:
            if edge["axi_n"] == 0 and previous_axi == 1:
                first = edge["k"]
            if edge["axi_n"] == 1 and previous_axi == 0 and first is not None:
                spans.append((first, edge["k"]))
                first = None
            previous_axi = edge["axi_n"]
    if first is not None:
        raise CheckError("the run ends in an AXI reset")
    return core, spans


def transfers(trace):
    """Writes and reads with the edge of their response: (edge, word,
    data, strobe, response) and (edge, word, data, response)."""
    writes = []
    reads = []
    pending_write = []
    pending_read = []
    for edge in trace.edges:
        k = edge["k"]
        if k % 2 == 0:
            continue
        if edge["axi_n"] == 0:
            pending_write = []
            pending_read = []
        if edge["write"]:
            pending_write.append((edge["awaddr"] >> 2, edge["wdata"], edge["wstrb"]))
        if edge["read"]:
            pending_read.append(edge["araddr"] >> 2)
        before = trace.at(k - 1) if k > 1 else None
        if edge["bvalid"] and before is not None and not before["bvalid"] and pending_write:
            word, data, strobe = pending_write.pop(0)
            writes.append((k, word, data, strobe, edge["bresp"]))
        if edge["rvalid"] and before is not None and not before["rvalid"] and pending_read:
            word = pending_read.pop(0)
            reads.append((k, word, edge["rdata"], edge["rresp"]))
    return writes, reads


# ---------------------------------------------------------------
# ENDED and irq at every clk_axi edge, by the awg interface, section 3
# ---------------------------------------------------------------
# A write takes effect at the clk_axi edge that raises axi_bvalid, and a
# read returns the registers as they stood before the edge that raises
# axi_rvalid. irq after edge k is ENDED and IRQ_ENABLE [2] after edge k - 2.
def judge_ended(trace, sidecar, core, spans, writes, reads, rule, complete, core_stages):
    failures = []
    figures = {"sets": 0, "lost_core": 0, "lost_axi": 0, "irq_edges": 0, "reads": 0}
    strobes = [edge["k"] for edge in trace.edges if edge["strobe"]]
    if len(strobes) > sidecar["strobes"] or (complete and len(strobes) != sidecar["strobes"]):
        raise CheckError("%d strobes in the trace, %d in the vectors" % (len(strobes), sidecar["strobes"]))
    if not spans:
        raise CheckError("no AXI reset in the run, so the registers' start is unknown")
    sets = {}
    outcomes = []
    for index, zones in enumerate(sidecar["model_ends"][:len(strobes)]):
        for zone, written, setting in end_edges(strobes[index], zones):
            if rule == "model":
                # The model's own order of events: no end is lost at a core
                # reset, and one in an AXI reset is kept through it.
                inside = [again for first, again in spans if first + 2 <= setting <= again + 2]
                sets[inside[0] + 4 if inside else setting] = True
                outcomes.append((index, zone, written, setting, "set"))
            elif core_lost(written, setting, core, core_stages):
                figures["lost_core"] += 1
                outcomes.append((index, zone, written, setting, "lost"))
            elif axi_lost(setting, spans):
                figures["lost_axi"] += 1
                outcomes.append((index, zone, written, setting, "lost"))
            else:
                sets[setting] = True
                outcomes.append((index, zone, written, setting, "set"))
    clears = {}
    enables = {}
    for k, word, data, strobe, response in writes:
        if response != 0 or not strobe & 1:
            continue
        if word == WORD_IRQ_STATUS:
            clears[k] = data & 7
        if word == WORD_IRQ_ENABLE:
            if data & 3:
                raise CheckError("edge %d: IRQ_ENABLE 0x%x enables EARLY or SKIP, which these cases do not model"
                                 % (k, data))
            enables[k] = data & 4

    begin = spans[0][1] + 4
    ended = {}
    enable = {}
    irq = {}
    state = 0
    enabled = 0
    for k in range(begin - 2, trace.last() + 1, 2):
        in_reset = any(first + 2 <= k <= again + 2 for first, again in spans)
        if k < begin or in_reset:
            irq[k] = 0
            state = 0
            enabled = 0
        else:
            irq[k] = ended[k - 2] & (enable[k - 2] >> 2)
            clear = clears.get(k, 0) & 4
            state = 1 if sets.get(k) else (0 if clear else state)
            if k in enables:
                enabled = enables[k]
            figures["sets"] += int(bool(sets.get(k)))
        ended[k] = state
        enable[k] = enabled
    for k in range(begin, trace.last() + 1):
        launch = k if k % 2 else k - 1
        seen = trace.at(k)["irq"]
        figures["irq_edges"] += 1
        if seen != irq[launch]:
            failures.append("edge %d: irq %d, expected %d from ENDED %d and IRQ_ENABLE [2] %d after edge %d"
                            % (k, seen, irq[launch], ended[launch - 2], enable[launch - 2] >> 2, launch - 2))
    for k, word, data, response in reads:
        if k < begin + 2 or word not in (WORD_IRQ_STATUS, WORD_IRQ_ENABLE):
            continue
        figures["reads"] += 1
        expected = ended[k - 2] if word == WORD_IRQ_STATUS else enable[k - 2] >> 2
        if (data >> 2 & 1) != expected or response != 0:
            failures.append("edge %d: %s reads 0x%x (response %d), bit 2 expected %d"
                            % (k, "IRQ_STATUS" if word == WORD_IRQ_STATUS else "IRQ_ENABLE", data, response,
                               expected))
    return failures, figures, outcomes


# ---------------------------------------------------------------
# CAL_SELECT against the switch before it
# ---------------------------------------------------------------
# A CAL_SELECT write answered OKAY is a switch that takes effect: every
# later read that shows no switch pending shows its set active, until a
# reset leaves the active set to the core. The AXI slave must also never
# see the acknowledge high with its request low at a clk_axi edge.
def judge_select(trace, core, spans, writes, reads):
    failures = []
    figures = {"window_edges": 0, "select_reads": 0}
    for edge in trace.edges:
        k = edge["k"]
        if k % 2 and edge["acknowledge"] and not edge["request"] and not in_axi_reset(k, spans):
            figures["window_edges"] += 1
            if figures["window_edges"] <= 5:
                failures.append("edge %d: the AXI slave sees the switch acknowledge with its request low" % k)
    events = [(k, "write", data, response) for k, word, data, strobe, response in writes
              if word == WORD_CAL_SELECT and strobe == 0xF]
    events += [(k, "read", data, response) for k, word, data, response in reads if word == WORD_CAL_SELECT]
    events += [(k, "reset", 0, 0) for k in core] + [(first, "reset", 0, 0) for first, _ in spans]
    expected = None
    for k, kind, data, response in sorted(events):
        if kind == "reset":
            expected = None
        elif kind == "write":
            if response == 0:
                expected = data & 7
        elif expected is not None:
            figures["select_reads"] += 1
            pending = data >> 8 & 1
            shown = (data >> 12 & 7) if pending else (data & 7)
            if shown != expected:
                failures.append("edge %d: CAL_SELECT reads 0x%x, but the last switch accepted was to set %d"
                                % (k, data, expected))
    return failures, figures


def in_axi_reset(k, spans):
    return any(first <= k <= again + 2 for first, again in spans)


# ---------------------------------------------------------------
# What each swept end reached
# ---------------------------------------------------------------
def coverage(sidecar, trace, core, spans, writes, outcomes):
    """Observed offsets of each episode against its reset or clear, and
    the figures that the vector set must reach."""
    strobes = [edge["k"] for edge in trace.edges if edge["strobe"]]
    outcome = {(index, zone): kind for index, zone, _, _, kind in outcomes}
    seen = {}
    for item in sidecar["episodes"]:
        strobe = strobes[item["strobe"]]
        zone = item["zone"]
        kind = item["kind"]
        if kind in ("core", "release", "assert", "inside", "clear"):
            written = strobe + 4 + zone
            setting = odd_ceil(written + 1)
            phase = written % 2
            result = outcome.get((item["strobe"], zone), "none")
        if kind == "core":
            first = min([f for f in core if f >= strobe], default=None)
            if first is None:
                raise CheckError("no core reset after the strobe at %d" % strobe)
            seen.setdefault("core", set()).add((zone, phase, first - written, result))
        elif kind in ("release", "assert", "inside"):
            span = min(spans, key=lambda s: abs(s[0] - strobe), default=None)
            if span is None or abs(span[0] - strobe) > 40:
                raise CheckError("no AXI reset near the strobe at %d" % strobe)
            if kind == "release":
                seen.setdefault("release", set()).add((zone, phase, setting - span[1], result))
            elif kind == "assert":
                seen.setdefault("assert", set()).add((zone, phase, setting - span[0], result))
            else:
                seen.setdefault("inside", set()).add((zone, phase, setting - span[0], result))
        elif kind == "select":
            taken = [edge["k"] for edge in trace.edges[strobe:strobe + 80]
                     if edge["k"] % 2 and edge["request"] and edge["acknowledge"]]
            second = [(k, response) for k, word, data, strobe_bits, response in writes
                      if word == WORD_CAL_SELECT and strobe < k <= strobe + 80]
            if not taken or not second:
                raise CheckError("no switch or no second CAL_SELECT write after the strobe at %d" % strobe)
            seen.setdefault("select", set()).add((second[0][0] - taken[0], second[0][1]))
        elif kind == "clear":
            second = odd_ceil(strobe + 4 + 3 + 1)
            clear = [k for k, word, data, strobe_bits, response in writes
                     if word == WORD_IRQ_STATUS and strobe - 16 <= k <= strobe + 24]
            if not clear:
                raise CheckError("no clear near the strobe at %d" % strobe)
            seen.setdefault("clear", set()).add((phase, clear[0] - setting, second - setting))
    return seen


def order_name(offset, gap):
    if offset < 0:
        return "before both"
    if offset == 0:
        return "with the first"
    if offset < gap:
        return "between"
    if offset == gap:
        return "with the second"
    return "after both"


def coverage_failures(test, seen):
    failures = []
    if test == "ended_core":
        for zone in range(4):
            for phase in (0, 1):
                reached = {offset for z, p, offset, _ in seen.get("core", ()) if z == zone and p == phase}
                missing = sorted(set(ended_vectors.CORE_OFFSETS) - reached)
                if missing:
                    failures.append("zone %d, flag on %s edge: F - E of %s not reached"
                                    % (zone, "an even" if phase == 0 else "an odd", missing))
    elif test == "ended_axi":
        for zone in (0, 3):
            for phase in (0, 1):
                reached = {offset for z, p, offset, _ in seen.get("release", ()) if z == zone and p == phase}
                missing = sorted(set(range(-4, 8, 2)) - reached)
                if missing:
                    failures.append("release, zone %d, phase %d: S - G of %s not reached" % (zone, phase, missing))
        for phase in (0, 1):
            reached = {offset for _, p, offset, _ in seen.get("assert", ()) if p == phase}
            missing = sorted(set(range(-6, 4, 2)) - reached)
            if missing:
                failures.append("assertion, phase %d: S - A of %s not reached" % (phase, missing))
            if not any(p == phase for _, p, _, _ in seen.get("inside", ())):
                failures.append("no end inside an AXI reset in phase %d" % phase)
    elif test == "ended_select":
        reached = {offset for offset, _ in seen.get("select", ())}
        missing = sorted(set(range(-8, 10, 2)) - reached)
        if missing:
            failures.append("second CAL_SELECT writes at %s edges from the acknowledge not reached" % missing)
    elif test == "ended_clears":
        for phase, gap in ((0, 4), (1, 2)):
            reached = {order_name(offset, g) for p, offset, g in seen.get("clear", ()) if p == phase}
            wanted = {"before both", "with the first", "with the second", "after both"}
            if gap == 4:
                wanted.add("between")
            missing = sorted(wanted - reached)
            if missing:
                failures.append("zone 0's flag on %s edge: clears %s not reached"
                                % ("an odd" if phase else "an even", ", ".join(missing)))
    return failures


# ---------------------------------------------------------------
# One run's verdict
# ---------------------------------------------------------------
def judge(result, sidecar, rule, core_stages):
    verdict = {"failures": [], "figures": {}, "seen": {}}
    if "error" in result:
        verdict["failures"].append(result["error"])
        return verdict
    try:
        trace = Trace(result["lines"])
        verdict["hash"] = trace.hashes.get("end")
        verdict["hashes"] = trace.hashes
        if trace.bench != "BENCH PASS":
            failure = [line for line in result["lines"] if line.startswith("BENCH FAIL")]
            verdict["failures"].append((failure or [trace.bench or "no BENCH verdict"])[0])
        elif result["status"] != 0:
            verdict["failures"].append("the simulator exited with code %d" % result["status"])
        complete = "end" in trace.hashes and trace.bench == "BENCH PASS"
        if "end" not in trace.hashes:
            verdict["failures"].append("the run did not reach its end; the trace is judged as far as it goes")
        verdict["exact"] = trace.exact
        core, spans = reset_edges(trace)
        writes, reads = transfers(trace)
        failures, figures, outcomes = judge_ended(trace, sidecar, core, spans, writes, reads, rule, complete,
                                                  core_stages)
        verdict["failures"] += failures
        verdict["figures"].update(figures)
        select_failures, select_figures = judge_select(trace, core, spans, writes, reads)
        verdict["failures"] += select_failures
        verdict["figures"].update(select_figures)
        if complete:
            verdict["seen"] = coverage(sidecar, trace, core, spans, writes, outcomes)
            verdict["failures"] += coverage_failures(result["test"], verdict["seen"])
    except CheckError as error:
        verdict["failures"].append(str(error))
    return verdict


# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
def summary(test, seen, figures):
    lines = []
    if test == "ended_core":
        for phase in (0, 1):
            row = []
            for offset in ended_vectors.CORE_OFFSETS:
                kinds = {result for _, p, o, result in seen.get("core", ()) if p == phase and o == offset}
                row.append("%+d %s" % (offset, "/".join(sorted(kinds)) or "-"))
            lines.append("  flag on an %s edge, F - E: %s" % ("even" if phase == 0 else "odd", ", ".join(row)))
    elif test == "ended_axi":
        for kind, label in (("release", "S - G"), ("assert", "S - A"), ("inside", "S - A")):
            for phase in (0, 1):
                offsets = sorted({(o, r) for _, p, o, r in seen.get(kind, ()) if p == phase})
                lines.append("  %s, flag on an %s edge, %s: %s" % (kind, "even" if phase == 0 else "odd", label,
                             ", ".join("%+d %s" % item for item in offsets)))
    elif test == "ended_clears":
        for phase in (0, 1):
            found = sorted({(offset, order_name(offset, gap)) for p, offset, gap in seen.get("clear", ())
                            if p == phase})
            lines.append("  zone 0's flag on an %s edge, W - S0: %s" % ("odd" if phase else "even",
                         ", ".join("%+d (%s)" % item for item in found)))
    elif test == "ended_select":
        for response, label in ((0, "OKAY"), (2, "SLVERR")):
            offsets = sorted(o for o, r in seen.get("select", ()) if r == response)
            lines.append("  second CAL_SELECT answered %s at %s edges from the edge that takes the acknowledge"
                         % (label, ", ".join("%+d" % o for o in offsets) or "no"))
    return lines


def first_difference(hashes, reference):
    marks = sorted((int(k) for k in hashes if k != "end"))
    for mark in marks:
        if hashes.get(str(mark)) != reference.get(str(mark)):
            return mark
    return None


def main():
    parser = argparse.ArgumentParser(description="Run the open ENDED cases of release 1.4 and the three "
                                     "survivors' cases on the bench of a patched source copy.")
    parser.add_argument("--source", required=True, help="patched source copy (design.json, rtl, tb, model)")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--simulator", required=True, help="command that builds the bench with Verilator's options")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once, and the build's threads")
    parser.add_argument("--tests", help="comma-separated subset of %s" % ",".join(ended_vectors.TESTS))
    parser.add_argument("--fault", action="append", default=[],
                        help="patch applied to a copy of the RTL, or one of %s"
                             % ", ".join(sorted(ended_mutants.FAULTS)))
    parser.add_argument("--mutant", action="append", default=[], choices=sorted(ended_mutants.MUTANTS),
                        help="survivor written into a copy of the RTL")
    parser.add_argument("--expect-equal", action="store_true",
                        help="with a fault or mutant: fail unless every output equals the unmodified RTL's")
    parser.add_argument("--judge-rule", choices=["interface", "model"], default="interface",
                        help="model judges the trace by the model's order of events at the resets, "
                             "which the RTL must fail")
    parser.add_argument("--core-stages", type=int, choices=[2, 4], default=2,
                        help="flops from rst_core_n to the core domain's reset: 2 up to release 1.8, 4 from "
                             "release 1.9, where the core domain enters reset after edge F + 3")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    began = time.time()
    try:
        if not 1 <= arguments.jobs <= 4:
            raise CheckError("--jobs must be 1 to 4")
        source = os.path.abspath(arguments.source)
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        rtl_files, bench_files, top = source_files(source)
        modes = ended_vectors.design_modes(source)
        tests = ended_vectors.TESTS
        if arguments.tests:
            tests = arguments.tests.split(",")
            unknown = sorted(set(tests) - set(ended_vectors.TESTS))
            if unknown:
                raise CheckError("no vector set %s" % ", ".join(unknown))
        modified = bool(arguments.fault or arguments.mutant)
        if arguments.expect_equal and not modified:
            raise CheckError("--expect-equal needs a fault or a mutant")
        for name in arguments.mutant:
            if not ended_mutants.applies(name, modes):
                raise CheckError("mutant %s does not exist at MODES = %d" % (name, modes))

        # Operands of the carry-save survivors, searched on this source
        answers = []
        if "ended_carry" in tests:
            for name in ended_mutants.SEARCHED:
                if not ended_mutants.applies(name, modes):
                    print("search %-16s not at MODES = %d: product 6 exists only at MODES = 7" % (name, modes))
                    continue
                free = SEARCH_FREE[name]
                found = ended_mutants.search(os.path.join(source, "rtl"), modes, name, free,
                                            os.path.join(work, "search", name))
                if found is None:
                    print("search %-16s no operands with modes %s nonzero change the code (proved)" % (name, free))
                    continue
                coefficients = [0] * modes
                values = [0] * modes
                for slot, mode in enumerate(free):
                    coefficients[mode] = found[0][slot]
                    values[mode] = found[1][slot]
                answers.append((name, coefficients, values))
                print("search %-16s K = %s, v = %s" % (name, coefficients, values))
            if not answers:
                raise CheckError("the search found no operands for any survivor")

        # The select survivor's window, proved closed on these clocks, and
        # open where clk_axi runs at the clk_core rate, so that the proof is
        # seen to fail once
        if "ended_select" in tests:
            for clocks, wanted in (("divided", True), ("equal", False)):
                proved = ended_mutants.prove_select(os.path.join(source, "rtl"), modes,
                                                    os.path.join(work, "proof", clocks), clocks)
                print("proof   select_term    %s: %s" % (
                    "clk_axi at half the clk_core rate" if clocks == "divided" else "clk_axi equal to clk_core",
                    "no clk_axi edge sees the acknowledge with the request low (proved)" if proved
                    else "counterexample found"))
                if proved != wanted:
                    raise CheckError("the select proof %s with %s clocks" % (
                        "passes" if proved else "fails", clocks))

        # Vectors
        gen, scenario_module, model = ended_vectors.load_model(source)
        data = os.path.join(work, "cases")
        sidecars = {}
        for test in tests:
            plan, model_ends = ended_vectors.build(test, gen, scenario_module, model, modes, answers,
                                                   arguments.core_stages)
            sidecars[test] = ended_vectors.write(plan, model_ends, data)
            print("vectors %-13s %4d commands %4d frame entries %6d cycles, %d episodes"
                  % (test, len(plan.sc.commands), len(plan.sc.frames), plan.sc.end_time,
                     len(sidecars[test]["episodes"])))

        # Benches: the unmodified RTL, and the modified one beside it
        vectors = vector_folder(bench_files)
        models = cell_models(os.path.join(work, "models"))
        monitor = os.path.join(work, "ended_monitor.sv")
        with open(monitor, "w") as handle:
            handle.write(monitor_text())
        variants = [("design", rtl_files)]
        if modified:
            label = "+".join([os.path.splitext(os.path.basename(p))[0] for p in arguments.fault] + arguments.mutant)
            for name in arguments.fault:
                if name in ended_mutants.FAULTS:
                    print("variant %s: %s" % (name, ended_mutants.FAULTS[name]["what"]))
            for name in arguments.mutant:
                survivor = ended_mutants.MUTANTS[name]
                print("variant %s: seed %d, %s in %s" % (name, survivor["seed"], survivor["change"],
                                                       survivor["where"]))
            faults = [p if p in ended_mutants.FAULTS else os.path.abspath(p) for p in arguments.fault]
            variants.append((label, variant_rtl(source, rtl_files, faults,
                                                arguments.mutant, os.path.join(work, "variant"))))
        binaries = {}
        for label, files in variants:
            folder = os.path.join(work, "bench_" + ("design" if label == "design" else "variant"))
            os.makedirs(folder, exist_ok=True)
            binaries[label] = build_bench(arguments.simulator, models + files + bench_files + [monitor], top,
                                          folder, arguments.jobs, arguments.timeout)
    except (CheckError, ended_vectors.VectorError, ended_mutants.SearchError) as error:
        print("ended cases FAIL: %s" % error)
        return 1

    jobs = []
    for label, _ in variants:
        for test in tests:
            for start, plusargs in STARTS:
                run = os.path.join(work, "runs", "design" if label == "design" else "variant", start, test)
                jobs.append((binaries[label], test, ended_vectors.SEEDS[test], start, plusargs, run, vectors, data,
                             arguments.timeout))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for job, result in zip(jobs, pool.map(run_one, jobs)):
            results[(job[0], result["test"], result["start"])] = result

    # Verdicts
    print("ended cases on %s at MODES = %d, core reset after edge F + %d%s"
          % (os.path.relpath(source, ROOT), modes, arguments.core_stages - 1,
             ", with %s" % variants[-1][0] if modified else ""))
    failed = 0
    verdicts = {}
    for label, _ in variants:
        for test in tests:
            for start, _ in STARTS:
                result = results[(binaries[label], test, start)]
                verdict = judge(result, sidecars[test], arguments.judge_rule, arguments.core_stages)
                verdicts[(label, test, start)] = verdict
                figures = verdict["figures"]
                words = "%d irq edges, %d sets, %d lost at a core reset, %d at an AXI reset, %d reads" % (
                    figures.get("irq_edges", 0), figures.get("sets", 0), figures.get("lost_core", 0),
                    figures.get("lost_axi", 0), figures.get("reads", 0))
                if test == "ended_select":
                    words += ", %d CAL_SELECT reads, %d window edges" % (figures.get("select_reads", 0),
                                                                         figures.get("window_edges", 0))
                exact = re.match(r"ENDED exact irq edges (\d+)", verdict.get("exact") or "")
                if exact:
                    words += ", %s exact sets in the bench" % exact.group(1)
                if label != "design":
                    reference = verdicts[("design", test, start)]
                    if verdict.get("hash") and verdict.get("hash") == reference.get("hash"):
                        words += "; outputs equal the unmodified RTL's"
                    else:
                        mark = first_difference(verdict.get("hashes", {}), reference.get("hashes", {}))
                        words += "; outputs differ from the unmodified RTL's%s" % (
                            " by edge %d" % mark if mark is not None else "")
                        if arguments.expect_equal:
                            verdict["failures"].append("outputs differ from the unmodified RTL's")
                state = "FAIL" if verdict["failures"] else "PASS"
                failed += bool(verdict["failures"])
                print("%s %-8s %-13s %-7s %5.1f s  %s" % (state, "design" if label == "design" else "variant",
                                                        test, start, result["seconds"], words))
                for failure in verdict["failures"][:8]:
                    print("     %s" % failure)
                if len(verdict["failures"]) > 8:
                    print("     and %d more" % (len(verdict["failures"]) - 8))
                if start == STARTS[0][0] and not verdict["failures"]:
                    for line in summary(test, verdict["seen"], figures):
                        print(line)
    seconds = time.time() - began
    if failed:
        print("ended cases FAIL: %d of %d runs (%.0f s)" % (failed, len(jobs), seconds))
        return 1
    print("ended cases PASS: %d runs (%.0f s)" % (len(jobs), seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
