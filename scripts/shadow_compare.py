#!/usr/bin/env python3
# ---------------------------------------------------------------
# shadow_compare.py  release 1.3 against a 1.1 shadow, each edge
# ---------------------------------------------------------------
import argparse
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
PREFIX = "ref_"
TOP = "awg"

# Registers behind the clock gates that 1.3 adds, by module (awg plan,
# section 12.3). The script finds them in the RTL of both releases and
# fails where they differ from this list.
GATED = {
    "awg_sram_sp512x64":  ["read_data"],
    "awg_sram_sp256x32":  ["read_data"],
    "awg_sram_sp1024x64": ["read_data"],
    "awg_sram_sp512x32":  ["read_data"],
    "awg_sram_tp256x32":  ["a_read_data", "b_read_data"],
    "awg_interp":         ["stage1_sum", "stage1_carry", "stage1_lsb", "stage1_coefficients",
                           "stage1_time", "stage2_acc", "stage2_coefficients", "stage2_time",
                           "stage3_sum", "stage3_carry", "stage3_lsb", "stage3_coefficient",
                           "stage3_time", "stage4_acc", "stage4_coefficient", "stage4_time",
                           "stage5_sum", "stage5_carry", "stage5_lsb", "stage6_value"],
    "awg_calib":          ["stage1_sum", "stage1_carry", "stage2_sum", "stage2_carry",
                           "stage2_low_carry", "stage2_tie"],
}

# A design holds one wrapper of each memory, the product's or the
# deep-memory derivative's, and the other is taken off the list.
WRAPPER_CHOICES = [("awg_sram_sp512x64", "awg_sram_sp1024x64"),
                   ("awg_sram_sp256x32", "awg_sram_sp512x32")]

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", re.M)
GATE_OUTPUT = re.compile(r"\.gated_clk\s*\(\s*(\w+)")
ALWAYS = re.compile(r"\balways\s*@\s*\(\s*posedge\s+(\w+)[^)]*\)")
BLOCK_WORD = re.compile(r"\b(begin|end)\b")
ASSIGNED = re.compile(r"\b(\w+)\s*(?:\[[^\]]*\])?\s*<=")
BLOCK_LINE = re.compile(r"^\s*(?:end\s+)?(else\s+)?(?:(if|for)\s*\((.*)\)\s*)?begin(?:\s*:\s*(\w+))?\s*$")
SHADOW_LINE = re.compile(r"^SHADOW (PASS|FAIL|MISMATCH|UNKNOWN) (.*)$")
UNKNOWN_FIELDS = re.compile(r"^([\w.]+) edges=(\d+)$")
PASS_FIELDS = re.compile(r"^test=(\S+) cycles=(\d+) axi_cycles=(\d+) compared=(\d+) registers "
                         r"bits=(\d+) ports=(\d+) unknown=(\d+)$")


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
    """The design description of a patched source folder."""
    design = json.loads(read(os.path.join(source, "design.json")))
    files = [os.path.join(ROOT, path) for path in design["files"]]
    for path in files:
        if not os.path.exists(path):
            raise CheckError("missing %s" % path)
    return design, files


def renamed_copy(files, folder):
    """Copies the files into folder with every module name prefixed."""
    texts = {path: read(path) for path in files}
    names = set()
    for text in texts.values():
        names.update(MODULE.findall(code(text)))
    if TOP not in names:
        raise CheckError("no module %s in the reference files" % TOP)
    word = re.compile(r"(//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\")|\b(%s)\b"
                      % "|".join(sorted(names, key=len, reverse=True)), re.S)
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path, text in texts.items():
        renamed = word.sub(lambda match: match.group(1) or PREFIX + match.group(2), text)
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(renamed)
        copies.append(copy)
    left = [name for name in names if any(re.search(r"\b%s\b" % name, code(read(copy)))
                                          for copy in copies)]
    if left:
        raise CheckError("module names left unrenamed: %s" % ", ".join(sorted(left)))
    return copies


def module_texts(files):
    """Comment-free text of every module, by name."""
    modules = {}
    for path in files:
        text = code(read(path))
        found = MODULE.findall(text)
        if len(found) != 1:
            raise CheckError("%s holds %d modules, not one" % (path, len(found)))
        modules[found[0]] = text
    return modules


def ports(text):
    """Direction, range and name of every port, one declaration a line."""
    end = text.find(");")
    if end < 0:
        raise CheckError("no end of the port list of %s" % TOP)
    header = text[:end]
    found = [(direction, width or "", name) for direction, width, name in PORT.findall(header)]
    declared = len(re.findall(r"\b(?:input|output|inout)\b", header))
    if not found or len(found) != declared:
        raise CheckError("%d of the %d port declarations of %s read" % (len(found), declared, TOP))
    return found


# ---------------------------------------------------------------
# Gated registers and their instances
# ---------------------------------------------------------------
def block_end(text, start):
    """Index just after the end that closes the first begin from start."""
    depth = 0
    for match in BLOCK_WORD.finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return match.end()
    raise CheckError("unbalanced begin and end")


def gated_registers(modules):
    """Registers clocked by a clock gate's output, by module."""
    found = {}
    for name, text in modules.items():
        clocks = set(GATE_OUTPUT.findall(text))
        registers = []
        for match in ALWAYS.finditer(text):
            if match.group(1) not in clocks:
                continue
            body = text[match.end():block_end(text, match.end())]
            for register in ASSIGNED.findall(body):
                if register not in registers:
                    registers.append(register)
        if registers:
            found[name] = registers
    return found


def evaluate(expression, values, where):
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    unknown = names - set(values)
    if unknown or re.search(r"[^\w\s()+\-*/<>=!&|]", expression):
        raise CheckError("cannot evaluate '%s' in %s" % (expression, where))
    try:
        return eval(expression.replace("/", "//").replace("&&", " and ").replace("||", " or "),
                    {"__builtins__": {}}, dict(values))
    except (SyntaxError, ArithmeticError):
        raise CheckError("cannot evaluate '%s' in %s" % (expression, where))


def parameters(text, modes):
    """MODES and the integer localparams that follow from it."""
    values = {"MODES": modes}
    for name, expression in re.findall(r"\blocalparam\s+(?:integer\s+)?(\w+)\s*=\s*([^;]+);", text):
        try:
            values[name] = evaluate(expression, values, "a localparam")
        except CheckError:
            continue
    return values


def instances(modules, modes):
    """Hierarchical paths below the top of every instance of a project
    module, with generate-if blocks resolved at the given MODES."""
    names = set(modules)
    pattern = re.compile(r"^\s*(%s)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\("
                         % "|".join(sorted(names, key=len, reverse=True)), re.M)
    paths = {}

    def visit(module, path, inside_loop):
        text = modules[module]
        values = parameters(text, modes)
        for match in pattern.finditer(text):
            child, instance = match.group(1), match.group(2)
            if re.search(r"\bparameter\s+MODES\b", modules[child]) and \
                    not re.search(r"\.MODES\s*\(\s*MODES\s*\)", match.group(0)):
                raise CheckError("%s in %s does not take MODES from its parent" % (instance, module))
            labels, kept, loop = enclosing_blocks(text, match.start(), values, module)
            if not kept:
                continue
            child_path = ".".join(part for part in [path] + labels + [instance] if part)
            paths.setdefault(child, []).append((child_path, inside_loop or loop))
            visit(child, child_path, inside_loop or loop)

    visit(TOP, "", False)
    return paths


def enclosing_blocks(text, position, values, module):
    """Labels of the generate blocks around position, whether their
    conditions hold, and whether a generate loop encloses it."""
    stack = []
    for line in text[:position].splitlines():
        for _ in re.findall(r"\bend\b", line):
            if stack:
                stack.pop()
        if re.search(r"\bbegin\b", line):
            block = BLOCK_LINE.match(line)
            stack.append(block.groups() if block and block.group(4) else None)
    labels = []
    kept = True
    loop = False
    for block in stack:
        if block is None:
            continue
        otherwise, kind, condition, label = block
        if otherwise:
            raise CheckError("an instance in %s sits in an else block, which is not followed" % module)
        if kind == "if":
            kept = kept and bool(evaluate(condition, values, module))
        loop = loop or kind == "for"
        labels.append(label)
    return labels, kept, loop


def expected_gated(modules):
    """The list of gated registers for the wrappers that the design holds."""
    expected = dict(GATED)
    for choice in WRAPPER_CHOICES:
        held = [name for name in choice if name in modules]
        if len(held) != 1:
            raise CheckError("the design holds %s of the wrappers %s and %s, where one is expected"
                             % ("both" if held else "neither", choice[0], choice[1]))
        for name in choice:
            if name not in held:
                del expected[name]
    return expected


def compared_registers(modules, ref_modules, modes):
    """Paths of the registers that 1.3 gates and 1.1 clocks freely."""
    found = {}
    already = gated_registers(ref_modules)
    for name, registers in gated_registers(modules).items():
        added = [register for register in registers if register not in already.get(name, [])]
        if added:
            found[name] = added
    gated = expected_gated(modules)
    if set(found) != set(gated) or any(set(found[name]) != set(gated[name]) for name in gated):
        wrong = []
        for name in sorted(set(found) | set(gated)):
            extra = sorted(set(found.get(name, [])) - set(gated.get(name, [])))
            missing = sorted(set(gated.get(name, [])) - set(found.get(name, [])))
            if extra:
                wrong.append("%s gates %s, which are not listed" % (name, ", ".join(extra)))
            if missing:
                wrong.append("%s does not gate %s" % (name, ", ".join(missing)))
        raise CheckError("gated registers differ from the list: " + "; ".join(wrong))
    for name, registers in found.items():
        reference = ref_modules.get(name)
        if reference is None:
            raise CheckError("module %s has no counterpart in the reference" % name)
        for register in registers:
            if not re.search(r"\breg\b[^;\n]*\b%s\b\s*[;,)]?\s*$" % register, reference, re.M):
                raise CheckError("register %s of %s is not a register of the reference"
                                 % (register, name))
    paths = instances(modules, modes)
    compared = []
    for name in gated:
        if not paths.get(name):
            raise CheckError("no instance of %s below %s" % (name, TOP))
        for path, looped in paths[name]:
            if looped:
                raise CheckError("instance %s sits in a generate loop, which is not followed" % path)
            compared += ["%s.%s" % (path, register) for register in found[name]]
    return compared


# ---------------------------------------------------------------
# Shadow module
# ---------------------------------------------------------------
def shadow_text(port_list, registers):
    inputs = [(width, name) for direction, width, name in port_list if direction == "input"]
    outputs = [(width, name) for direction, width, name in port_list if direction == "output"]
    column = max(len(width) for _, width, _ in port_list) + 1
    lines = ["// ---------------------------------------------------------------",
             "// awg_shadow.sv  release 1.1 copy bound beside the 1.3 design",
             "// ---------------------------------------------------------------",
             "// Written by scripts/shadow_compare.py.",
             "`timescale 1ns/1ps",
             "module awg_shadow #(",
             "    parameter MODES = 7",
             ") (",
             "    input wire %s core_reset_n," % "".ljust(column),
             "    input wire %s axi_reset_n," % "".ljust(column)]
    for width, name in inputs:
        lines.append("    input wire %s %s," % (width.ljust(column), name))
    for width, name in outputs:
        lines.append("    input wire %s %s," % (width.ljust(column), name))
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]

    lines.append("    // Release 1.1 on the same inputs")
    for width, name in outputs:
        lines.append("    wire %s ref_%s;" % (width.ljust(column), name))
    lines += ["", "    %sawg #(" % PREFIX, "        .MODES (MODES)", "    ) u_ref ("]
    name_column = max(len(name) for _, _, name in port_list) + 1
    for width, name in inputs:
        lines.append("        .%s (%s)," % (name.ljust(name_column), name))
    for width, name in outputs:
        lines.append("        .%s (ref_%s)," % (name.ljust(name_column), name))
    lines[-1] = lines[-1].rstrip(",")
    lines += ["    );", ""]

    lines += ["    string  test_name;",
              "    bit     core_seen;",
              "    bit     axi_seen;",
              "    bit     armed;",
              "    bit     stopped;",
              "    int     core_cycles;",
              "    int     axi_cycles;",
              "    int     mismatches;",
              "    int     unknown [%d];" % len(registers),
              "    longint register_bits;",
              "    longint total_unknown;",
              "",
              "    initial begin",
              "        if (!$value$plusargs(\"test=%s\", test_name))",
              "            test_name = \"workload\";",
              "        register_bits = 0;"]
    for register in registers:
        lines.append("        register_bits += $bits(%s);" % register)
    lines += ["    end", ""]

    lines += ["    task automatic report(input string kind, input string name,",
              "                          input string dut_value, input string ref_value);",
              "        $display(\"SHADOW MISMATCH test=%s time=%0.3fns cycle=%0d %s %s dut=%s ref=%s\",",
              "                 test_name, $realtime, core_cycles, kind, name, dut_value, ref_value);",
              "        mismatches++;",
              "    endtask",
              "",
              "    // Every output and gated register against release 1.1",
              "    task automatic compare_all();"]
    for width, name in outputs:
        lines += ["        if (%s !== ref_%s)" % (name, name),
                  "            report(\"port\", \"%s\", $sformatf(\"%%h\", %s), $sformatf(\"%%h\", ref_%s));"
                  % (name, name, name)]
    for index, register in enumerate(registers):
        lines += ["        if (%s !== u_ref.%s)" % (register, register),
                  "            report(\"register\", \"%s\", $sformatf(\"%%h\", %s), "
                  "$sformatf(\"%%h\", u_ref.%s));" % (register, register, register),
                  "        else if ($isunknown(%s))" % register,
                  "            unknown[%d]++;" % index]
    lines += ["        if (mismatches > 0) begin",
              "            $error(\"release 1.3 departs from release 1.1\");",
              "            stopped = 1'b1;",
              "        end",
              "    endtask",
              ""]

    # Comparisons start at the first edge at which both synchronized
    # resets are high after each was seen low, and go on through every
    # later reset. They stop after the first edge with a mismatch, and the
    # bench runs on to give its own verdict.
    lines += ["    // Start after both resets",
              "    task automatic arm();",
              "        if (core_reset_n === 1'b0)",
              "            core_seen = 1'b1;",
              "        if (axi_reset_n === 1'b0)",
              "            axi_seen = 1'b1;",
              "        if (core_seen && axi_seen && core_reset_n === 1'b1 && axi_reset_n === 1'b1)",
              "            armed = 1'b1;",
              "    endtask",
              "",
              "    always @(posedge clk_core) begin",
              "        arm();",
              "        if (armed && !stopped) begin",
              "            core_cycles++;",
              "            compare_all();",
              "        end",
              "    end",
              "",
              "    always @(posedge clk_axi) begin",
              "        arm();",
              "        if (armed && !stopped) begin",
              "            axi_cycles++;",
              "            compare_all();",
              "        end",
              "    end",
              "",
              "    // Equal but unknown values, which the comparison cannot judge",
              "    final begin",
              "        total_unknown = 0;"]
    for index, register in enumerate(registers):
        lines += ["        if (unknown[%d] > 0)" % index,
                  "            $display(\"SHADOW UNKNOWN %s edges=%%0d\", unknown[%d]);" % (register, index),
                  "        total_unknown += unknown[%d];" % index]
    lines += ["        if (mismatches > 0)",
              "            $display(\"SHADOW FAIL test=%s mismatches=%0d cycle=%0d\", test_name, mismatches,",
              "                     core_cycles);",
              "        else if (!armed || core_cycles == 0)",
              "            $display(\"SHADOW FAIL test=%s no edge compared after reset\", test_name);",
              "        else",
              "            $display(\"SHADOW PASS test=%%s cycles=%%0d axi_cycles=%%0d compared=%d registers "
              "bits=%%0d ports=%d unknown=%%0d\"," % (len(registers), len(outputs)),
              "                     test_name, core_cycles, axi_cycles, register_bits, total_unknown);",
              "    end",
              "",
              "endmodule",
              ""]

    connections = ["core_reset_n", "axi_reset_n"] + [name for _, name in inputs + outputs]
    lines += ["bind %s awg_shadow #(" % TOP, "    .MODES (MODES)", ") u_shadow ("]
    for name in connections:
        lines.append("    .%s (%s)," % (name.ljust(name_column), name))
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    return "\n".join(lines)


# ---------------------------------------------------------------
# Runs
# ---------------------------------------------------------------
def vector_folder(bench_files):
    """The folder, relative to the run folder, from which the bench reads
    its vectors."""
    prefixes = set()
    for path in bench_files:
        prefixes.update(re.findall(r"\$readmemh\(\{\"([^\"]+)\"", read(path)))
    if len(prefixes) != 1:
        raise CheckError("the bench reads vectors from %d folders, not one" % len(prefixes))
    return prefixes.pop().rstrip("/")


def judge(lines, status, test):
    """The run's figures, or CheckError with the reason."""
    bench = None
    verdict = None
    mismatches = []
    unknown = {}
    for number, line in enumerate(lines, 1):
        if line.startswith("BENCH "):
            bench = line
        if not line.startswith("SHADOW"):
            continue
        found = SHADOW_LINE.match(line)
        if not found:
            raise CheckError("log line %d: unparsed: %s" % (number, line))
        if found.group(1) == "MISMATCH":
            mismatches.append(line)
        elif found.group(1) == "UNKNOWN":
            fields = UNKNOWN_FIELDS.match(found.group(2))
            if not fields:
                raise CheckError("log line %d: unparsed: %s" % (number, line))
            unknown[fields.group(1)] = int(fields.group(2))
        elif verdict is not None:
            raise CheckError("log line %d: a second verdict" % number)
        else:
            verdict = found
    if mismatches:
        return {"bench": bench, "mismatches": mismatches}
    if verdict is None:
        raise CheckError("no shadow verdict: the run did not reach its end (exit code %d)" % status)
    if verdict.group(1) == "FAIL":
        raise CheckError(verdict.group(2))
    fields = PASS_FIELDS.match(verdict.group(2))
    if not fields:
        raise CheckError("unparsed verdict: %s" % verdict.group(0))
    if sum(unknown.values()) != int(fields.group(7)):
        raise CheckError("the unknown counts do not add up to the verdict's")
    if fields.group(1) != test:
        raise CheckError("the verdict is of test %s" % fields.group(1))
    if status != 0:
        raise CheckError("the simulator exited with code %d" % status)
    if bench != "BENCH PASS":
        raise CheckError("the bench itself failed: %s" % (bench or "no BENCH verdict"))
    figures = [int(value) for value in fields.groups()[1:]]
    return {"bench": bench, "mismatches": [], "unknown": unknown,
            "figures": dict(zip(["cycles", "axi_cycles", "registers", "bits", "ports", "unknown"],
                                figures))}


def apply_fault(source_rtl, patch, folder):
    """A copy of the 1.3 RTL with the fault patch applied."""
    if not os.path.exists(patch):
        raise CheckError("missing %s" % patch)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source_rtl, os.path.join(folder, "rtl"))
    with open(patch) as handle:
        result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-d", folder],
                                stdin=handle, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
    if result.returncode != 0:
        raise CheckError("%s does not apply: %s" % (patch, result.stdout.strip()))
    return os.path.join(folder, "rtl")


def main():
    parser = argparse.ArgumentParser(description="Run the bench on release 1.3 with a release "
                                     "1.1 copy bound beside it, and compare every output and "
                                     "gated register at every edge.")
    parser.add_argument("--source", default="build/lowpower/src",
                        help="patched 1.3 sources (with design.json)")
    parser.add_argument("--reference", default="build/eco/src",
                        help="patched 1.1 sources (with design.json)")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with its options and the bench's top")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--zero-start",
                        help="simulator options that start every register and memory at 0; "
                             "each test then runs a second time with them")
    parser.add_argument("--tests", help="comma-separated subset of the bench's tests")
    parser.add_argument("--fault", help="patch applied to a copy of the 1.3 RTL")
    parser.add_argument("--timeout", type=int, default=300, help="seconds per test")
    arguments = parser.parse_args()

    try:
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        source = os.path.join(ROOT, arguments.source)
        design, design_files = load_design(source)
        _, reference_files = load_design(os.path.join(ROOT, arguments.reference))
        if [os.path.basename(path) for path in design_files] != \
                [os.path.basename(path) for path in reference_files]:
            raise CheckError("the two releases list different RTL files")
        if arguments.fault:
            faulted = apply_fault(os.path.dirname(design_files[0]), os.path.abspath(arguments.fault),
                                  os.path.join(work, "faulted"))
            design_files = [os.path.join(faulted, os.path.basename(path)) for path in design_files]

        # Renamed reference and the shadow
        reference_copies = renamed_copy(reference_files, os.path.join(work, "reference"))
        modules = module_texts(design_files)
        ref_modules = module_texts(reference_files)
        port_list = ports(modules[TOP])
        if port_list != ports(ref_modules[TOP]):
            raise CheckError("the ports of %s differ between the releases" % TOP)
        found = re.search(r"\bparameter\s+MODES\s*=\s*(\d+)", modules[TOP])
        if not found:
            raise CheckError("no MODES default in %s" % TOP)
        registers = compared_registers(modules, ref_modules, int(found.group(1)))
        shadow = os.path.join(work, "awg_shadow.sv")
        with open(shadow, "w") as handle:
            handle.write(shadow_text(port_list, registers))

        # Bench and its vectors
        bench = design["bench"]
        bench_files = [os.path.join(ROOT, path) for path in bench["files"]]
        data = [os.path.join(ROOT, path) for path in bench["data"]]
        if len(data) != 1 or not os.path.isdir(data[0]):
            raise CheckError("the bench's data is not one folder: %s" % bench["data"])
        vectors = vector_folder(bench_files)
        tests = [(plusargs.split()[0].split("=", 1)[1], plusargs.split()) for plusargs in bench["plusargs"]]
        if arguments.tests:
            chosen = arguments.tests.split(",")
            unknown = sorted(set(chosen) - {name for name, _ in tests})
            if unknown:
                raise CheckError("not tests of the bench: %s" % ", ".join(unknown))
            tests = [test for test in tests if test[0] in chosen]
        sources = cell_models(os.path.join(work, "models")) + reference_copies + design_files + \
            bench_files + [shadow]
    except CheckError as error:
        print("shadow compare FAIL: %s" % error)
        return 1

    print("shadow compare: %d outputs and %d gated registers of release 1.3%s against release 1.1"
          % (sum(1 for port in port_list if port[0] == "output"), len(registers),
             " with %s" % arguments.fault if arguments.fault else ""))
    starts = [("unknown", arguments.simulator)]
    if arguments.zero_start:
        starts.append(("zero", "%s %s" % (arguments.simulator, arguments.zero_start)))
    failures = 0
    for test, plusargs in tests:
        for start_name, simulator in starts:
            run = os.path.join(work, start_name, test)
            log = os.path.join(run, "shadow.log")
            label = "%-10s %-7s" % (test, start_name)
            began = time.time()
            try:
                shutil.rmtree(run, ignore_errors=True)
                link = os.path.join(run, vectors)
                os.makedirs(os.path.dirname(link), exist_ok=True)
                os.symlink(data[0], link)
                status = simulate(simulator, sources, plusargs, log, arguments.timeout, run)
                result = judge(read_lines(log), status, test)
            except CheckError as error:
                print("FAIL %s %6.1f s  %s" % (label, time.time() - began, error))
                failures += 1
                continue
            seconds = time.time() - began
            if result["mismatches"]:
                print("FAIL %s %6.1f s  %s, %s" % (label, seconds, result["bench"] or "no BENCH verdict",
                                                   result["mismatches"][0]))
                for line in result["mismatches"][1:]:
                    print("     %s" % line)
                failures += 1
                continue
            figures = result["figures"]
            print("PASS %s %6.1f s  %d core and %d AXI edges, %d registers (%d bits) and %d outputs, "
                  "%d register values unknown on both sides"
                  % (label, seconds, figures["cycles"], figures["axi_cycles"], figures["registers"],
                     figures["bits"], figures["ports"], figures["unknown"]))
    runs = len(tests) * len(starts)
    if failures:
        print("shadow compare FAIL: %d of %d runs" % (failures, runs))
        return 1
    print("shadow compare PASS: %d runs" % runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
