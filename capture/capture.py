#!/usr/bin/env python3
# ---------------------------------------------------------------
# capture.py  scan capture simulation of awg against its RTL
# ---------------------------------------------------------------
import argparse
import json
import os
import random
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from kit_models import CheckError, cell_models, kit_paths, read_lines, simulate  # noqa: E402

NETLIST_BENCH = os.path.join(HERE, "awg_capture_tb.sv")
MODEL_BENCH = os.path.join(HERE, "sram_model_tb.sv")
RTL_BENCH = os.path.join(HERE, "awg_capture_rtl_tb.sv")
COMPARE_BENCH = os.path.join(HERE, "sram_compare_tb.sv")
VIEW_BENCH = os.path.join(HERE, "awg_view_tb.sv")
SRAM_WRAPPERS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist":  os.path.join(HERE, "sram_sp512x64_model.v"),
    "RM_IHPSG13_1P_256x32_c2_bm_bist":  os.path.join(HERE, "sram_sp256x32_model.v"),
    "RM_IHPSG13_2P_256x32_c2_bm_bist":  os.path.join(HERE, "sram_tp256x32_model.v"),
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": os.path.join(HERE, "sram_sp1024x64_model.v"),
    "RM_IHPSG13_1P_512x32_c2_bm_bist":  os.path.join(HERE, "sram_sp512x32_model.v"),
}
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

CHAINS = 8
AXI_CHAIN = 7
MAX_PATTERNS = 256

# Input ports in the order of the benches' port vector, most significant
# first. scan_en, test_mode, the resets and scan_in follow the protocol.
INPUTS = [("ts_value", 48), ("ts_strobe", 1), ("evt_in_data", 96), ("evt_in_valid", 1),
          ("axi_awaddr", 16), ("axi_awvalid", 1), ("axi_wdata", 32), ("axi_wstrb", 4),
          ("axi_wvalid", 1), ("axi_bready", 1), ("axi_araddr", 16), ("axi_arvalid", 1),
          ("axi_rready", 1)]
PORT_BITS = sum(width for _, width in INPUTS)

# Output ports in the order of the benches' output vector, most
# significant first
OUTPUTS = [("evt_out_data", 96), ("evt_out_valid", 1), ("dac_code", 16), ("dac_channel", 5), ("dac_valid", 1),
           ("axi_awready", 1), ("axi_wready", 1), ("axi_bresp", 2), ("axi_bvalid", 1), ("axi_arready", 1),
           ("axi_rdata", 32), ("axi_rresp", 2), ("axi_rvalid", 1), ("irq", 1), ("scan_out", 8)]
OUTPUT_BITS = sum(width for _, width in OUTPUTS)

REPORT_HEADER = re.compile(r"^chain\s+clock\s+flops\s+first\s+last$")
REPORT_ROW = re.compile(r"^(\d+)\s+(clk_core|clk_axi)\s+(\d+)\s+(\S+)\s+(\S+)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
FLOP_CELL = re.compile(r"^sg13g2_(sdf|df)\w+$")
LATCH_CELL = re.compile(r"^sg13g2_(dlh|dll)\w*$")
BUFFER_CELL = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER_CELL = re.compile(r"^sg13g2_inv_")
SPARE = re.compile(r"^spare_")

# A chain flop is named after the RTL register bit it implements, with the
# synthesis cell type appended.
FLOP_NAME = re.compile(r"^(?P<path>[A-Za-z_]\w*(\[\d+\])?(\.[A-Za-z_]\w*(\[\d+\])?)*)"
                       r"\$_(?P<type>DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_(?P<code>[PN01]+)_$")

# The kit's scan flops reset to 0. Synthesis builds a register that sets to
# 1 on reset from one of them holding its complement.
RESET_TO_ZERO = re.compile(r"^sg13g2_sdfrbp")

NETLIST_LINE = re.compile(r"^CAPTURE (ports|unload|strobe|done|error)\b(.*)$")
RTL_LINE = re.compile(r"^PREDICT (setup|deposit|state|outputs|between|done|error)\b(.*)$")
COMPARE_LINE = re.compile(r"^COMPARE (setup|known|rules|gap|FAIL|done)\b ?(.*)$")
VIEW_LINE = re.compile(r"^VIEW (setup|strobe|unload|done|error)\b(.*)$")

# Unknown and floating bits of a log read as X.
UNKNOWN = str.maketrans("xzZ", "XXX")

# Edges of the model comparison after the preload of 512, with every input
# known, then with unknown enables, addresses and same-word accesses. The
# 1024-word macro takes the first 512 known edges to finish its preload.
COMPARE_KNOWN_EDGES = 200000
COMPARE_RULE_EDGES = 40000
COMPARE_PRELOAD = 512
COMPARE_PORTS = ["1P_512x64", "1P_256x32", "2P_256x32_A", "2P_256x32_B", "1P_1024x64", "1P_512x32"]
COMPARE_KNOWN = ["edges", "words", "known", "reads", "writes", "masked", "differences"]
COMPARE_RULES = ["edges", "words", "kit_known", "kit_unknown", "enable", "address", "collision", "array",
                 "differences"]

LINK_DEPTH = 16


# ---------------------------------------------------------------
# Chain report
# ---------------------------------------------------------------
def read_report(path):
    """Chains of the flow's scan report: clock, length, first and last flop."""
    lines = [line for line in read_lines(path) if line.strip()]
    if not lines or not REPORT_HEADER.match(lines[0]):
        raise CheckError("%s: no chain table header" % path)
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        row = REPORT_ROW.match(line)
        if not row:
            raise CheckError("%s line %d: unparsed: %s" % (path, number, line))
        chain = int(row.group(1))
        if chain in chains:
            raise CheckError("%s line %d: chain %d listed twice" % (path, number, chain))
        expected = "clk_axi" if chain == AXI_CHAIN else "clk_core"
        if row.group(2) != expected:
            raise CheckError("%s line %d: chain %d is on %s, not %s"
                             % (path, number, chain, row.group(2), expected))
        chains[chain] = {"clock": row.group(2), "length": int(row.group(3)),
                         "first": row.group(4).replace("\\", ""),
                         "last": row.group(5).replace("\\", "")}
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError("%s: chains %s, expected 0 to %d" % (path, sorted(chains), CHAINS - 1))
    return chains


# ---------------------------------------------------------------
# Netlist and chain order
# ---------------------------------------------------------------
def read_netlist(path):
    """Instances of the netlist with their pin connections."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    for port in ("scan_in", "scan_out"):
        if not re.search(r"^\s*(input|output)\s+\[7:0\]\s+%s;" % port, text, re.M):
            raise CheckError("%s: no 8-bit port %s" % (path, port))
    instances = []
    for found in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
        instances.append({"cell": found.group(1), "name": found.group(2).strip(), "pins": pins})
    if not instances:
        raise CheckError("%s: no cell instances found" % path)
    aliases = {target.strip(): source.strip() for target, source in ASSIGN.findall(text)}
    return instances, aliases


def trace_chains(instances, aliases, chains):
    """Flops of every chain from scan_in to scan_out, each with the
    polarity of the link into it, and the polarity into scan_out."""
    loads = {}
    for instance in instances:
        for pin, net in instance["pins"].items():
            loads.setdefault(net, []).append((instance, pin))
    for target, source in aliases.items():
        loads.setdefault(source, []).append(({"cell": "assign", "name": target,
                                              "pins": {"A": source, "X": target}}, "A"))

    def reach(net):
        """SCD pins and scan outputs reached from a net through buffers
        and inverters, with the inversion on the way."""
        found = []
        pending = [(net, 0, 0)]
        while pending:
            source, inverted, depth = pending.pop()
            if source.startswith("scan_out["):
                found.append(("out", source, inverted))
            for instance, pin in loads.get(source, []):
                if pin == "SCD" and FLOP_CELL.match(instance["cell"]):
                    found.append(("flop", instance, inverted))
                elif pin != "A" or depth >= LINK_DEPTH:
                    continue
                elif instance["cell"] == "assign" or BUFFER_CELL.match(instance["cell"]):
                    pending.append((instance["pins"].get("X"), inverted, depth + 1))
                elif INVERTER_CELL.match(instance["cell"]):
                    pending.append((instance["pins"].get("Y"), inverted ^ 1, depth + 1))
        return found

    order = {}
    placed = {}
    for chain in range(CHAINS):
        flops = []
        net = "scan_in[%d]" % chain
        while True:
            found = reach(net)
            if len(found) != 1:
                where = "scan_in[%d]" % chain if not flops else flops[-1]["name"]
                if not found:
                    raise CheckError("chain %d ends after %d flops: nothing follows %s"
                                     % (chain, len(flops), where))
                raise CheckError("chain %d forks after %d flops at %s into %s"
                                 % (chain, len(flops), where,
                                    ", ".join(item[1]["name"] if item[0] == "flop" else item[1]
                                              for item in found)))
            kind, item, inverted = found[0]
            if kind == "out":
                if item != "scan_out[%d]" % chain:
                    raise CheckError("chain %d reaches %s" % (chain, item))
                order[chain] = {"flops": flops, "out_inverted": inverted}
                break
            if item["name"] in placed:
                raise CheckError("chain %d meets flop %s of chain %d again"
                                 % (chain, item["name"], placed[item["name"]]))
            placed[item["name"]] = chain
            if item["cell"].startswith("sg13g2_df") or "Q" not in item["pins"]:
                raise CheckError("chain %d: flop %s has no scan Q output" % (chain, item["name"]))
            flops.append({"name": item["name"], "inverted": inverted, "cell": item["cell"]})
            net = item["pins"]["Q"]

    # Lengths as the flow reported them. Ends that differ are only told,
    # since the order comes from the netlist itself and a report of another
    # placement of the same chains keeps the lengths and moves the ends.
    problems = []
    notes = []
    for chain in range(CHAINS):
        flops = order[chain]["flops"]
        report = chains[chain]
        if len(flops) != report["length"]:
            problems.append("chain %d: %d flops traced, the report has %d"
                            % (chain, len(flops), report["length"]))
        elif (flops[0]["name"].lstrip("\\"), flops[-1]["name"].lstrip("\\")) != (report["first"], report["last"]):
            notes.append("chain %d runs from %s to %s, the report names %s and %s"
                         % (chain, flops[0]["name"].lstrip("\\"), flops[-1]["name"].lstrip("\\"),
                            report["first"], report["last"]))
    if problems:
        raise CheckError("; ".join(problems))

    # Every other flop or latch must be a spare.
    off_chain = []
    for instance in instances:
        if FLOP_CELL.match(instance["cell"]) or LATCH_CELL.match(instance["cell"]):
            if instance["name"] in placed:
                continue
            if not SPARE.match(instance["name"]):
                raise CheckError("flop %s (%s) is on no chain and is no spare"
                                 % (instance["name"], instance["cell"]))
            off_chain.append(instance)
    return order, off_chain, notes


# ---------------------------------------------------------------
# Netlist names and RTL registers
# ---------------------------------------------------------------
def rtl_names(order):
    """RTL register bit of every chain flop, in chain order."""
    names = []
    seen = {}
    for chain in range(CHAINS):
        for position, flop in enumerate(order[chain]["flops"]):
            found = FLOP_NAME.match(flop["name"].lstrip("\\"))
            if not found:
                raise CheckError("chain %d flop %d, %s: the name maps to no RTL register"
                                 % (chain, position, flop["name"]))
            path = found.group("path")
            if path in seen:
                raise CheckError("%s and %s both map to RTL register %s"
                                 % (seen[path], flop["name"], path))
            seen[path] = flop["name"]
            flop["rtl"] = path
            sets = found.group("type") in ("DFF", "DFFE") and len(found.group("code")) >= 3 \
                and found.group("code")[2] == "1"
            if sets and not RESET_TO_ZERO.match(flop["cell"]):
                raise CheckError("%s: a set register on %s, a cell the check does not know"
                                 % (flop["name"], flop["cell"]))
            flop["complement"] = int(sets)
            names.append(path)
    return names


def held_registers(off_chain):
    """Off-chain flops that hold RTL registers, by the net on their output."""
    held = []
    for instance in off_chain:
        for pin in ("Q", "Q_N"):
            net = instance["pins"].get(pin, "")
            if net.startswith("\\"):
                held.append("%s (%s)" % (net[1:].replace(" [", "["), instance["name"]))
    return held


# ---------------------------------------------------------------
# Patterns
# ---------------------------------------------------------------
class Layout:
    """Chain positions and shift polarities of the flops."""

    def __init__(self, order):
        self.order = order
        self.length = max(len(order[chain]["flops"]) for chain in range(CHAINS))
        self.index = {}
        self.position = {}
        self.polarity = {}
        self.flip = {}
        self.complements = 0
        index = 0
        for chain in range(CHAINS):
            total = 0
            for position, flop in enumerate(order[chain]["flops"]):
                total ^= flop["inverted"]
                self.polarity[(chain, position)] = total
                self.flip[(chain, position)] = total ^ flop["complement"]
                self.complements += flop["complement"]
                self.position[flop["rtl"]] = (chain, position)
                self.index[(chain, position)] = index
                index += 1
        self.bits = index

    def chain_length(self, chain):
        return len(self.order[chain]["flops"])

    def locate(self, register):
        if register not in self.position:
            raise CheckError("register %s is on no chain" % register)
        return self.position[register]


def register_bits(name, width, value):
    """Bits of an RTL register as (bit name, value) pairs."""
    if width == 1:
        return [(name, value & 1)]
    return [("%s[%d]" % (name, bit), (value >> bit) & 1) for bit in range(width)]


class Pattern:
    def __init__(self, layout, rng, number):
        self.number = number
        self.state = [rng.randint(0, 1) for _ in range(layout.bits)]
        self.ports = [rng.randint(0, 1) for _ in range(PORT_BITS)]
        self.edges = 2 if rng.random() < 0.25 else 1
        self.filler = {chain: [rng.randint(0, 1) for _ in range(layout.length - layout.chain_length(chain))]
                       for chain in range(CHAINS)}
        self.expect_unknown = []
        self.kind = "random"
        self.fixed = set()

    def set(self, layout, register, value):
        chain, position = layout.locate(register)
        index = layout.index[(chain, position)]
        if index in self.fixed and self.state[index] != value:
            raise CheckError("pattern %d: %s wanted both 0 and 1" % (self.number, register))
        self.fixed.add(index)
        self.state[index] = value

    def shift_bits(self, layout, chain):
        """scan_in bits of the load in shift order."""
        length = layout.chain_length(chain)
        bits = list(self.filler[chain])
        for cycle in range(len(bits), layout.length):
            position = layout.length - 1 - cycle
            index = layout.index[(chain, position)]
            bits.append(self.state[index] ^ layout.flip[(chain, position)])
        assert len(bits) == layout.length and length + len(self.filler[chain]) == layout.length
        return bits

    def hold_during_shift(self, layout, edge, values, loaded):
        """Makes each named flop hold its value before shift edge `edge`
        of the load, through the filler or the load of a flop further on,
        and each of `loaded` hold a bit of this load. Returns False where
        that cannot be, or clashes with what is already fixed."""
        for register in loaded:
            if edge - 1 - layout.locate(register)[1] < 0:
                return False
        wanted = {}
        for register, value in values:
            chain, position = layout.locate(register)
            step = edge - 1 - position
            if step < 0:
                return False
            bit = value ^ layout.flip[(chain, position)]
            wanted[(chain, step)] = (bit, register)
        plan = []
        for (chain, step), (bit, register) in wanted.items():
            if step < len(self.filler[chain]):
                plan.append(("filler", chain, step, bit))
                continue
            target = layout.length - 1 - step
            index = layout.index[(chain, target)]
            value = bit ^ layout.flip[(chain, target)]
            if index in self.fixed and self.state[index] != value:
                return False
            plan.append(("state", chain, index, value))
        for kind, chain, where, bit in plan:
            if kind == "filler":
                self.filler[chain][where] = bit
            else:
                self.state[where] = bit
                self.fixed.add(where)
        return True


def collision_pattern(layout, rng, number):
    """Port A writes a word of u_cal0 while port B reads it, and the
    second edge lands the read word in b_read_data. A shift edge of the
    load writes the same word with known data first, so that only the
    collision can leave the read unknown."""
    pattern = Pattern(layout, rng, number)
    pattern.kind = "collision"
    pattern.edges = 2
    word = rng.randrange(256)
    data = rng.getrandbits(32)
    final = (register_bits("u_axi.cal_enable", 1, 1) + register_bits("u_axi.cal_write", 1, 1)
             + register_bits("u_axi.address", 10, word) + register_bits("u_axi.write_strobe", 4, 15)
             + register_bits("u_axi.write_data", 32, data)
             + register_bits("u_axi.cal_switch_request", 1, 0)
             + register_bits("u_calib.read_active", 1, 1)
             + register_bits("u_calib.read_electrode", 5, word & 31)
             + register_bits("u_calib.cal_active_set", 3, word >> 5))
    for register, value in final:
        pattern.set(layout, register, value)

    # A write of the whole word during the load, once the data flops hold
    # bits of this load and so are known
    early = (register_bits("u_axi.cal_enable", 1, 1) + register_bits("u_axi.cal_write", 1, 1)
             + register_bits("u_axi.address", 10, word) + register_bits("u_axi.write_strobe", 4, 15))
    data_flops = [name for name, _ in register_bits("u_axi.write_data", 32, 0)]
    for lead in range(1, layout.length):
        if pattern.hold_during_shift(layout, layout.length - lead, early, data_flops):
            pattern.shift_write = lead
            break
    else:
        raise CheckError("no shift edge can write the collision word of pattern %d" % number)
    pattern.expect_unknown = [name for name, _ in register_bits("u_calib.g_cal0.u_cal0.b_read_data", 32, 0)]
    pattern.word = word
    return pattern


def make_patterns(layout, count, seed):
    rng = random.Random(seed)
    patterns = [Pattern(layout, rng, number) for number in range(count)]
    # The collision comes second, so that its load follows a capture.
    place = min(1, count)
    patterns.insert(place, collision_pattern(layout, rng, place))
    for number, pattern in enumerate(patterns):
        pattern.number = number
    return patterns


# ---------------------------------------------------------------
# Bench inputs
# ---------------------------------------------------------------
def write_memory(path, rows):
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")


def write_inputs(work, layout, patterns, names, modes):
    """Memory files of both benches and the RTL bench's generated parts."""
    shift_rows = []
    for pattern in patterns:
        for chain in range(CHAINS):
            shift_rows.append(pattern.shift_bits(layout, chain))
    for chain in range(CHAINS):
        shift_rows.append([0] * layout.length)
    write_memory(os.path.join(work, "shift.mem"), shift_rows)
    # The port vector is written most significant bit first, as listed.
    write_memory(os.path.join(work, "ports.mem"), [list(reversed(pattern.ports)) for pattern in patterns])
    with open(os.path.join(work, "edges.mem"), "w") as handle:
        for pattern in patterns:
            handle.write("%x\n" % pattern.edges)
    write_memory(os.path.join(work, "state.mem"), [pattern.state for pattern in patterns])

    with open(os.path.join(work, "capture_setup.svh"), "w") as handle:
        handle.write("localparam int PATTERNS   = %d;\n" % len(patterns))
        handle.write("localparam int STATE_BITS = %d;\n" % layout.bits)
        handle.write("localparam int MODES      = %d;\n" % modes)
    with open(os.path.join(work, "capture_state.svh"), "w") as handle:
        handle.write("task automatic deposit(input logic [STATE_BITS-1:0] state);\n")
        for index, name in enumerate(names):
            handle.write("    dut.%s = state[%d];\n" % (name, index))
        handle.write("endtask\n\n")
        handle.write("task automatic read_back(output logic [STATE_BITS-1:0] state);\n")
        for index, name in enumerate(names):
            handle.write("    state[%d] = dut.%s;\n" % (index, name))
        handle.write("endtask\n")


def sram_models(work):
    """Run-time copies of the kit's macro models under a name of their
    own, so that the wrappers can take the kit's names."""
    _, srams = kit_paths()
    sources = [os.path.join(srams, name) for name in SRAM_CORES]
    for macro, wrapper in SRAM_WRAPPERS.items():
        path = os.path.join(srams, macro + ".v")
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (path, error))
        renamed, count = re.subn(r"^module\s+%s\b" % macro, "module %s_kit" % macro, text, flags=re.M)
        if count != 1:
            raise CheckError("%s: %d module headers named %s" % (path, count, macro))
        copy = os.path.join(work, macro + "_kit.v")
        with open(copy, "w") as handle:
            handle.write(renamed)
        if not os.path.exists(wrapper):
            raise CheckError("missing %s" % wrapper)
        sources += [copy, wrapper]
    for path in sources:
        if not os.path.exists(path):
            raise CheckError("missing %s" % path)
    return sources


def kit_references(work):
    """Run-time copies of the kit's macro models under a second name, the
    reference that the comparison sets beside each wrapper."""
    _, srams = kit_paths()
    copies = []
    for macro in SRAM_WRAPPERS:
        path = os.path.join(srams, macro + ".v")
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError("cannot read %s: %s" % (path, error))
        renamed, count = re.subn(r"^module\s+%s\b" % macro, "module %s_reference" % macro, text, flags=re.M)
        if count != 1:
            raise CheckError("%s: %d module headers named %s" % (path, count, macro))
        copy = os.path.join(work, macro + "_reference.v")
        with open(copy, "w") as handle:
            handle.write(renamed)
        copies.append(copy)
    return copies


def kit_cells(work):
    """The kit's primitives and its cells with delayed flop outputs."""
    return [path for path in cell_models(work) if "sg13g2_sram" not in path]


def modes_of(rtl_files, override):
    if override:
        return override
    top = [path for path in rtl_files if os.path.basename(path) == "awg.v"]
    if len(top) != 1:
        raise CheckError("the RTL list holds %d files awg.v" % len(top))
    for line in read_lines(top[0]):
        found = re.match(r"^\s*parameter\s+MODES\s*=\s*(\d+)", line)
        if found:
            return int(found.group(1))
    raise CheckError("%s sets no MODES" % top[0])


def design_sources(design, rtl):
    if rtl:
        files = rtl
    else:
        try:
            with open(design) as handle:
                files = json.load(handle)["files"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckError("cannot read the file list of %s: %s" % (design, error))
    files = [path if os.path.isabs(path) else os.path.join(ROOT, path) for path in files]
    for path in files:
        if not os.path.exists(path):
            raise CheckError("missing RTL file %s" % path)
    return files


# ---------------------------------------------------------------
# Logs
# ---------------------------------------------------------------
def check_models(path, status):
    """Cases of the SRAM model bench, which must all hold."""
    cases = 0
    failed = []
    done = None
    for line in read_lines(path):
        if line.startswith("MODEL ok "):
            cases += 1
        elif line.startswith("MODEL FAIL "):
            cases += 1
            failed.append(line[len("MODEL FAIL "):])
        elif line.startswith("MODEL done "):
            done = int(line.split()[2])
        elif line.startswith("MODEL"):
            raise CheckError("%s: unparsed: %s" % (path, line))
    if done is None or status != 0:
        raise CheckError("the SRAM model bench did not finish (exit code %d, log %s)" % (status, path))
    if failed or done:
        raise CheckError("SRAM models: %s" % "; ".join(failed))
    if cases == 0:
        raise CheckError("the SRAM model bench ran no case (log %s)" % path)
    return cases


def parse_compare_log(path, status, seed):
    """Counts, gaps and differences of the model comparison."""
    ports = {}
    gaps = []
    differences = []
    done = None
    for number, line in enumerate(read_lines(path), 1):
        found = COMPARE_LINE.match(line)
        if not found:
            if line.startswith("COMPARE"):
                raise CheckError("%s line %d: unparsed: %s" % (path, number, line))
            continue
        kind, rest = found.group(1), found.group(2)
        fields = rest.split()
        try:
            if kind == "setup":
                wanted = [seed, COMPARE_PRELOAD, COMPARE_KNOWN_EDGES, COMPARE_RULE_EDGES]
                if [int(field) for field in fields] != wanted:
                    raise CheckError("the comparison bench runs seed, preload, known and rule edges %s, "
                                     "the driver %s" % (" ".join(fields), wanted))
            elif kind in ("known", "rules"):
                names = COMPARE_KNOWN if kind == "known" else COMPARE_RULES
                if fields[0] not in COMPARE_PORTS or len(fields) != len(names) + 1:
                    raise ValueError
                ports.setdefault(fields[0], {})[kind] = dict(zip(names, map(int, fields[1:])))
            elif kind == "gap":
                if len(fields) != 5:
                    raise ValueError
                gaps.append({"macro": fields[0], "cause": fields[1], "events": int(fields[2]),
                             "words": int(fields[3]), "first": int(fields[4])})
            elif kind == "FAIL":
                differences.append(rest)
            else:
                done = int(fields[0])
        except (ValueError, IndexError):
            raise CheckError("%s line %d: unparsed: %s" % (path, number, line))
    if done is None:
        raise CheckError("the comparison bench did not reach its end (exit code %d, log %s)" % (status, path))
    if status != 0:
        raise CheckError("the comparison bench exited with code %d (log %s)" % (status, path))
    for port in COMPARE_PORTS:
        if sorted(ports.get(port, {})) != ["known", "rules"]:
            raise CheckError("the comparison bench gave no counts for both phases of %s (log %s)" % (port, path))
    counted = sum(ports[port][kind]["differences"] for port in COMPARE_PORTS for kind in ("known", "rules"))
    if counted != done:
        raise CheckError("the comparison bench counts %d differences by port and %d in all" % (counted, done))
    return {"ports": ports, "gaps": gaps, "differences": differences, "done": done, "log": path}


def parse_netlist_log(path, patterns, layout, status):
    unloads = {}
    strobes = {}
    done = None
    for number, line in enumerate(read_lines(path), 1):
        found = NETLIST_LINE.match(line)
        if not found:
            if line.startswith("CAPTURE"):
                raise CheckError("%s line %d: unparsed: %s" % (path, number, line))
            continue
        kind, rest = found.group(1), found.group(2).split()
        if kind == "error":
            raise CheckError("netlist bench: %s" % " ".join(rest))
        if kind == "ports":
            if rest != [str(PORT_BITS), str(OUTPUT_BITS)]:
                raise CheckError("the netlist bench has %s input and output bits, the driver %d and %d"
                                 % (" and ".join(rest), PORT_BITS, OUTPUT_BITS))
        elif kind == "strobe":
            try:
                key, bits = (int(rest[0]), int(rest[1])), rest[2].translate(UNKNOWN)
            except (ValueError, IndexError):
                key, bits = None, ""
            if len(rest) != 3 or len(bits) != OUTPUT_BITS or key in strobes:
                raise CheckError("%s line %d: unparsed: %s" % (path, number, line[:80]))
            strobes[key] = bits
        elif kind == "unload":
            pattern, chain, bits = int(rest[0]), int(rest[1]), rest[2]
            if (pattern, chain) in unloads:
                raise CheckError("%s line %d: pattern %d chain %d twice" % (path, number, pattern, chain))
            samples = bits[-layout.length:][::-1]
            if len(samples) != layout.length:
                raise CheckError("%s line %d: %d samples, expected %d" % (path, number, len(samples), layout.length))
            unloads[(pattern, chain)] = samples
        else:
            done = int(rest[0])
    if done is None:
        raise CheckError("the netlist run did not reach its end (exit code %d, log %s)" % (status, path))
    if status != 0:
        raise CheckError("the netlist run exited with code %d (log %s)" % (status, path))
    if done != len(patterns):
        raise CheckError("the netlist run gave %d patterns, not %d" % (done, len(patterns)))
    missing = [(p, c) for p in range(len(patterns)) for c in range(CHAINS) if (p, c) not in unloads]
    if missing:
        raise CheckError("the netlist run lacks unloads %s" % missing[:4])
    wanted = set((pattern.number, edge) for pattern in patterns for edge in range(pattern.edges))
    if set(strobes) != wanted:
        raise CheckError("the netlist run strobed the outputs at %d capture edges, not at %d"
                         % (len(strobes), len(wanted)))
    return unloads, strobes


def parse_rtl_log(path, patterns, layout, status):
    states = {}
    deposits = {}
    outputs = {}
    between = {}
    done = None
    for number, line in enumerate(read_lines(path), 1):
        found = RTL_LINE.match(line)
        if not found:
            if line.startswith("PREDICT"):
                raise CheckError("%s line %d: unparsed: %s" % (path, number, line))
            continue
        kind, rest = found.group(1), found.group(2).split()
        if kind == "error":
            raise CheckError("RTL bench: %s" % " ".join(rest))
        if kind == "setup":
            if rest != [str(PORT_BITS), str(layout.bits), str(OUTPUT_BITS)]:
                raise CheckError("the RTL bench has %s port, state and output bits, the driver %d, %d and %d"
                                 % (", ".join(rest), PORT_BITS, layout.bits, OUTPUT_BITS))
        elif kind in ("outputs", "between"):
            try:
                key, bits = (int(rest[0]), int(rest[1])), rest[2].translate(UNKNOWN)
            except (ValueError, IndexError):
                key, bits = None, ""
            size = OUTPUT_BITS if kind == "outputs" else layout.bits
            table = outputs if kind == "outputs" else between
            if len(rest) != 3 or len(bits) != size or key in table:
                raise CheckError("%s line %d: unparsed: %s" % (path, number, line[:80]))
            table[key] = bits if kind == "outputs" else bits[::-1]
        elif kind == "deposit":
            deposits[int(rest[0])] = rest[1][::-1]
        elif kind == "state":
            bits = rest[1][::-1]
            if len(bits) != layout.bits:
                raise CheckError("%s line %d: %d state bits" % (path, number, len(bits)))
            states[int(rest[0])] = bits
        else:
            done = int(rest[0])
    if done is None:
        unmapped = unmapped_registers(path)
        if unmapped:
            raise CheckError("%d chain flops name no register of the RTL, first %s (log %s)"
                             % (len(unmapped), ", ".join(unmapped[:4]), path))
        raise CheckError("the RTL run did not reach its end (exit code %d, log %s)" % (status, path))
    if status != 0:
        raise CheckError("the RTL run exited with code %d (log %s)" % (status, path))
    if sorted(states) != list(range(len(patterns))) or sorted(deposits) != list(range(len(patterns))):
        raise CheckError("the RTL run gave states for %d and deposits for %d of %d patterns"
                         % (len(states), len(deposits), len(patterns)))
    wanted = set((pattern.number, edge) for pattern in patterns for edge in range(pattern.edges))
    if set(outputs) != wanted or set(between) != set(key for key in wanted if key[1] > 0):
        raise CheckError("the RTL run gave outputs at %d and states between edges at %d of %d capture edges"
                         % (len(outputs), len(between), len(wanted)))
    return states, deposits, outputs, between


def unmapped_registers(path):
    """Registers of the generated deposit lines that the simulator could
    not find, from the errors in its log."""
    state = os.path.join(os.path.dirname(path), "capture_state.svh")
    lines = read_lines(state)
    names = []
    for line in read_lines(path):
        found = re.search(r"capture_state\.svh:(\d+):.*error", line)
        if found and int(found.group(1)) <= len(lines):
            target = re.search(r"dut\.([^\s;]+)", lines[int(found.group(1)) - 1])
            if target and target.group(1) not in names:
                names.append(target.group(1))
    return names


# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
def check_deposits(deposits, patterns, layout, names):
    """Every register read back right after the deposit holds its bit, so
    every name reached a register bit of the RTL."""
    for pattern in patterns:
        read = deposits[pattern.number]
        wrong = [names[index] for index in range(layout.bits)
                 if read[index] != str(pattern.state[index])]
        if wrong:
            raise CheckError("pattern %d: %d RTL registers do not keep a deposited bit, first %s"
                             % (pattern.number, len(wrong), ", ".join(wrong[:4])))


def compare(unloads, states, patterns, layout, names, next_filler):
    results = []
    failures = []
    for pattern in patterns:
        predicted = states[pattern.number]
        compared = unknown = filler = changed = 0
        mismatches = []
        unloaded = [None] * layout.bits
        for chain in range(CHAINS):
            length = layout.chain_length(chain)
            samples = unloads[(pattern.number, chain)]
            out = layout.order[chain]["out_inverted"]
            last = layout.polarity[(chain, length - 1)]
            for sample in range(layout.length):
                seen = samples[sample]
                if sample < length:
                    position = length - 1 - sample
                    index = layout.index[(chain, position)]
                    if seen in "01":
                        seen = str(int(seen) ^ out ^ last ^ layout.flip[(chain, position)])
                    unloaded[index] = seen
                    expected = predicted[index]
                    if expected not in "01":
                        unknown += 1
                        continue
                    compared += 1
                    changed += expected != str(pattern.state[index])
                    if seen != expected:
                        mismatches.append((chain, "%s netlist %s RTL %s" % (names[index], seen, expected)))
                else:
                    # The next load's filler leaves the chain after it.
                    bit = next_filler(pattern.number, chain)[sample - length]
                    expected = str(bit ^ out ^ last)
                    filler += 1
                    if seen != expected:
                        mismatches.append((chain, "filler bit %d netlist %s shifted %s"
                                           % (sample - length, seen, expected)))
        known = [name for name in pattern.expect_unknown
                 if unloaded[layout.index[layout.locate(name)]] in "01"]
        predicted_known = [name for name in pattern.expect_unknown
                           if predicted[layout.index[layout.locate(name)]] in "01"]
        if known:
            failures.append("pattern %d (%s): %d bits unload known where the collision must leave X, "
                            "first %s" % (pattern.number, pattern.kind, len(known), ", ".join(known[:3])))
        if predicted_known:
            failures.append("pattern %d (%s): the RTL knows %d bits that the collision must leave X"
                            % (pattern.number, pattern.kind, len(predicted_known)))
        if mismatches:
            by_chain = {}
            for chain, _ in mismatches:
                by_chain[chain] = by_chain.get(chain, 0) + 1
            ranked = sorted(by_chain.items(), key=lambda item: (-item[1], item[0]))
            failures.append("pattern %d (%s): %d mismatches, by chain %s, first %s"
                            % (pattern.number, pattern.kind, len(mismatches),
                               " ".join("%d:%d" % item for item in ranked),
                               "; ".join(text for _, text in mismatches[:3])))
        netlist_unknown = sum(1 for value in unloaded if value not in "01")
        results.append({"pattern": pattern, "compared": compared, "unknown": unknown,
                        "filler": filler, "changed": changed, "mismatches": len(mismatches),
                        "netlist_unknown": netlist_unknown,
                        "landed_unknown": len(pattern.expect_unknown) - len(known)})
    return results, failures


def predicted_scan_out(layout, state):
    """scan_out[7] to scan_out[0] from the RTL state: the last flop of each
    chain, through the polarity of its link to the port."""
    bits = []
    for chain in reversed(range(CHAINS)):
        length = layout.chain_length(chain)
        value = state[layout.index[(chain, length - 1)]]
        if value not in "01":
            bits.append("X")
            continue
        flop = layout.order[chain]["flops"][length - 1]
        bits.append(str(int(value) ^ layout.order[chain]["out_inverted"] ^ flop["complement"]))
    return "".join(bits)


def compare_outputs(strobes, outputs, between, patterns, layout, results, failures):
    """Outputs of the netlist at each capture strobe against the RTL's.
    Bits that the prediction leaves unknown are don't care."""
    names = port_bit_names(OUTPUTS)
    unknown_ports = {}
    for pattern, result in zip(patterns, results):
        compared = unknown = 0
        mismatches = []
        for edge in range(pattern.edges):
            key = (pattern.number, edge)
            state = "".join(str(bit) for bit in pattern.state) if edge == 0 else between[key]
            scan_out = predicted_scan_out(layout, state)
            expected = outputs[key][:-len(scan_out)] + scan_out
            seen = strobes[key]
            for bit, (want, got) in enumerate(zip(expected, seen)):
                if want not in "01":
                    unknown += 1
                    port = re.sub(r"\[\d+\]$", "", names[bit])
                    unknown_ports[port] = unknown_ports.get(port, 0) + 1
                    continue
                compared += 1
                if got != want:
                    mismatches.append("edge %d %s netlist %s RTL %s" % (edge, names[bit], got, want))
        result["outputs_compared"] = compared
        result["outputs_unknown"] = unknown
        result["output_mismatches"] = len(mismatches)
        if mismatches:
            failures.append("pattern %d (%s): %d output mismatches, first %s"
                            % (pattern.number, pattern.kind, len(mismatches), "; ".join(mismatches[:3])))
    ranked = sorted(unknown_ports.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join("%s %d" % item for item in ranked) or "none"


def unknown_summary(states, patterns, names):
    """Registers with bits that the prediction leaves unknown, over all
    patterns, most first."""
    counts = {}
    for pattern in patterns:
        for index, value in enumerate(states[pattern.number]):
            if value not in "01":
                register = re.sub(r"\[\d+\]$", "", names[index])
                counts[register] = counts.get(register, 0) + 1
    ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join("%s %d" % item for item in ranked) or "none"


# ---------------------------------------------------------------
# Pattern view
# ---------------------------------------------------------------
def port_bit_names(ports):
    """Bit names of a port list, most significant first, as the view
    names them."""
    names = []
    for name, width in ports:
        if width == 1:
            names.append(name)
        else:
            names += ["%s[%d]" % (name, bit) for bit in reversed(range(width))]
    return names


class ViewReader:
    """Records of a pattern view in order, comment lines skipped."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                self.lines = handle.read().split("\n")
        except OSError as error:
            raise CheckError("cannot read the pattern view %s: %s" % (path, error))
        self.path = path
        self.number = 0

    def fail(self, why):
        raise CheckError("%s line %d: %s" % (self.path, self.number, why))

    def next(self, keyword, count=None):
        """Fields after the keyword, which must number `count` if given."""
        while self.number < len(self.lines):
            text = self.lines[self.number]
            self.number += 1
            if text.startswith("#"):
                continue
            fields = text.split(" ")
            if fields[0] != keyword:
                self.fail("expected '%s', found: %s" % (keyword, text[:80]))
            if "" in fields or (count is not None and len(fields) != count + 1):
                self.fail("unparsed '%s' record: %s" % (keyword, text[:80]))
            return fields[1:]
        self.fail("the view ends before '%s'" % keyword)

    def integer(self, text):
        if not re.match(r"^\d+$", text):
            self.fail("not a number: %s" % text[:40])
        return int(text)

    def bits(self, text, size, what, allowed):
        if len(text) != size:
            self.fail("%s has %d bits, expected %d" % (what, len(text), size))
        if text.strip(allowed):
            self.fail("%s holds a bit other than %s" % (what, " or ".join(allowed)))
        return text

    def rest(self):
        for text in self.lines[self.number:]:
            self.number += 1
            if text.strip():
                self.fail("text after 'end': %s" % text[:80])


def read_view(path):
    """The whole pattern view; any record out of place or unparsed fails."""
    reader = ViewReader(path)
    view = {"path": path}
    if reader.next("view", 1) != ["1"]:
        reader.fail("unknown view version")
    view["netlist"] = reader.next("netlist", 1)[0]
    view["seed"] = reader.next("seed", 1)[0]
    length = reader.integer(reader.next("shift", 1)[0])
    view["length"] = length
    if reader.integer(reader.next("chains", 1)[0]) != CHAINS:
        reader.fail("the view has no %d chains" % CHAINS)
    view["chains"] = []
    for chain in range(CHAINS):
        number, clock, size = reader.next("chain", 3)
        if reader.integer(number) != chain:
            reader.fail("chain %s out of order" % number)
        size = reader.integer(size)
        if not 0 < size <= length:
            reader.fail("chain %d has %d cells, the shift is %d" % (chain, size, length))
        cells = [reader.next("cell", 1)[0] for _ in range(size)]
        view["chains"].append({"clock": clock, "cells": cells})
    if max(len(chain["cells"]) for chain in view["chains"]) != length:
        reader.fail("the shift length %d is not the longest chain's" % length)
    for kind, ports in (("inputs", INPUTS), ("outputs", OUTPUTS)):
        size = sum(width for _, width in ports)
        fields = reader.next(kind, size + 1)
        names = fields[1:]
        if reader.integer(fields[0]) != size or sorted(names) != sorted(port_bit_names(ports)):
            reader.fail("the %s are not the %d bits of %s" % (kind, size, ", ".join(name for name, _ in ports)))
        view[kind] = names
    count = reader.integer(reader.next("patterns", 1)[0])
    if count < 1:
        reader.fail("no patterns")
    view["patterns"] = []
    for number in range(count):
        fields = reader.next("pattern")
        if len(fields) < 2 or reader.integer(fields[0]) != number:
            reader.fail("pattern %d expected" % number)
        if fields[1:] == ["clock"]:
            pattern = {"kind": "clock", "resets": (1, 1)}
        elif len(fields) == 4 and fields[1] == "reset" and fields[2] in ("0", "1") and fields[3] in ("0", "1"):
            pattern = {"kind": "reset %s %s" % (fields[2], fields[3]), "resets": (int(fields[2]), int(fields[3]))}
        else:
            reader.fail("pattern %d has an unknown kind: %s" % (number, " ".join(fields[1:])[:40]))
        pattern["loads"] = []
        for chain in range(CHAINS):
            where, bits = reader.next("load", 2)
            if reader.integer(where) != chain:
                reader.fail("load of chain %s out of order in pattern %d" % (where, number))
            bits = reader.bits(bits, length, "load %d of pattern %d" % (chain, number), "01")
            filler = length - len(view["chains"][chain]["cells"])
            if "1" in bits[:filler]:
                reader.fail("load %d of pattern %d has a filler bit of 1" % (chain, number))
            pattern["loads"].append(bits)
        pattern["ports"] = reader.bits(reader.next("ports", 1)[0], PORT_BITS, "ports of pattern %d" % number, "01")
        pattern["strobe"] = reader.bits(reader.next("strobe", 1)[0], OUTPUT_BITS,
                                        "strobe of pattern %d" % number, "01X")
        pattern["unloads"] = []
        for chain in range(CHAINS):
            where, bits = reader.next("unload", 2)
            if reader.integer(where) != chain:
                reader.fail("unload of chain %s out of order in pattern %d" % (where, number))
            pattern["unloads"].append(reader.bits(bits, length, "unload %d of pattern %d" % (chain, number), "01X"))
        view["patterns"].append(pattern)
    cycles = reader.integer(reader.next("cycles", 1)[0])
    if cycles != 1 + count * (length + 1) + length:
        reader.fail("%d tester cycles, the sequence has %d" % (cycles, 1 + count * (length + 1) + length))
    view["cycles"] = cycles
    tester_time = reader.next("time_us", 1)[0]
    if tester_time != "%.6g" % (cycles * 0.04):
        reader.fail("tester time %s us, the cycles give %.6g" % (tester_time, cycles * 0.04))
    reader.next("end", 0)
    reader.rest()
    return view


def check_view_netlist(view, netlist, order, report):
    """The view must name this netlist and list its traced chains."""
    named = view["netlist"] if os.path.isabs(view["netlist"]) else os.path.join(ROOT, view["netlist"])
    if os.path.realpath(named) != os.path.realpath(netlist):
        raise CheckError("the view was written for %s, not for %s" % (view["netlist"], netlist))
    for chain in range(CHAINS):
        cells = view["chains"][chain]["cells"]
        traced = [flop["name"].lstrip("\\") for flop in order[chain]["flops"]]
        if view["chains"][chain]["clock"] != report[chain]["clock"]:
            raise CheckError("chain %d is on %s in the view and on %s in the chain report"
                             % (chain, view["chains"][chain]["clock"], report[chain]["clock"]))
        if len(cells) != len(traced):
            raise CheckError("chain %d has %d cells in the view and %d in the netlist"
                             % (chain, len(cells), len(traced)))
        for position, (cell, flop) in enumerate(zip(cells, traced)):
            if cell != flop:
                raise CheckError("chain %d differs at cell %d: %s in the view, %s in the netlist"
                                 % (chain, position, cell, flop))


def write_view_inputs(work, view):
    """The bench's setup, loads, port values and pattern kinds."""
    length = view["length"]
    index = {name: position for position, name in enumerate(view["inputs"])}
    order = [index[name] for name in port_bit_names(INPUTS)]
    with open(os.path.join(work, "view_setup.svh"), "w") as handle:
        handle.write("localparam int PATTERNS = %d;\n" % len(view["patterns"]))
        handle.write("localparam int LENGTH   = %d;\n" % length)
    with open(os.path.join(work, "view_load.mem"), "w") as handle:
        for pattern in view["patterns"]:
            for bits in pattern["loads"]:
                handle.write(bits[::-1] + "\n")
        for chain in range(CHAINS):
            handle.write("0" * length + "\n")
    with open(os.path.join(work, "view_ports.mem"), "w") as handle:
        for pattern in view["patterns"]:
            handle.write("".join(pattern["ports"][position] for position in order) + "\n")
    with open(os.path.join(work, "view_kinds.mem"), "w") as handle:
        for pattern in view["patterns"]:
            if pattern["kind"] == "clock":
                handle.write("100\n")
            else:
                handle.write("0%d%d\n" % pattern["resets"])


def parse_view_log(path, view, status):
    strobes = {}
    unloads = {}
    done = None
    length = view["length"]
    count = len(view["patterns"])
    for number, line in enumerate(read_lines(path), 1):
        found = VIEW_LINE.match(line)
        if not found:
            if line.startswith("VIEW"):
                raise CheckError("%s line %d: unparsed: %s" % (path, number, line[:80]))
            continue
        kind, rest = found.group(1), found.group(2).split()
        try:
            if kind == "error":
                raise CheckError("view bench: %s" % " ".join(rest))
            if kind == "setup":
                if [int(field) for field in rest] != [PORT_BITS, OUTPUT_BITS, length, count]:
                    raise CheckError("the view bench has ports, outputs, shift and patterns %s, the driver %d %d %d %d"
                                     % (" ".join(rest), PORT_BITS, OUTPUT_BITS, length, count))
            elif kind == "strobe":
                pattern, bits = int(rest[0]), rest[1].translate(UNKNOWN)
                if len(rest) != 2 or len(bits) != OUTPUT_BITS or pattern in strobes or pattern >= count:
                    raise ValueError
                strobes[pattern] = bits
            elif kind == "unload":
                pattern, chain, bits = int(rest[0]), int(rest[1]), rest[2].translate(UNKNOWN)
                if len(rest) != 3 or len(bits) != length or (pattern, chain) in unloads or pattern >= count \
                        or chain >= CHAINS:
                    raise ValueError
                unloads[(pattern, chain)] = bits[::-1]
            else:
                if len(rest) != 1:
                    raise ValueError
                done = int(rest[0])
        except (ValueError, IndexError):
            raise CheckError("%s line %d: unparsed: %s" % (path, number, line[:80]))
    if done is None:
        raise CheckError("the view run did not reach its end (exit code %d, log %s)" % (status, path))
    if status != 0:
        raise CheckError("the view run exited with code %d (log %s)" % (status, path))
    if done != count:
        raise CheckError("the view run gave %d patterns, not %d" % (done, count))
    missing = ["strobe %d" % p for p in range(count) if p not in strobes]
    missing += ["unload %d %d" % (p, c) for p in range(count) for c in range(CHAINS) if (p, c) not in unloads]
    if missing:
        raise CheckError("the view run lacks %d records, first %s" % (len(missing), ", ".join(missing[:4])))
    return strobes, unloads


def compare_view(view, order, strobes, unloads):
    """Every known bit of the view against the netlist; X in the view is
    don't care, X in the netlist against a known bit a mismatch."""
    length = view["length"]
    index = {name: position for position, name in enumerate(view["outputs"])}
    names = port_bit_names(OUTPUTS)
    order_out = [index[name] for name in names]
    totals = {"unload": [0, 0], "strobe": [0, 0]}
    mismatches = []
    for number, pattern in enumerate(view["patterns"]):
        expected = "".join(pattern["strobe"][position] for position in order_out)
        seen = strobes[number]
        known = OUTPUT_BITS - expected.count("X")
        totals["strobe"][0] += known
        totals["strobe"][1] += OUTPUT_BITS - known
        if seen != expected:
            for bit, (want, got) in enumerate(zip(expected, seen)):
                if want != "X" and want != got:
                    mismatches.append({"pattern": number, "kind": pattern["kind"], "record": "strobe",
                                       "where": names[bit], "view": want, "netlist": got})
        for chain in range(CHAINS):
            expected = pattern["unloads"][chain]
            seen = unloads[(number, chain)]
            known = length - expected.count("X")
            totals["unload"][0] += known
            totals["unload"][1] += length - known
            if seen == expected:
                continue
            flops = order[chain]["flops"]
            for cycle, (want, got) in enumerate(zip(expected, seen)):
                if want != "X" and want != got:
                    if cycle < len(flops):
                        where = "chain %d cycle %d (%s)" % (chain, cycle, flops[len(flops) - 1 - cycle]["name"].lstrip("\\"))
                    else:
                        where = "chain %d cycle %d (filler)" % (chain, cycle)
                    mismatches.append({"pattern": number, "kind": pattern["kind"], "record": "unload",
                                       "chain": chain, "where": where, "view": want, "netlist": got})
    return totals, mismatches


def run_view(arguments, work):
    """The view's whole sequence on the netlist, against its expected bits."""
    report = read_report(arguments.report)
    instances, aliases = read_netlist(arguments.netlist)
    order, _, _ = trace_chains(instances, aliases, report)
    view = read_view(arguments.view)
    check_view_netlist(view, arguments.netlist, order, report)
    write_view_inputs(work, view)

    begun = time.time()
    log = os.path.join(work, "view.log")
    status = simulate(arguments.simulator.replace("{top}", "awg_view_tb"),
                      kit_cells(work) + sram_models(work) + [os.path.abspath(arguments.netlist), VIEW_BENCH],
                      [], log, arguments.timeout, work)
    strobes, unloads = parse_view_log(log, view, status)
    seconds = time.time() - begun
    totals, mismatches = compare_view(view, order, strobes, unloads)
    return {"view": view, "totals": totals, "mismatches": mismatches, "seconds": seconds, "log": log}


def report_view(run, arguments, model_cases, start):
    view = run["view"]
    patterns = view["patterns"]
    label = arguments.part or arguments.view
    resets = sum(1 for pattern in patterns if pattern["kind"] != "clock")
    totals = run["totals"]
    mismatches = run["mismatches"]
    by_record = {"unload": 0, "strobe": 0}
    unknown = {"unload": 0, "strobe": 0}
    for mismatch in mismatches:
        by_record[mismatch["record"]] += 1
        unknown[mismatch["record"]] += mismatch["netlist"] == "X"
    print("capture SRAM models: %d cases hold" % model_cases)
    print("capture view: %s, netlist %s, seed %s, %d patterns (%d reset, %d clock), shift %d, %d tester cycles"
          % (view["path"], view["netlist"], view["seed"], len(patterns), resets, len(patterns) - resets,
             view["length"], view["cycles"]))
    for record in ("unload", "strobe"):
        print("capture view %s: %d bits compared, %d don't care, %d mismatches (%d of them X in the netlist)"
              % (record, totals[record][0], totals[record][1], by_record[record], unknown[record]))
    for mismatch in mismatches[:16]:
        print("capture view mismatch: pattern %d (%s) %s %s: view %s netlist %s"
              % (mismatch["pattern"], mismatch["kind"], mismatch["record"], mismatch["where"],
                 mismatch["view"], mismatch["netlist"]))
    seconds = time.time() - start
    print("capture view runs: netlist %.1f s, all %.1f s" % (run["seconds"], seconds))
    if mismatches:
        failed = sorted(set(mismatch["pattern"] for mismatch in mismatches))
        first = mismatches[0]
        print("capture view FAIL: %s: %d mismatched bit%s (unload %d, strobe %d) in %d of %d patterns, first pattern %d "
              "%s %s, %.1f s (log %s)"
              % (label, len(mismatches), "" if len(mismatches) == 1 else "s", by_record["unload"], by_record["strobe"],
                 len(failed), len(patterns),
                 first["pattern"], first["record"], first["where"], seconds, run["log"]))
        return 1
    print("capture view PASS: %s: %d patterns, %d unload and %d strobe bits compared, no mismatch, %.1f s (log %s)"
          % (label, len(patterns), totals["unload"][0], totals["strobe"][0], seconds, run["log"]))
    return 0


# ---------------------------------------------------------------
# Runs
# ---------------------------------------------------------------
def run_models(arguments, work, collision_off):
    """The SRAM model bench; each of its cases must hold."""
    log = os.path.join(work, "models.log")
    plusargs = ["+sram_collision_off"] if collision_off else []
    status = simulate(arguments.simulator.replace("{top}", "sram_model_tb"),
                      sram_models(work) + [MODEL_BENCH], plusargs, log, arguments.timeout, work)
    return check_models(log, status)


def run_compare(arguments, work):
    """Each wrapper beside the kit's model on the same seeded accesses."""
    with open(os.path.join(work, "sram_compare_setup.svh"), "w") as handle:
        handle.write("localparam int SEED        = %d;\n" % arguments.seed)
        handle.write("localparam int KNOWN_EDGES = %d;\n" % COMPARE_KNOWN_EDGES)
        handle.write("localparam int RULE_EDGES  = %d;\n" % COMPARE_RULE_EDGES)
        if arguments.ignore_mask:
            handle.write("`define SRAM_COMPARE_MASK_IGNORED\n")
    log = os.path.join(work, "compare.log")
    status = simulate(arguments.simulator.replace("{top}", "sram_compare_tb"),
                      sram_models(work) + kit_references(work) + [COMPARE_BENCH], [], log, arguments.timeout, work)
    return parse_compare_log(log, status, arguments.seed)


def report_compare(result, arguments, start):
    ports = result["ports"]
    for port in COMPARE_PORTS:
        known, rules = ports[port]["known"], ports[port]["rules"]
        print("capture SRAM compare %s: %d edges with known inputs, %d words compared (%d known after the "
              "preload), %d reads, %d writes (%d partly masked), %d differences"
              % (port, known["edges"], known["words"], known["known"], known["reads"], known["writes"],
                 known["masked"], known["differences"]))
        print("capture SRAM compare %s: %d edges with the rules, %d words compared, unknown read data by "
              "enable %d, address %d, collision %d, array %d, the kit known in %d and unknown too in %d, "
              "%d differences"
              % (port, rules["edges"], rules["words"], rules["enable"], rules["address"], rules["collision"],
                 rules["array"], rules["kit_known"], rules["kit_unknown"], rules["differences"]))
    for gap in result["gaps"]:
        print("capture SRAM compare gap: %s, %s rule: %d writes left %d words known that a certain write "
              "of the same edge wrote, first at edge %d"
              % (gap["macro"], gap["cause"], gap["events"], gap["words"], gap["first"]))
    for line in result["differences"][:16]:
        print("capture SRAM compare difference: %s" % line)
    print("capture SRAM compare run: %.1f s" % (time.time() - start))

    if result["done"]:
        print("capture FAIL: SRAM compare: %d differences, %s; first %s (log %s)"
              % (result["done"], " ".join("%s %d" % (port, ports[port]["known"]["differences"]
                                                     + ports[port]["rules"]["differences"])
                                          for port in COMPARE_PORTS),
                 result["differences"][0] if result["differences"] else "not printed", result["log"]))
        return 1

    # Each port must have seen every kind of access and rule
    idle = []
    for port in COMPARE_PORTS:
        known, rules = ports[port]["known"], ports[port]["rules"]
        kinds = ["known", "reads", "writes", "masked"]
        idle += ["%s %s" % (port, kind) for kind in kinds if known[kind] == 0]
        kinds = ["enable", "address", "array", "kit_known"] + (["collision"] if port.startswith("2P") else [])
        idle += ["%s %s cases" % (port, kind) for kind in kinds if rules[kind] == 0]
    if idle:
        print("capture FAIL: SRAM compare: no %s (log %s)" % (", ".join(idle), result["log"]))
        return 1

    words = sum(ports[port][kind]["words"] for port in COMPARE_PORTS for kind in ("known", "rules"))
    gaps = sum(gap["words"] for gap in result["gaps"])
    print("capture PASS: SRAM compare: %d words on %d ports equal to the kit's or unknown by a rule, "
          "%d words left known against the whole-array rule (gaps above), seed %d (log %s)"
          % (words, len(COMPARE_PORTS), gaps, arguments.seed, result["log"]))
    return 0


def run_capture(arguments, work):
    """Both benches on one part, and the comparison of their unloads."""
    chains = read_report(arguments.report)
    instances, aliases = read_netlist(arguments.trace or arguments.netlist)
    order, off_chain, notes = trace_chains(instances, aliases, chains)
    names = rtl_names(order)
    layout = Layout(order)
    rtl_files = design_sources(arguments.design, arguments.rtl)
    modes = modes_of(rtl_files, arguments.modes)
    patterns = make_patterns(layout, arguments.patterns, arguments.seed)
    write_inputs(work, layout, patterns, names, modes)

    models = kit_cells(work) + sram_models(work)
    plusargs = ["+patterns=%d" % len(patterns), "+length=%d" % layout.length]
    if arguments.no_collision_rule:
        plusargs.append("+sram_collision_off")

    begun = time.time()
    log = os.path.join(work, "netlist.log")
    status = simulate(arguments.simulator.replace("{top}", "awg_capture_tb"),
                      models + [os.path.abspath(arguments.netlist), NETLIST_BENCH],
                      plusargs, log, arguments.timeout, work)
    unloads, strobes = parse_netlist_log(log, patterns, layout, status)
    netlist_seconds = time.time() - begun

    begun = time.time()
    log = os.path.join(work, "rtl.log")
    status = simulate(arguments.simulator.replace("{top}", "awg_capture_rtl_tb"),
                      models + rtl_files + [RTL_BENCH], plusargs, log, arguments.timeout, work)
    states, deposits, outputs, between = parse_rtl_log(log, patterns, layout, status)
    rtl_seconds = time.time() - begun

    check_deposits(deposits, patterns, layout, names)

    def next_filler(number, chain):
        if number + 1 < len(patterns):
            return patterns[number + 1].filler[chain]
        return [0] * (layout.length - layout.chain_length(chain))

    results, failures = compare(unloads, states, patterns, layout, names, next_filler)
    unknown_outputs = compare_outputs(strobes, outputs, between, patterns, layout, results, failures)
    return {"layout": layout, "off_chain": off_chain, "held": held_registers(off_chain),
            "notes": notes, "patterns": patterns, "results": results, "failures": failures,
            "states": states, "names": names, "modes": modes, "unknown_outputs": unknown_outputs,
            "seconds": (netlist_seconds, rtl_seconds)}


def report(run, arguments, work, model_cases, start):
    layout = run["layout"]
    print("capture chains: %s flops, longest %d, %d holding a complement, %d off-chain spares, "
          "%d of them holding RTL registers"
          % (" ".join(str(layout.chain_length(chain)) for chain in range(CHAINS)), layout.length,
             layout.complements, len(run["off_chain"]), len(run["held"])))
    print("capture SRAM models: %d cases hold" % model_cases)
    for note in run["notes"]:
        print("capture note: %s" % note)
    for register in run["held"]:
        print("capture off-chain register (unknown to the prediction): %s" % register)
    total = {"compared": 0, "unknown": 0, "filler": 0, "outputs_compared": 0, "outputs_unknown": 0,
             "output_mismatches": 0}
    for result in run["results"]:
        pattern = result["pattern"]
        for key in total:
            total[key] += result[key]
        extra = ""
        if pattern.kind == "collision":
            extra = ", word %d of u_cal0 written %d shift edges before, %d of %d landed bits X" % (
                pattern.word, pattern.shift_write, result["landed_unknown"], len(pattern.expect_unknown))
        print("capture pattern %2d %-9s edges %d: %5d compared (%4d changed by the capture), "
              "%4d don't care, %3d filler, %4d X in the netlist, %d mismatches; outputs %3d compared, "
              "%3d don't care, %d mismatches%s"
              % (pattern.number, pattern.kind, pattern.edges, result["compared"], result["changed"],
                 result["unknown"], result["filler"], result["netlist_unknown"], result["mismatches"],
                 result["outputs_compared"], result["outputs_unknown"], result["output_mismatches"], extra))
    print("capture don't care by register: %s"
          % unknown_summary(run["states"], run["patterns"], run["names"]))
    strobes = sum(pattern.edges for pattern in run["patterns"])
    print("capture outputs: %d strobes of %d bits, %d compared, %d don't care, %d mismatches"
          % (strobes, OUTPUT_BITS, total["outputs_compared"], total["outputs_unknown"], total["output_mismatches"]))
    print("capture output don't care by port: %s" % run["unknown_outputs"])
    print("capture runs: netlist %.1f s, RTL %.1f s, all %.1f s"
          % (run["seconds"][0], run["seconds"][1], time.time() - start))
    if run["failures"]:
        print("capture FAIL: %s" % "; ".join(run["failures"]))
        return 1
    patterns = run["patterns"]
    print("capture PASS: %d patterns (%d with two edges), %d bits compared, %d don't care, "
          "%d filler bits, %d output bits compared, %d don't care, MODES %d, seed %d (logs %s)"
          % (len(patterns), sum(1 for pattern in patterns if pattern.edges == 2), total["compared"],
             total["unknown"], total["filler"], total["outputs_compared"], total["outputs_unknown"],
             run["modes"], arguments.seed, work))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run scan patterns through the capture protocol on "
                                     "a netlist of awg and compare the unloads with the RTL.")
    parser.add_argument("--netlist", help="scan-stitched netlist of awg")
    parser.add_argument("--report", help="scan chain report of the flow")
    parser.add_argument("--design", help="design.json that lists the RTL files")
    parser.add_argument("--rtl", nargs="*", help="RTL files instead of the design's list")
    parser.add_argument("--modes", type=int, help="MODES of the RTL instead of its default")
    parser.add_argument("--trace", help="netlist to take the chain order from instead of --netlist")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with its options; {top} stands for the bench's top")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--patterns", type=int, default=16, help="random patterns besides the collision")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-collision-rule", action="store_true",
                        help="the SRAM models return the old word on a same-word access")
    parser.add_argument("--models-only", action="store_true", help="run the SRAM model bench alone")
    parser.add_argument("--compare-models", action="store_true",
                        help="compare each SRAM model with the kit's on random accesses, alone")
    parser.add_argument("--ignore-mask", action="store_true",
                        help="with --compare-models, the SRAM models write every bit whatever the mask")
    parser.add_argument("--view", help="run this pattern view on the netlist instead of random patterns")
    parser.add_argument("--part", default="", help="name of the part in the verdict of a view run")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    if arguments.view:
        if not (arguments.netlist and arguments.report):
            parser.error("--view needs --netlist and --report")
        if arguments.models_only or arguments.compare_models or arguments.no_collision_rule:
            parser.error("--view runs the SRAM models with every rule and takes no other run")
    elif not (arguments.models_only or arguments.compare_models) and \
            not (arguments.netlist and arguments.report and arguments.design):
        parser.error("--netlist, --report and --design are needed unless --models-only or --compare-models")
    if arguments.ignore_mask and not arguments.compare_models:
        parser.error("--ignore-mask needs --compare-models")

    start = time.time()
    try:
        if not 1 <= arguments.patterns < MAX_PATTERNS:
            raise CheckError("the benches take 1 to %d random patterns" % (MAX_PATTERNS - 1))
        if "{top}" not in arguments.simulator:
            raise CheckError("the simulator command has no {top}")
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        if arguments.compare_models:
            return report_compare(run_compare(arguments, work), arguments, start)
        # A capture run without the collision rule still checks the
        # models with it, so that the capture comparison itself must fail.
        model_cases = run_models(arguments, work, arguments.no_collision_rule and arguments.models_only)
        if arguments.models_only:
            print("capture SRAM models PASS: %d cases hold (log %s)"
                  % (model_cases, os.path.join(work, "models.log")))
            return 0
        if arguments.view:
            return report_view(run_view(arguments, work), arguments, model_cases, start)
        run = run_capture(arguments, work)
    except CheckError as error:
        if arguments.view:
            print("capture view FAIL: %s: %s, %.1f s" % (arguments.part or arguments.view, error, time.time() - start))
        else:
            print("capture FAIL: %s" % error)
        return 1
    return report(run, arguments, work, model_cases, start)


if __name__ == "__main__":
    sys.exit(main())
