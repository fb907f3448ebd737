# ---------------------------------------------------------------
# ended_mutants.py  survivors, planted faults and the operand search
# ---------------------------------------------------------------
import os
import re
import shutil
import subprocess


class SearchError(Exception):
    pass


# ---------------------------------------------------------------
# Survivors, written into a copy of the RTL
# ---------------------------------------------------------------
# Each edit is (file, text before, text after), and the text before must
# occur exactly once. The carry mutants sit in one instance of a shared
# module, so the copy gives the tree and its callers a parameter that only
# the mutated instance sets.
MUTANTS = {
    "select_term": {
        "seed": 8,
        "where": "u_axi.execute_wait",
        "change": "'transfer_write & is_cal_select' stuck at 0",
        "edits": [
            ("awg_axi.v",
             "(transfer_write & is_cal_select & ~cal_switch_request &",
             "(1'b0 & ~cal_switch_request &"),
        ],
    },
    "tie_bit10": {
        "seed": 10,
        "where": "u_calib.u_sum.tie",
        "change": "bit 10 of the low-column XOR stuck at 1",
        "edits": [
            ("awg_cal_sum.v",
             "assign tie       = &(total_sum[13:0] ^ {total_carry[13:1], 1'b0});",
             "assign tie       = &((total_sum[13:0] ^ {total_carry[13:1], 1'b0}) | 14'h0400);"),
        ],
    },
    "product6_carry3": {
        "seed": 10,
        "where": "u_calib.g_product[6].u_product.u_tree.carry",
        "change": "bit 3 of 'last_a & last_b' stuck at 0",
        "modes": 7,
        "edits": [
            ("awg_csa_tree.v",
             "    parameter WIDTH = 36\n) (",
             "    parameter WIDTH = 36,\n    parameter STUCK = 0\n) ("),
            ("awg_csa_tree.v",
             "assign carry = (last_a[WIDTH-2:0] & last_b[WIDTH-2:0]) |",
             "assign carry = (last_a[WIDTH-2:0] & last_b[WIDTH-2:0] & ~(STUCK << 3)) |"),
            ("awg_cal_product.v",
             "module awg_cal_product (",
             "module awg_cal_product #(\n    parameter STUCK = 0\n) ("),
            ("awg_cal_product.v",
             "        .WIDTH (33)\n    ) u_tree (",
             "        .WIDTH (33),\n        .STUCK (STUCK)\n    ) u_tree ("),
            ("awg_calib.v",
             "            awg_cal_product u_product (",
             "            awg_cal_product #(\n                .STUCK (mode == 6)\n            ) u_product ("),
        ],
    },
    "horner_carry10": {
        "seed": 14,
        "where": "u_interp.u_step1_reduce.u_tree.g_level[1].g_group[1]",
        "change": "carry bit 10 without its a terms",
        "edits": [
            ("awg_csa_tree.v",
             "    parameter WIDTH = 36\n) (",
             "    parameter WIDTH = 36,\n    parameter CUT   = 0\n) ("),
            ("awg_csa_tree.v",
             "                assign result[(2*group+1)*WIDTH +: WIDTH] =\n"
             "                    {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])\n",
             "                wire [WIDTH-2:0] a_kept = (level == 1 && group == 1) ? ~CUT : {(WIDTH-1){1'b1}};\n"
             "                assign result[(2*group+1)*WIDTH +: WIDTH] =\n"
             "                    {(a[WIDTH-2:0] & b[WIDTH-2:0] & a_kept) | (a[WIDTH-2:0] & c[WIDTH-2:0] & a_kept)\n"),
            ("awg_horner_reduce.v",
             "module awg_horner_reduce (",
             "module awg_horner_reduce #(\n    parameter CUT = 0\n) ("),
            ("awg_horner_reduce.v",
             "        .WIDTH (36)\n    ) u_tree (",
             "        .WIDTH (36),\n        .CUT   (CUT)\n    ) u_tree ("),
            ("awg_interp.v",
             "    awg_horner_reduce u_step1_reduce (",
             "    awg_horner_reduce #(\n        .CUT (1 << 10)\n    ) u_step1_reduce ("),
        ],
    },
    "tie_bit0": {
        "seed": 15,
        "where": "u_calib.u_sum.tie",
        "change": "total_sum[0] stuck at 1 in the low-column XOR, whose carry bit 0 is 0",
        "edits": [
            ("awg_cal_sum.v",
             "assign tie       = &(total_sum[13:0] ^ {total_carry[13:1], 1'b0});",
             "assign tie       = &((total_sum[13:0] ^ {total_carry[13:1], 1'b0}) | 14'h0001);"),
        ],
    },
    "tie_bit9": {
        "seed": 16,
        "where": "u_calib.u_sum.tie",
        "change": "bit 9 of the low-column XOR stuck at 1",
        "edits": [
            ("awg_cal_sum.v",
             "assign tie       = &(total_sum[13:0] ^ {total_carry[13:1], 1'b0});",
             "assign tie       = &((total_sum[13:0] ^ {total_carry[13:1], 1'b0}) | 14'h0200);"),
        ],
    },
}

# Survivors whose line the operand search covers
SEARCHED = ("tie_bit10", "product6_carry3")

# ---------------------------------------------------------------
# Deliberate faults that the new cases must fail
# ---------------------------------------------------------------
FAULTS = {
    "event_kept_in_core_reset": {
        "what": "the ENDED event of the core domain keeps its value through a core reset",
        "edits": [
            ("awg_sequencer.v",
             "            ended_hold  <= 1'b0;\n            ended_event <= 1'b0;\n",
             ""),
        ],
    },
    "ended_kept_in_axi_reset": {
        "what": "ENDED keeps its value through an AXI reset",
        "edits": [
            ("awg_axi.v",
             "            irq_status     <= 3'd0;",
             "            irq_status     <= {irq_status[2], 2'd0};"),
        ],
    },
    "select_dropped": {
        "what": "a CAL_SELECT write one clk_axi cycle after a switch's acknowledge is answered OKAY and dropped",
        "edits": [
            ("awg_axi.v",
             "    wire        switch_enter    = (state == STATE_EXECUTE) & transfer_write & is_cal_select &\n"
             "                                  full_strobe & ~cal_switch_request & ~cal_switch_acknowledge;",
             "    reg         acknowledge_late;\n"
             "    always @(posedge clk) acknowledge_late <= cal_switch_acknowledge;\n"
             "    wire        switch_enter    = (state == STATE_EXECUTE) & transfer_write & is_cal_select &\n"
             "                                  full_strobe & ~cal_switch_request & ~cal_switch_acknowledge &\n"
             "                                  ~acknowledge_late;"),
        ],
    },
    "clear_wins": {
        "what": "a clear of ENDED wins against a set in the same cycle",
        "edits": [
            ("awg_axi.v",
             "irq_status <= {ended_event, skip_event, early_event} | (irq_status & ~irq_clear);",
             "irq_status <= ({ended_event, skip_event, early_event} | irq_status) & ~irq_clear;"),
        ],
    },
}


def applies(name, modes):
    return MUTANTS[name].get("modes", modes) == modes


def mutate(rtl_dir, name):
    """Writes mutant or fault name into the RTL folder rtl_dir, in place."""
    edits = MUTANTS[name]["edits"] if name in MUTANTS else FAULTS[name]["edits"]
    for file_name, before, after in edits:
        path = os.path.join(rtl_dir, file_name)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise SearchError("mutant %s: cannot read %s: %s" % (name, path, error))
        count = text.count(before)
        if count != 1:
            raise SearchError("mutant %s does not apply: %d matches in %s of: %s"
                              % (name, count, file_name, before.splitlines()[0]))
        with open(path, "w") as handle:
            handle.write(text.replace(before, after))


# ---------------------------------------------------------------
# Operand search
# ---------------------------------------------------------------
# The calibration datapath from coefficients and mode values to the code,
# without its stage registers, which only delay it. Modes outside free
# take 0 for both operands.
HARNESS_FILES = ["awg_booth_row.v", "awg_csa_tree.v", "awg_cal_product.v", "awg_cal_sum.v",
                 "awg_cal_round.v"]


def sum_interface(rtl_dir):
    """The low bits that the sum stage resolves beside the fraction: 0 in
    release 1.4, RESOLVED where a stage cut moves part of the upper add
    into that stage, as awg_calib sets it."""
    texts = {}
    for file_name in ("awg_cal_sum.v", "awg_calib.v"):
        path = os.path.join(rtl_dir, file_name)
        try:
            with open(path) as handle:
                texts[file_name] = handle.read()
        except OSError as error:
            raise SearchError("cannot read %s: %s" % (path, error))
    if not re.search(r"\bupper_low\b", texts["awg_cal_sum.v"]):
        return 0
    found = re.search(r"localparam\s+(?:integer\s+)?RESOLVED\s*=\s*(\d+)\s*;", texts["awg_calib.v"])
    if not found or not re.search(r"\.RESOLVED\s*\(\s*RESOLVED\s*\)", texts["awg_calib.v"]):
        raise SearchError("the sum stage resolves upper bits, but awg_calib gives no RESOLVED")
    return int(found.group(1))


def harness_text(modes, free, stuck_parameter, resolved):
    upper = 19 - resolved
    lines = ["module search_harness (",
             "    input  wire [%d:0] coefficients," % (16 * len(free) - 1),
             "    input  wire [%d:0] values," % (16 * len(free) - 1),
             "    output wire [15:0] code",
             ");",
             "    wire [%d:0] all_coefficients;" % (16 * modes - 1),
             "    wire [%d:0] all_values;" % (16 * modes - 1),
             "    wire [%d:0] product_sum;" % (32 * modes - 1),
             "    wire [%d:0] product_carry;" % (29 * modes - 1),
             "    wire [%d:0] upper_sum;" % upper,
             "    wire [%d:0] upper_carry;" % upper]
    if resolved:
        lines.append("    wire [%d:0] upper_low;" % (resolved - 1))
    lines += ["    wire        low_carry;",
              "    wire        tie;",
              ""]
    for mode in range(modes):
        if mode in free:
            slot = free.index(mode)
            lines.append("    assign all_coefficients[%d +: 16] = coefficients[%d +: 16];" % (16 * mode, 16 * slot))
            lines.append("    assign all_values[%d +: 16]       = values[%d +: 16];" % (16 * mode, 16 * slot))
        else:
            lines.append("    assign all_coefficients[%d +: 16] = 16'd0;" % (16 * mode))
            lines.append("    assign all_values[%d +: 16]       = 16'd0;" % (16 * mode))
    for mode in range(modes):
        parameter = " #(.STUCK (%d))" % int(mode == 6) if stuck_parameter else ""
        lines += ["    awg_cal_product%s u_product%d (" % (parameter, mode),
                  "        .coefficient (all_coefficients[%d +: 16])," % (16 * mode),
                  "        .value       (all_values[%d +: 16])," % (16 * mode),
                  "        .sum         (product_sum[%d +: 32])," % (32 * mode),
                  "        .carry       (product_carry[%d +: 29])" % (29 * mode),
                  "    );"]
    sum_parameters = ".MODES (%d)" % modes
    round_parameters = ""
    low_port = []
    if resolved:
        sum_parameters += ", .RESOLVED (%d)" % resolved
        round_parameters = " #(.RESOLVED (%d))" % resolved
        low_port = ["        .upper_low     (upper_low),"]
    lines += ["    awg_cal_sum #(%s) u_sum (" % sum_parameters,
              "        .product_sum   (product_sum),",
              "        .product_carry (product_carry),",
              "        .upper_sum     (upper_sum),",
              "        .upper_carry   (upper_carry),"] + low_port + [
              "        .low_carry     (low_carry),",
              "        .tie           (tie)",
              "    );",
              "    awg_cal_round%s u_round (" % round_parameters,
              "        .upper_sum   (upper_sum),",
              "        .upper_carry (upper_carry),"] + \
        (["        .upper_low   (upper_low),"] if resolved else []) + [
              "        .low_carry   (low_carry),",
              "        .tie         (tie),",
              "        .code        (code)",
              "    );",
              "endmodule",
              ""]
    return "\n".join(lines)


def run(command, log, cwd, timeout):
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
    except FileNotFoundError:
        raise SearchError("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        raise SearchError("%s timed out after %d s (log %s)" % (command[0], timeout, log))
    return result.returncode


def search(rtl_dir, modes, name, free, work, exclude=(), timeout=600):
    """Coefficients and mode values, one pair for each mode in free, at
    which the mutant's code differs from the RTL's; None when the solver
    proves that none exist. exclude lists earlier answers to skip."""
    work = os.path.abspath(work)
    if os.path.exists(work):
        shutil.rmtree(work)
    gold = os.path.join(work, "gold")
    gate = os.path.join(work, "gate")
    for file_name in HARNESS_FILES:
        if not os.path.exists(os.path.join(rtl_dir, file_name)):
            raise SearchError("missing %s" % os.path.join(rtl_dir, file_name))
    for folder in (gold, gate):
        shutil.copytree(rtl_dir, folder)
    mutate(gate, name)
    stuck = name == "product6_carry3"
    resolved = sum_interface(rtl_dir)
    with open(os.path.join(gold, "search_harness.v"), "w") as handle:
        handle.write(harness_text(modes, free, False, resolved))
    with open(os.path.join(gate, "search_harness.v"), "w") as handle:
        handle.write(harness_text(modes, free, stuck, resolved))

    # Miter of the two, with earlier answers ruled out
    width = 16 * len(free)
    script = []
    for label, folder in (("gold", gold), ("gate", gate)):
        files = " ".join(os.path.join(folder, f) for f in HARNESS_FILES + ["search_harness.v"])
        script += ["read_verilog %s" % files,
                   "hierarchy -top search_harness",
                   "proc; flatten; opt_clean",
                   "rename search_harness %s" % label,
                   "design -stash %s_design" % label]
    script += ["design -copy-from gold_design -as gold gold",
               "design -copy-from gate_design -as gate gate",
               "miter -equiv -flatten gold gate miter"]
    if exclude:
        script.append("read_verilog -sv %s" % os.path.join(work, "exclude.v"))
        script += ["hierarchy -top search_top", "flatten"]
        with open(os.path.join(work, "exclude.v"), "w") as handle:
            handle.write(exclude_text(width, exclude))
        top = "search_top"
    else:
        top = "miter"
    script += ["hierarchy -top %s" % top,
               "techmap; opt -fast",
               "delete t:$scopeinfo",
               "aigmap",
               "write_aiger -zinit -map %s %s" % (os.path.join(work, "miter.map"),
                                                  os.path.join(work, "miter.aig"))]
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", "miter.log", "miter.ys"], os.path.join(work, "yosys.out"), work,
           timeout) != 0:
        raise SearchError("the miter of mutant %s does not build (log %s)"
                          % (name, os.path.join(work, "miter.log")))

    # Satisfiability of the miter's output
    cex = os.path.join(work, "cex.txt")
    abc_log = os.path.join(work, "abc.log")
    command = "read_aiger miter.aig; strash; print_stats; dsat -v; write_cex -n cex.txt"
    if run(["yosys-abc", "-c", command], abc_log, work, timeout) != 0:
        raise SearchError("the solver failed on mutant %s (log %s)" % (name, abc_log))
    with open(abc_log) as handle:
        verdict = handle.read()
    if "UNSATISFIABLE" in verdict:
        return None
    if "SATISFIABLE" not in verdict or not os.path.exists(cex):
        raise SearchError("no verdict from the solver on mutant %s (log %s)" % (name, abc_log))
    return read_answer(work, free)


def exclude_text(width, exclude):
    lines = ["module search_top (",
             "    input  wire [%d:0] in_coefficients," % (width - 1),
             "    input  wire [%d:0] in_values," % (width - 1),
             "    output wire        trigger",
             ");",
             "    wire differ;",
             "    miter u_miter (.in_coefficients (in_coefficients), .in_values (in_values),",
             "                   .trigger (differ));"]
    terms = ["(in_coefficients != %d'h%x || in_values != %d'h%x)"
             % (width, pack(k), width, pack(v)) for k, v in exclude]
    lines.append("    assign trigger = differ & %s;" % " & ".join(terms))
    lines += ["endmodule", ""]
    return "\n".join(lines)


def pack(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & 0xFFFF) << (16 * index)
    return value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def read_answer(work, free):
    bits = {}
    with open(os.path.join(work, "miter.map")) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "input":
                bits[int(fields[1])] = (fields[3], int(fields[2]))
    values = {"in_coefficients": 0, "in_values": 0}
    pattern = re.compile(r"^pi(\d+)@0=([01])$")
    seen = 0
    with open(os.path.join(work, "cex.txt")) as handle:
        for line in handle:
            found = pattern.match(line.strip())
            if not found:
                continue
            index, level = int(found.group(1)), int(found.group(2))
            if index not in bits:
                raise SearchError("input %d of the answer is not in the map" % index)
            port, bit = bits[index]
            values[port] |= level << bit
            seen += 1
    if seen != 32 * len(free):
        raise SearchError("the answer gives %d input bits, %d expected" % (seen, 32 * len(free)))
    coefficients = [signed16(values["in_coefficients"] >> (16 * i)) for i in range(len(free))]
    mode_values = [signed16(values["in_values"] >> (16 * i)) for i in range(len(free))]
    return coefficients, mode_values


# ---------------------------------------------------------------
# Proof that the AXI slave never sees a stale acknowledge
# ---------------------------------------------------------------
# The select survivor differs from the RTL only at a clk_axi edge at which
# the switch acknowledge is high and the request low. The proof runs the
# AXI slave, the calibration stage and both reset synchronizers of the RTL
# on clocks made from one global clock, clk_axi at half the clk_core rate
# with its rising edges on every other clk_core rising edge, from both
# resets held low at the start. Every other input is free at every step,
# and the kit cells are cut out, so their outputs are free too.
PROOF_FILES = ["awg_reset_sync.v", "awg_clock_gate.v", "awg_sram_tp256x32.v", "awg_booth_row.v",
               "awg_csa_tree.v", "awg_cal_product.v", "awg_cal_sum.v", "awg_cal_round.v", "awg_axi.v",
               "awg_calib.v"]

PROOF_STUBS = """(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule

(* blackbox *)
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK, A_MEN, A_WEN, A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN, A_BIST_BM,
    input         B_CLK, B_MEN, B_WEN, B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN, B_BIST_BM
);
endmodule
"""

PROOF_HARNESS = """module select_proof (
    input wire        rst_core_n,
    input wire        rst_axi_n,
    input wire [15:0] axi_awaddr,
    input wire        axi_awvalid,
    input wire [31:0] axi_wdata,
    input wire [3:0]  axi_wstrb,
    input wire        axi_wvalid,
    input wire        axi_bready,
    input wire [15:0] axi_araddr,
    input wire        axi_arvalid,
    input wire        axi_rready,
    input wire        seq_acknowledge,
    input wire [31:0] seq_read_data,
    input wire        seq_error,
    input wire        segment_acknowledge,
    input wire [31:0] segment_read_data,
    input wire [15:0] early_count,
    input wire [15:0] skip_count,
    input wire [31:0] queue_status,
    input wire [7:0]  zone_status,
    input wire        early_event,
    input wire        skip_event,
    input wire        ended_event,
    input wire        frame_start,
    input wire        mode_valid,
    input wire [1:0]  mode_zone,
    input wire [2:0]  mode_index,
    input wire [15:0] mode_value,
    input wire        mode_loaded,
    input wire        mode_update
);
    localparam MACROS = (%(modes)d + 1) / 2;

    // Phases 0 to 3 of the global clock; clk_core rises into phases 1
    // and 3, clk_axi into phase 1.
    reg [1:0] phase = 2'd0;
    reg [5:0] steps = 6'd0;

    always @($global_clock) begin
        phase <= phase + 2'd1;
        if (steps != 6'd63)
            steps <= steps + 6'd1;
    end

    wire clk_core = phase[0];
    wire clk_axi  = %(clk_axi)s;

    wire                core_reset_n;
    wire                axi_reset_n;
    wire                cal_enable;
    wire                cal_write;
    wire [1:0]          cal_macro;
    wire [7:0]          cal_address;
    wire [31:0]         cal_write_data;
    wire [3:0]          cal_write_strobe;
    wire [MACROS*32-1:0] cal_read_data;
    wire                cal_switch_request;
    wire [2:0]          cal_switch_set;
    wire                cal_switch_acknowledge;
    wire [2:0]          cal_active_set;

    awg_reset_sync u_core_reset (
        .clk (clk_core), .reset_in_n (rst_core_n), .test_mode (1'b0), .reset_out_n (core_reset_n)
    );

    awg_reset_sync u_axi_reset (
        .clk (clk_axi), .reset_in_n (rst_axi_n), .test_mode (1'b0), .reset_out_n (axi_reset_n)
    );

    awg_axi #(.MODES (%(modes)d)) u_axi (
        .clk (clk_axi), .reset_n (axi_reset_n), .core_reset_n (core_reset_n),
        .axi_awaddr (axi_awaddr), .axi_awvalid (axi_awvalid), .axi_awready (), .axi_wdata (axi_wdata),
        .axi_wstrb (axi_wstrb), .axi_wvalid (axi_wvalid), .axi_wready (), .axi_bresp (), .axi_bvalid (),
        .axi_bready (axi_bready), .axi_araddr (axi_araddr), .axi_arvalid (axi_arvalid), .axi_arready (),
        .axi_rdata (), .axi_rresp (), .axi_rvalid (), .axi_rready (axi_rready), .irq (), .scan_en (1'b0),
        .seq_request (), .seq_operation (), .seq_index (), .seq_write_data (), .seq_write_strobe (),
        .seq_start_low (), .seq_acknowledge (seq_acknowledge), .seq_read_data (seq_read_data),
        .seq_error (seq_error), .segment_request (), .segment_write (), .segment_index (),
        .segment_write_data (), .segment_write_strobe (), .segment_acknowledge (segment_acknowledge),
        .segment_read_data (segment_read_data), .cal_enable (cal_enable), .cal_write (cal_write),
        .cal_macro (cal_macro), .cal_address (cal_address), .cal_write_data (cal_write_data),
        .cal_write_strobe (cal_write_strobe), .cal_read_data (cal_read_data),
        .cal_switch_request (cal_switch_request), .cal_switch_set (cal_switch_set),
        .cal_switch_acknowledge (cal_switch_acknowledge), .cal_active_set (cal_active_set),
        .early_count (early_count), .skip_count (skip_count), .queue_status (queue_status),
        .zone_status (zone_status), .early_event (early_event), .skip_event (skip_event),
        .ended_event (ended_event)
    );

    awg_calib #(.MODES (%(modes)d)) u_calib (
        .clk_core (clk_core), .clk_axi (clk_axi), .core_reset_n (core_reset_n), .axi_reset_n (axi_reset_n),
        .scan_en (1'b0), .frame_start (frame_start), .mode_valid (mode_valid), .mode_zone (mode_zone),
        .mode_index (mode_index), .mode_value (mode_value), .mode_loaded (mode_loaded),
        .mode_update (mode_update), .cal_enable (cal_enable), .cal_write (cal_write), .cal_macro (cal_macro),
        .cal_address (cal_address), .cal_write_data (cal_write_data), .cal_write_strobe (cal_write_strobe),
        .cal_read_data (cal_read_data), .cal_switch_request (cal_switch_request),
        .cal_switch_set (cal_switch_set), .cal_switch_acknowledge (cal_switch_acknowledge),
        .cal_active_set (cal_active_set), .dac_code (), .dac_channel (), .dac_valid ()
    );

    // Both resets low for the first 24 steps, then the property before
    // every clk_axi rising edge
    always @(*) begin
        if (steps < 6'd24)
            assume (!rst_core_n && !rst_axi_n);
        if (%(before_axi_edge)s && steps >= 6'd24)
            assert (!(axi_reset_n && !cal_switch_request && cal_switch_acknowledge));
    end

endmodule
"""

# clk_axi as it is, and equal to clk_core, where the proof must fail
PROOF_CLOCKS = {
    "divided": ("phase[0] ^ phase[1]", "phase == 2'd0"),
    "equal": ("phase[0]", "phase[0] == 1'b0"),
}


def prove_select(rtl_dir, modes, work, clocks="divided", timeout=900):
    """True when the solver proves the property, False when it finds a
    counterexample; SearchError when it gives neither."""
    work = os.path.abspath(work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    clk_axi, before_axi_edge = PROOF_CLOCKS[clocks]
    with open(os.path.join(work, "stubs.v"), "w") as handle:
        handle.write(PROOF_STUBS)
    with open(os.path.join(work, "select_proof.sv"), "w") as handle:
        handle.write(PROOF_HARNESS % {"modes": modes, "clk_axi": clk_axi, "before_axi_edge": before_axi_edge})
    files = []
    for file_name in PROOF_FILES:
        path = os.path.abspath(os.path.join(rtl_dir, file_name))
        if not os.path.exists(path):
            raise SearchError("missing %s" % path)
        files.append(path)
    script = ["[options]", "mode prove", "multiclock on", "aigsmt z3", "",
              "[engines]", "abc pdr", "",
              "[script]",
              "read_verilog -lib stubs.v",
              "read_verilog %s" % " ".join(PROOF_FILES),
              "read_verilog -formal -sv select_proof.sv",
              "prep -top select_proof",
              "delete t:sg13g2_slgcp_1 t:RM_IHPSG13_2P_256x32_c2_bm_bist",
              "setundef -undriven -anyseq",
              "opt_clean", "",
              "[files]",
              os.path.join(work, "stubs.v"),
              os.path.join(work, "select_proof.sv")] + files
    with open(os.path.join(work, "select.sby"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    log = os.path.join(work, "sby.log")
    run(["sby", "-f", "select.sby"], log, work, timeout)
    with open(log) as handle:
        text = handle.read()
    if "DONE (PASS" in text and "returned PASS" in text:
        return True
    if "Status returned by engine: FAIL" in text:
        return False
    raise SearchError("the select proof gave no verdict (log %s)" % log)
