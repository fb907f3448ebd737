#!/usr/bin/env python3
# ---------------------------------------------------------------
# release_compare.py  release 1.4 against release 1.3, each edge
# ---------------------------------------------------------------
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_models import CheckError, cell_models, read_lines, simulate  # noqa: E402

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PREFIX = "release13_"
TOP = "awg"

# Word addresses (byte offset bits [15:2]) of the two registers whose bit 2
# is new in release 1.4 (awg interface, section 3)
IRQ_WORDS = {"IRQ_STATUS": 0x0008 >> 2, "IRQ_ENABLE": 0x000C >> 2}

# Mismatch lines printed by each run; the count covers them all
REPORTED = 20

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
STRING = re.compile(r"\"(?:\\.|[^\"\\])*\"")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", re.M)
READ_VECTORS = re.compile(r"\$readmemh\(\{\"([^\"]+)\"")
RELEASE_LINE = re.compile(r"^RELEASE (PASS|FAIL|MISMATCH|UNKNOWN) (.*)$")
MISMATCH_FIELDS = re.compile(r"^test=(\S+) time=(\S+) edge=(core|axi) signal=(\w+) dut=(\S+) ref=(\S+)$")
UNKNOWN_FIELDS = re.compile(r"^signal=(\w+) edges=(\d+)$")
PASS_FIELDS = re.compile(r"^test=(\S+) core_edges=(\d+) axi_edges=(\d+) outputs=(\d+) irq_differ=(\d+) "
                         r"rdata2_differ=(\d+) rdata2_held=(\d+) register_reads=(\d+) unknown=(\d+)$")
FAIL_FIELDS = re.compile(r"^test=(\S+) (.+)$")
FIGURES = ["core_edges", "axi_edges", "outputs", "irq_differ", "rdata2_differ", "rdata2_held", "register_reads",
           "unknown"]


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))


def code(text):
    return COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


# ---------------------------------------------------------------
# Sources
# ---------------------------------------------------------------
def load_design(source):
    path = os.path.join(source, "design.json")
    try:
        design = json.loads(read(path))
    except ValueError as error:
        raise CheckError("%s: %s" % (path, error))
    files = [os.path.join(ROOT, name) for name in design.get("files", [])]
    if not files:
        raise CheckError("%s lists no RTL files" % path)
    for name in files:
        if not os.path.exists(name):
            raise CheckError("missing %s" % name)
    return design, files


def top_text(files, label):
    """Comment-free text of the top module."""
    found = []
    for path in files:
        text = code(read(path))
        if TOP in MODULE.findall(text):
            found.append(text)
    if len(found) != 1:
        raise CheckError("%d definitions of %s in the %s files" % (len(found), TOP, label))
    return found[0]


def top_ports(text, label):
    end = text.find(");")
    if end < 0:
        raise CheckError("no end of the port list of %s in the %s files" % (TOP, label))
    header = text[:end]
    found = [(direction, width or "", name) for direction, width, name in PORT.findall(header)]
    declared = len(re.findall(r"\b(?:input|output|inout)\b", header))
    if not found or len(found) != declared:
        raise CheckError("%d of the %d port declarations of %s read in the %s files"
                         % (len(found), declared, TOP, label))
    return found


def renamed_copy(files, folder):
    """The reference files copied into folder with a prefix on every
    module that they define."""
    texts = {path: read(path) for path in files}
    names = set()
    for text in texts.values():
        names.update(MODULE.findall(code(text)))
    if TOP not in names:
        raise CheckError("no module %s in the reference files" % TOP)
    word = re.compile(r"(//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\")|\b(%s)\b"
                      % "|".join(sorted(names, key=len, reverse=True)), re.S)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = []
    for path, text in texts.items():
        copy = os.path.join(folder, os.path.basename(path))
        if os.path.exists(copy):
            raise CheckError("two reference files are named %s" % os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(word.sub(lambda match: match.group(1) or PREFIX + match.group(2), text))
        copies.append(copy)
    for copy in copies:
        text = STRING.sub('""', code(read(copy)))
        left = sorted(name for name in names if re.search(r"\b%s\b" % name, text))
        if left:
            raise CheckError("module names left unrenamed in %s: %s" % (copy, ", ".join(left)))
    return copies


def apply_faults(design_files, patches, folder):
    """A copy of the release 1.4 RTL folder with the fault patches applied."""
    source_rtl = os.path.dirname(design_files[0])
    if any(os.path.dirname(path) != source_rtl for path in design_files):
        raise CheckError("the RTL files are not in one folder, so a fault cannot be applied")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source_rtl, os.path.join(folder, "rtl"))
    for patch in patches:
        if not os.path.exists(patch):
            raise CheckError("missing %s" % patch)
        with open(patch) as handle:
            result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", folder],
                                    stdin=handle, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            raise CheckError("%s does not apply: %s" % (patch, result.stdout.strip()))
    return [os.path.join(folder, "rtl", os.path.basename(path)) for path in design_files]


# ---------------------------------------------------------------
# Compare module
# ---------------------------------------------------------------
def compare_text(port_list):
    inputs = [(width, name) for direction, width, name in port_list if direction == "input"]
    outputs = [(width, name) for direction, width, name in port_list if direction == "output"]
    checked = [(width, name) for width, name in outputs if name != "irq"]
    for name in ["irq", "axi_rdata", "axi_rvalid", "axi_rready", "axi_arvalid", "axi_arready", "axi_araddr"]:
        if name not in [port_name for _, _, port_name in port_list]:
            raise CheckError("%s has no port %s" % (TOP, name))
    width_column = max(len(width) for _, width, _ in port_list) + 1
    name_column = max(len(name) for _, _, name in port_list) + 1

    lines = ["// ---------------------------------------------------------------",
             "// awg_release_compare.sv  release 1.3 bound beside release 1.4",
             "// ---------------------------------------------------------------",
             "// Written by scripts/release_compare.py.",
             "`timescale 1ns/1ps",
             "module awg_release_compare #(",
             "    parameter MODES = 7",
             ") (",
             "    input wire %s core_reset_n," % "".ljust(width_column),
             "    input wire %s axi_reset_n," % "".ljust(width_column)]
    for width, name in inputs + outputs:
        lines.append("    input wire %s %s," % (width.ljust(width_column), name))
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]

    lines += ["    localparam logic [13:0] WORD_IRQ_STATUS = 14'h%04x;" % IRQ_WORDS["IRQ_STATUS"],
              "    localparam logic [13:0] WORD_IRQ_ENABLE = 14'h%04x;" % IRQ_WORDS["IRQ_ENABLE"],
              "    localparam int          REPORTED        = %d;" % REPORTED,
              ""]

    lines.append("    // Release 1.3 on the same inputs")
    for width, name in outputs:
        lines.append("    wire %s base_%s;" % (width.ljust(width_column), name))
    lines += ["", "    %s%s #(" % (PREFIX, TOP), "        .MODES (MODES)", "    ) u_release13 ("]
    for width, name in inputs:
        lines.append("        .%s (%s)," % (name.ljust(name_column), name))
    for width, name in outputs:
        lines.append("        .%s (base_%s)," % (name.ljust(name_column), name))
    lines[-1] = lines[-1].rstrip(",")
    lines += ["    );", ""]

    lines += ["    string       test_name;",
              "    bit          core_seen;",
              "    bit          axi_seen;",
              "    bit          armed;",
              "    bit          overflow;",
              "    longint      core_edges;",
              "    longint      axi_edges;",
              "    longint      irq_differ;",
              "    longint      rdata2_differ;",
              "    longint      rdata2_held;",
              "    bit          register_data;",
              "    longint      register_reads;",
              "    longint      mismatches;",
              "    longint      unknown [%d];" % len(checked),
              "    longint      total_unknown;",
              "    logic [13:0] read_words [0:15];",
              "    int          read_pushed;",
              "    int          read_popped;",
              "",
              "    initial begin",
              "        if (!$value$plusargs(\"test=%s\", test_name))",
              "            test_name = \"workload\";",
              "        read_pushed = 0;",
              "        read_popped = 0;",
              "    end",
              ""]

    lines += ["    task automatic report(input string edge_name, input string name,",
              "                          input string dut_value, input string base_value);",
              "        mismatches++;",
              "        if (mismatches <= REPORTED)",
              "            $display(\"RELEASE MISMATCH test=%s time=%0.3fns edge=%s signal=%s dut=%s ref=%s\",",
              "                     test_name, $realtime, edge_name, name, dut_value, base_value);",
              "    endtask",
              "",
              "    // The response on the bus answers the oldest read not yet taken.",
              "    function automatic bit register_response();",
              "        logic [13:0] word;",
              "        if (axi_rvalid !== 1'b1 || read_pushed == read_popped)",
              "            return 1'b0;",
              "        word = read_words[read_popped % 16];",
              "        return word == WORD_IRQ_STATUS || word == WORD_IRQ_ENABLE;",
              "    endfunction",
              "",
              "    // Every output against release 1.3",
              "    task automatic compare_all(input string edge_name);",
              "        logic [31:0] rdata_free;",
              "        bit          held;",
              "        held       = axi_rvalid === 1'b0 && register_data;",
              "        rdata_free = (register_response() || held) ? 32'h0000_0004 : 32'h0000_0000;",
              "        if (irq !== base_irq)",
              "            irq_differ++;",
              "        if (rdata_free[2] && axi_rdata[2] !== base_axi_rdata[2] && !held)",
              "            rdata2_differ++;",
              "        if (rdata_free[2] && axi_rdata[2] !== base_axi_rdata[2] && held)",
              "            rdata2_held++;"]
    for index, (width, name) in enumerate(checked):
        if name == "axi_rdata":
            dut, base = "axi_rdata & ~rdata_free", "base_axi_rdata & ~rdata_free"
        else:
            dut, base = name, "base_" + name
        lines += ["        if ((%s) !== (%s))" % (dut, base),
                  "            report(edge_name, \"%s\", $sformatf(\"%%h\", %s), $sformatf(\"%%h\", base_%s));"
                  % (name, name, name),
                  "        else if ($isunknown(%s))" % name,
                  "            unknown[%d]++;" % index]
    lines += ["    endtask", ""]

    # Reads are kept with nonblocking updates, so that both edge blocks
    # of a shared edge see the reads as they stood before it. The read data
    # register holds its last response after the handshake, so bit 2 of a
    # register read stays free until the next response or an AXI reset.
    lines += ["    // Reads taken at the AR handshake and answered at the R handshake",
              "    always @(posedge clk_axi) begin",
              "        if (axi_reset_n !== 1'b1) begin",
              "            read_popped   <= read_pushed;",
              "            register_data <= 1'b0;",
              "        end else begin",
              "            if (axi_rvalid === 1'b1)",
              "                register_data <= register_response();",
              "            if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin",
              "                if (read_pushed - read_popped >= 16)",
              "                    overflow = 1'b1;",
              "                read_words[read_pushed % 16] <= axi_araddr[15:2];",
              "                read_pushed                  <= read_pushed + 1;",
              "            end",
              "            if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && read_pushed != read_popped) begin",
              "                if (armed && register_response())",
              "                    register_reads++;",
              "                read_popped <= read_popped + 1;",
              "            end",
              "        end",
              "    end",
              ""]

    lines += ["    // Start once both domains' resets have acted",
              "    task automatic arm();",
              "        if (core_reset_n === 1'b0)",
              "            core_seen = 1'b1;",
              "        if (axi_reset_n === 1'b0)",
              "            axi_seen = 1'b1;",
              "        if (core_seen && axi_seen)",
              "            armed = 1'b1;",
              "    endtask",
              "",
              "    always @(posedge clk_core) begin",
              "        arm();",
              "        if (armed) begin",
              "            core_edges++;",
              "            compare_all(\"core\");",
              "        end",
              "    end",
              "",
              "    always @(posedge clk_axi) begin",
              "        arm();",
              "        if (armed) begin",
              "            axi_edges++;",
              "            compare_all(\"axi\");",
              "        end",
              "    end",
              "",
              "    // Verdict",
              "    final begin",
              "        total_unknown = 0;"]
    for index, (width, name) in enumerate(checked):
        lines += ["        if (unknown[%d] > 0)" % index,
                  "            $display(\"RELEASE UNKNOWN signal=%s edges=%%0d\", unknown[%d]);" % (name, index),
                  "        total_unknown += unknown[%d];" % index]
    lines += ["        if (mismatches > 0)",
              "            $display(\"RELEASE FAIL test=%s mismatches=%0d irq_differ=%0d\", test_name, mismatches,",
              "                     irq_differ);",
              "        else if (overflow)",
              "            $display(\"RELEASE FAIL test=%s more than 16 reads outstanding\", test_name);",
              "        else if (!armed || core_edges == 0 || axi_edges == 0)",
              "            $display(\"RELEASE FAIL test=%s no edge compared after reset\", test_name);",
              "        else begin",
              "            $write(\"RELEASE PASS test=%%s core_edges=%%0d axi_edges=%%0d outputs=%d \", test_name,"
              % len(checked),
              "                   core_edges, axi_edges);",
              "            $write(\"irq_differ=%0d rdata2_differ=%0d rdata2_held=%0d \", irq_differ, rdata2_differ,",
              "                   rdata2_held);",
              "            $display(\"register_reads=%0d unknown=%0d\", register_reads, total_unknown);",
              "        end",
              "    end",
              "",
              "endmodule",
              ""]

    connections = ["core_reset_n", "axi_reset_n"] + [name for _, name in inputs + outputs]
    lines += ["bind %s awg_release_compare #(" % TOP, "    .MODES (MODES)", ") u_release_compare ("]
    for name in connections:
        lines.append("    .%s (%s)," % (name.ljust(name_column), name))
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    return "\n".join(lines), len(checked)


# ---------------------------------------------------------------
# Runs
# ---------------------------------------------------------------
def vector_folder(bench_files):
    """The folder, relative to the run folder, from which the bench reads
    its vectors."""
    prefixes = set()
    for path in bench_files:
        prefixes.update(READ_VECTORS.findall(read(path)))
    if len(prefixes) != 1:
        raise CheckError("the bench reads vectors from %d folders, not one" % len(prefixes))
    return prefixes.pop().rstrip("/")


def judge(lines, status, test, outputs):
    """The run's figures and mismatch lines, or CheckError with the reason."""
    bench = None
    verdict = None
    mismatches = []
    unknown = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("BENCH "):
            bench = line
        if not line.startswith("RELEASE"):
            continue
        found = RELEASE_LINE.match(line)
        if not found:
            raise CheckError("log line %d: unparsed: %s" % (number, line))
        kind, rest = found.groups()
        if kind == "MISMATCH":
            fields = MISMATCH_FIELDS.match(rest)
            if not fields:
                raise CheckError("log line %d: unparsed: %s" % (number, line))
            mismatches.append(fields.groups())
        elif kind == "UNKNOWN":
            fields = UNKNOWN_FIELDS.match(rest)
            if not fields:
                raise CheckError("log line %d: unparsed: %s" % (number, line))
            unknown[fields.group(1)] = int(fields.group(2))
        elif verdict is not None:
            raise CheckError("log line %d: a second verdict" % number)
        else:
            verdict = (kind, rest)
    result = {"bench": bench, "mismatches": mismatches, "unknown": unknown, "status": status}
    if verdict is None:
        if mismatches:
            result["error"] = "no verdict: the run did not reach its end (exit code %d)" % status
            return result
        raise CheckError("no verdict: the run did not reach its end (exit code %d)" % status)
    kind, rest = verdict
    if kind == "FAIL":
        fields = FAIL_FIELDS.match(rest)
        if not fields or fields.group(1) != test:
            raise CheckError("unparsed verdict: RELEASE FAIL %s" % rest)
        if not mismatches:
            raise CheckError(fields.group(2))
        result["error"] = fields.group(2)
        return result
    fields = PASS_FIELDS.match(rest)
    if not fields:
        raise CheckError("unparsed verdict: RELEASE PASS %s" % rest)
    if mismatches:
        raise CheckError("mismatch lines beside a passing verdict")
    if fields.group(1) != test:
        raise CheckError("the verdict is of test %s" % fields.group(1))
    figures = dict(zip(FIGURES, [int(value) for value in fields.groups()[1:]]))
    if figures["outputs"] != outputs:
        raise CheckError("%d outputs compared, %d expected" % (figures["outputs"], outputs))
    if sum(unknown.values()) != figures["unknown"]:
        raise CheckError("the unknown counts do not add up to the verdict's")
    if bench != "BENCH PASS":
        raise CheckError("the bench itself failed: %s" % (bench or "no BENCH verdict"))
    if status != 0:
        raise CheckError("the simulator exited with code %d" % status)
    result["figures"] = figures
    return result


def run_one(job):
    """One bench run; returns its label, seconds and result or error."""
    test, plusargs, start_name, simulator, sources, run, vectors, data, timeout, outputs = job
    began = time.time()
    log = os.path.join(run, "compare.log")
    try:
        shutil.rmtree(run, ignore_errors=True)
        link = os.path.join(run, vectors)
        os.makedirs(os.path.dirname(link), exist_ok=True)
        os.symlink(data, link)
        status = simulate(simulator, sources, plusargs, log, timeout, run)
        result = judge(read_lines(log), status, test, outputs)
    except CheckError as error:
        result = {"error": str(error), "mismatches": []}
    result["seconds"] = time.time() - began
    result["label"] = "%s/%s" % (test, start_name)
    result["log"] = log
    return result


def show(result):
    """Prints one run's line and its mismatches; true when it passed."""
    label = "%-18s %6.1f s" % (result["label"], result["seconds"])
    if result["mismatches"]:
        print("FAIL %s  %s, %s" % (label, result.get("bench") or "no BENCH verdict",
                                   result.get("error", "")))
        for test, when, edge, signal, dut, base in result["mismatches"]:
            print("     MISMATCH run=%s time=%s edge=%s signal=%s 1.4=%s 1.3=%s"
                  % (result["label"], when, edge, signal, dut, base))
        return False
    if "figures" not in result:
        where = "" if "(log " in result["error"] else " (log %s)" % result["log"]
        print("FAIL %s  %s%s" % (label, result["error"], where))
        return False
    figures = result["figures"]
    print("PASS %s  %d core and %d AXI edges, %d outputs; irq differs at %d edges, rdata[2] at %d in "
          "%d register reads and %d after them; %d output values unknown on both sides"
          % (label, figures["core_edges"], figures["axi_edges"], figures["outputs"], figures["irq_differ"],
             figures["rdata2_differ"], figures["register_reads"], figures["rdata2_held"], figures["unknown"]))
    return True


def main():
    parser = argparse.ArgumentParser(description="Run every bench test on release 1.4 with release 1.3 "
                                     "bound beside it, and compare every output at every edge.")
    parser.add_argument("--source", default="build/ended/src", help="patched 1.4 sources (with design.json)")
    parser.add_argument("--reference", default="build/lowpower/src",
                        help="patched 1.3 sources (with design.json)")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with its options and the bench's top")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--zero-start",
                        help="simulator options that start every register and memory at 0; "
                             "each test then runs a second time with them")
    parser.add_argument("--tests", help="comma-separated subset of the bench's tests")
    parser.add_argument("--fault", action="append", default=[],
                        help="patch applied to a copy of the 1.4 RTL; repeated, in order")
    parser.add_argument("--jobs", type=int, default=1, help="runs at once")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per run")
    arguments = parser.parse_args()

    began = time.time()
    try:
        if arguments.jobs < 1:
            raise CheckError("--jobs must be 1 or more")
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        design, design_files = load_design(os.path.join(ROOT, arguments.source))
        _, reference_files = load_design(os.path.join(ROOT, arguments.reference))
        if arguments.fault:
            design_files = apply_faults(design_files, [os.path.abspath(path) for path in arguments.fault],
                                        os.path.join(work, "faulted"))
        port_list = top_ports(top_text(design_files, "1.4"), "1.4")
        if port_list != top_ports(top_text(reference_files, "1.3"), "1.3"):
            raise CheckError("the ports of %s differ between the releases" % TOP)
        reference_copies = renamed_copy(reference_files, os.path.join(work, "reference"))
        text, outputs = compare_text(port_list)
        compare = os.path.join(work, "awg_release_compare.sv")
        with open(compare, "w") as handle:
            handle.write(text)

        # Bench, its vectors and its runs
        bench = design.get("bench")
        if not bench or not bench.get("files") or not bench.get("plusargs"):
            raise CheckError("the design names no bench files or runs")
        bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
        data = [os.path.join(ROOT, path) for path in bench.get("data", [])]
        if len(data) != 1 or not os.path.isdir(data[0]):
            raise CheckError("the bench's data is not one folder: %s" % bench.get("data"))
        vectors = vector_folder(bench_files)
        tests = []
        for plusargs in bench["plusargs"]:
            words = plusargs.split()
            if not words or not words[0].startswith("+test="):
                raise CheckError("a run without +test= first: '%s'" % plusargs)
            name = words[0].split("=", 1)[1]
            if name in [test for test, _ in tests]:
                raise CheckError("two runs of test %s, whose folders would clash" % name)
            tests.append((name, words))
        if arguments.tests:
            chosen = arguments.tests.split(",")
            missing = sorted(set(chosen) - {name for name, _ in tests})
            if missing:
                raise CheckError("not tests of the bench: %s" % ", ".join(missing))
            tests = [test for test in tests if test[0] in chosen]
        sources = cell_models(os.path.join(work, "models")) + reference_copies + design_files + \
            bench_files + [compare]
    except CheckError as error:
        print("release compare FAIL: %s" % error)
        return 1

    print("release compare: %d outputs of release 1.4%s against release 1.3 (irq free), %d runs, %d at once"
          % (outputs, " with %s" % ", ".join(arguments.fault) if arguments.fault else "",
             len(tests) * (2 if arguments.zero_start else 1), arguments.jobs))
    starts = [("unknown", arguments.simulator)]
    if arguments.zero_start:
        starts.append(("zero", "%s %s" % (arguments.simulator, arguments.zero_start)))
    jobs = [(test, plusargs, start_name, simulator, sources, os.path.join(work, start_name, test),
             vectors, data[0], arguments.timeout, outputs)
            for test, plusargs in tests for start_name, simulator in starts]

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for result in pool.map(run_one, jobs):
            if not show(result):
                failures += 1
    seconds = time.time() - began
    if failures:
        print("release compare FAIL: %d of %d runs (%.0f s)" % (failures, len(jobs), seconds))
        return 1
    print("release compare PASS: %d runs (%.0f s)" % (len(jobs), seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
