// ---------------------------------------------------------------
// sram_compare_tb.sv  SRAM models beside the kit's models
// ---------------------------------------------------------------
`timescale 1ns/1ps
module sram_compare_tb;

    // SEED, KNOWN_EDGES, RULE_EDGES and the fault of the run
    `include "sram_compare_setup.svh"

    localparam int PORTS    = 6;
    localparam int MACROS   = 5;
    localparam int DEPTH    = 1024;
    localparam int PRELOAD  = 512;
    localparam int FAILURES = 4;

    // Phases
    localparam int LOAD  = 0;
    localparam int KNOWN = 1;
    localparam int RULES = 2;

    // Causes of unknown read data
    localparam int NONE      = 0;
    localparam int ENABLE    = 1;
    localparam int ADDRESS   = 2;
    localparam int COLLISION = 3;
    localparam int ARRAY     = 4;

    // Ports 0 and 1 are the product's single-port macros, 2 and 3 ports
    // A and B of the two-port macro, 4 and 5 the deep-memory derivative's
    // single-port macros. Port A runs at half the rate of the others, its
    // edges aligned with theirs, as clk_axi against clk_core.
    logic        core_clk = 1'b0;
    logic        axi_clk  = 1'b0;
    logic        enable  [PORTS];
    logic        write   [PORTS];
    logic        read    [PORTS];
    logic [9:0]  address [PORTS];
    logic [63:0] data    [PORTS];
    logic [63:0] mask    [PORTS];

    wire  [63:0] segment_project;
    wire  [63:0] segment_reference;
    wire  [31:0] descriptor_project;
    wire  [31:0] descriptor_reference;
    wire  [31:0] calibration_a_project;
    wire  [31:0] calibration_a_reference;
    wire  [31:0] calibration_b_project;
    wire  [31:0] calibration_b_reference;
    wire  [63:0] deep_segment_project;
    wire  [63:0] deep_segment_reference;
    wire  [31:0] deep_descriptor_project;
    wire  [31:0] deep_descriptor_reference;

    // -----------------------------------------------------------
    // Project models
    // -----------------------------------------------------------
    RM_IHPSG13_1P_512x64_c2_bm_bist u_segment (
        .A_CLK (core_clk), .A_MEN (enable[0]), .A_WEN (write[0]), .A_REN (read[0]), .A_ADDR (address[0][8:0]),
        .A_DIN (data[0]), .A_DLY (1'b1), .A_DOUT (segment_project), .A_BM (mask[0]),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR (9'd0), .A_BIST_DIN (64'd0), .A_BIST_BM (64'd0)
    );

    RM_IHPSG13_1P_256x32_c2_bm_bist u_descriptor (
        .A_CLK (core_clk), .A_MEN (enable[1]), .A_WEN (write[1]), .A_REN (read[1]), .A_ADDR (address[1][7:0]),
        .A_DIN (data[1][31:0]), .A_DLY (1'b1), .A_DOUT (descriptor_project), .A_BM (mask[1][31:0]),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR (8'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0)
    );

    RM_IHPSG13_2P_256x32_c2_bm_bist u_calibration (
        .A_CLK (axi_clk), .A_MEN (enable[2]), .A_WEN (write[2]), .A_REN (read[2]), .A_ADDR (address[2][7:0]),
        .A_DIN (data[2][31:0]), .A_DLY (1'b1), .A_DOUT (calibration_a_project), .A_BM (mask[2][31:0]),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR (8'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0),
        .B_CLK (core_clk), .B_MEN (enable[3]), .B_WEN (write[3]), .B_REN (read[3]), .B_ADDR (address[3][7:0]),
        .B_DIN (data[3][31:0]), .B_DLY (1'b1), .B_DOUT (calibration_b_project), .B_BM (mask[3][31:0]),
        .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0), .B_BIST_ADDR (8'd0), .B_BIST_DIN (32'd0), .B_BIST_BM (32'd0)
    );

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_deep_segment (
        .A_CLK (core_clk), .A_MEN (enable[4]), .A_WEN (write[4]), .A_REN (read[4]), .A_ADDR (address[4]),
        .A_DIN (data[4]), .A_DLY (1'b1), .A_DOUT (deep_segment_project), .A_BM (mask[4]),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR (10'd0), .A_BIST_DIN (64'd0), .A_BIST_BM (64'd0)
    );

    RM_IHPSG13_1P_512x32_c2_bm_bist u_deep_descriptor (
        .A_CLK (core_clk), .A_MEN (enable[5]), .A_WEN (write[5]), .A_REN (read[5]), .A_ADDR (address[5][8:0]),
        .A_DIN (data[5][31:0]), .A_DLY (1'b1), .A_DOUT (deep_descriptor_project), .A_BM (mask[5][31:0]),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR (9'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0)
    );

    // -----------------------------------------------------------
    // Kit models
    // -----------------------------------------------------------
    RM_IHPSG13_1P_512x64_c2_bm_bist_reference u_segment_reference (
        .A_CLK (core_clk), .A_MEN (enable[0]), .A_WEN (write[0]), .A_REN (read[0]), .A_ADDR (address[0][8:0]),
        .A_DIN (data[0]), .A_DLY (1'b1), .A_DOUT (segment_reference), .A_BM (mask[0]),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR (9'd0), .A_BIST_DIN (64'd0), .A_BIST_BM (64'd0)
    );

    RM_IHPSG13_1P_256x32_c2_bm_bist_reference u_descriptor_reference (
        .A_CLK (core_clk), .A_MEN (enable[1]), .A_WEN (write[1]), .A_REN (read[1]), .A_ADDR (address[1][7:0]),
        .A_DIN (data[1][31:0]), .A_DLY (1'b1), .A_DOUT (descriptor_reference), .A_BM (mask[1][31:0]),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR (8'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0)
    );

    RM_IHPSG13_2P_256x32_c2_bm_bist_reference u_calibration_reference (
        .A_CLK (axi_clk), .A_MEN (enable[2]), .A_WEN (write[2]), .A_REN (read[2]), .A_ADDR (address[2][7:0]),
        .A_DIN (data[2][31:0]), .A_DLY (1'b1), .A_DOUT (calibration_a_reference), .A_BM (mask[2][31:0]),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR (8'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0),
        .B_CLK (core_clk), .B_MEN (enable[3]), .B_WEN (write[3]), .B_REN (read[3]), .B_ADDR (address[3][7:0]),
        .B_DIN (data[3][31:0]), .B_DLY (1'b1), .B_DOUT (calibration_b_reference), .B_BM (mask[3][31:0]),
        .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0), .B_BIST_ADDR (8'd0), .B_BIST_DIN (32'd0), .B_BIST_BM (32'd0)
    );

    RM_IHPSG13_1P_1024x64_c2_bm_bist_reference u_deep_segment_reference (
        .A_CLK (core_clk), .A_MEN (enable[4]), .A_WEN (write[4]), .A_REN (read[4]), .A_ADDR (address[4]),
        .A_DIN (data[4]), .A_DLY (1'b1), .A_DOUT (deep_segment_reference), .A_BM (mask[4]),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR (10'd0), .A_BIST_DIN (64'd0), .A_BIST_BM (64'd0)
    );

    RM_IHPSG13_1P_512x32_c2_bm_bist_reference u_deep_descriptor_reference (
        .A_CLK (core_clk), .A_MEN (enable[5]), .A_WEN (write[5]), .A_REN (read[5]), .A_ADDR (address[5][8:0]),
        .A_DIN (data[5][31:0]), .A_DLY (1'b1), .A_DOUT (deep_descriptor_reference), .A_BM (mask[5][31:0]),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR (9'd0), .A_BIST_DIN (32'd0), .A_BIST_BM (32'd0)
    );

    // -----------------------------------------------------------
    // Faulted run
    // -----------------------------------------------------------
    // Each project model then writes every bit whatever the mask, a rule
    // of the kit broken inside the model, which the comparison must refuse.
`ifdef SRAM_COMPARE_MASK_IGNORED
    initial begin
        force u_segment.u_kit.A_BM         = {64{1'b1}};
        force u_descriptor.u_kit.A_BM      = {32{1'b1}};
        force u_calibration.u_kit.A_BM     = {32{1'b1}};
        force u_calibration.u_kit.B_BM     = {32{1'b1}};
        force u_deep_segment.u_kit.A_BM    = {64{1'b1}};
        force u_deep_descriptor.u_kit.A_BM = {32{1'b1}};
    end
`endif

    // -----------------------------------------------------------
    // Ports
    // -----------------------------------------------------------
    // Macros 0 to 2 hold ports 0 to 3 as above, 3 and 4 ports 4 and 5.
    function automatic int macro_of(input int port);
        return port < 2 ? port : port < 4 ? 2 : port - 1;
    endfunction

    function automatic int first_port(input int macro);
        return macro < 3 ? macro : macro + 1;
    endfunction

    function automatic int words_of(input int port);
        case (port)
            0, 5:    return 512;
            4:       return 1024;
            default: return 256;
        endcase
    endfunction

    function automatic logic [9:0] address_mask(input int port);
        return words_of(port) - 1;
    endfunction

    function automatic int word_of(input int port);
        return address[port] & address_mask(port);
    endfunction

    function automatic logic [63:0] width_mask(input int port);
        return port == 0 || port == 4 ? {64{1'b1}} : {32'd0, {32{1'b1}}};
    endfunction

    function automatic string name_of(input int port);
        case (port)
            0:       return "1P_512x64";
            1:       return "1P_256x32";
            2:       return "2P_256x32_A";
            3:       return "2P_256x32_B";
            4:       return "1P_1024x64";
            default: return "1P_512x32";
        endcase
    endfunction

    function automatic string macro_name(input int macro);
        case (macro)
            0:       return "1P_512x64";
            1:       return "1P_256x32";
            2:       return "2P_256x32";
            3:       return "1P_1024x64";
            default: return "1P_512x32";
        endcase
    endfunction

    function automatic logic [63:0] project_word(input int port);
        case (port)
            0:       return segment_project;
            1:       return {32'd0, descriptor_project};
            2:       return {32'd0, calibration_a_project};
            3:       return {32'd0, calibration_b_project};
            4:       return deep_segment_project;
            default: return {32'd0, deep_descriptor_project};
        endcase
    endfunction

    function automatic logic [63:0] reference_word(input int port);
        case (port)
            0:       return segment_reference;
            1:       return {32'd0, descriptor_reference};
            2:       return {32'd0, calibration_a_reference};
            3:       return {32'd0, calibration_b_reference};
            4:       return deep_segment_reference;
            default: return {32'd0, deep_descriptor_reference};
        endcase
    endfunction

    function automatic logic [63:0] project_memory(input int macro, input int word);
        case (macro)
            0:       return u_segment.u_kit.i_SRAM_1P_behavioral_bm_bist.memory[word];
            1:       return {32'd0, u_descriptor.u_kit.i_SRAM_1P_behavioral_bm_bist.memory[word]};
            2:       return {32'd0, u_calibration.u_kit.i_SRAM_2P_behavioral_bm_bist.mem_arr[word]};
            3:       return u_deep_segment.u_kit.i_SRAM_1P_behavioral_bm_bist.memory[word];
            default: return {32'd0, u_deep_descriptor.u_kit.i_SRAM_1P_behavioral_bm_bist.memory[word]};
        endcase
    endfunction

    function automatic logic [63:0] unknown_bits(input logic [63:0] value);
        for (int bit_index = 0; bit_index < 64; bit_index++)
            unknown_bits[bit_index] = value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1;
    endfunction

    function automatic logic [63:0] differing_bits(input logic [63:0] first, input logic [63:0] second);
        for (int bit_index = 0; bit_index < 64; bit_index++)
            differing_bits[bit_index] = first[bit_index] !== second[bit_index];
    endfunction

    // The collision rule's address match: no bit known to differ
    function automatic bit may_match(input logic [7:0] first, input logic [7:0] second);
        for (int bit_index = 0; bit_index < 8; bit_index++)
            if ((first[bit_index] === 1'b0 && second[bit_index] === 1'b1) ||
                (first[bit_index] === 1'b1 && second[bit_index] === 1'b0))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit clocked(input int port, input int cycle);
        return port != 2 || cycle % 2 == 0;
    endfunction

    // The 1024-word macro's preload runs on into the others' known phase.
    function automatic int preload_of(input int port);
        return words_of(port) > PRELOAD ? words_of(port) : PRELOAD;
    endfunction

    function automatic int phase_of(input int port, input int cycle);
        if (cycle < preload_of(port))
            return LOAD;
        if (cycle < PRELOAD + KNOWN_EDGES)
            return KNOWN;
        return RULES;
    endfunction

    // -----------------------------------------------------------
    // Stimulus
    // -----------------------------------------------------------
    integer      seed      [PORTS];
    int unsigned hot_base  [PORTS];

    function automatic int unsigned draw_number(input int port);
        return $unsigned($random(seed[port]));
    endfunction

    function automatic logic [63:0] draw_mask(input int port);
        logic [63:0] bits;
        int unsigned choice;
        bits   = {draw_number(port), draw_number(port)};
        choice = draw_number(port) % 16;
        if (choice < 4)
            return {64{1'b1}};
        if (choice == 4)
            return '0;
        if (choice < 10)
            return bits;
        for (int byte_index = 0; byte_index < 8; byte_index++)
            bits[8 * byte_index +: 8] = {8{bits[8 * byte_index]}};
        return bits;
    endfunction

    // Preload: every word once, with the whole mask
    task automatic draw_load(input int port, input int cycle);
        int word;
        word = port == 2 ? cycle / 2 : cycle;
        enable[port]  = port != 3 && word < words_of(port);
        write[port]   = 1'b1;
        read[port]    = 1'b0;
        address[port] = word % words_of(port);
        data[port]    = {draw_number(port), draw_number(port)} & width_mask(port);
        mask[port]    = width_mask(port);
    endtask

    // Reads, writes, write-throughs and idle edges, half of them in a
    // window of 16 words so that reads often follow masked writes.
    task automatic draw_access(input int port);
        int unsigned choice;
        int unsigned word;
        choice = draw_number(port) % 16;
        enable[port] = choice != 15;
        write[port]  = choice >= 8 && choice < 14;
        read[port]   = choice < 8 || choice == 12 || choice == 13;
        if (choice == 15) begin
            write[port] = draw_number(port) % 2;
            read[port]  = draw_number(port) % 2;
        end
        if (draw_number(port) % 2)
            word = (hot_base[port] + draw_number(port) % 16) % words_of(port);
        else
            word = draw_number(port) % words_of(port);
        address[port] = word;
        data[port]    = {draw_number(port), draw_number(port)} & width_mask(port);
        mask[port]    = draw_mask(port) & width_mask(port);
    endtask

    // Unknown enables and addresses for the rule phase
    task automatic draw_unknown(input int port);
        int unsigned choice;
        logic [9:0]  bits;
        choice = draw_number(port) % 64;
        if (choice == 0)
            enable[port] = 1'bx;
        else if (choice == 1)
            write[port] = 1'bx;
        else if (choice == 2)
            read[port] = 1'bx;
        else if (choice == 3) begin
            bits = draw_number(port) & address_mask(port);
            if (bits == 0)
                bits = 10'd1;
            for (int bit_index = 0; bit_index < 10; bit_index++)
                if (bits[bit_index])
                    address[port][bit_index] = 1'bx;
        end
    endtask

    function automatic bit accesses(input int port);
        return enable[port] !== 1'b0 && (write[port] !== 1'b0 || read[port] !== 1'b0);
    endfunction

    // Inputs for the edge of `cycle`. On an edge of both ports of the
    // two-port macro, port B keeps off port A's word outside the rule
    // phase, and is sent to it now and then within it.
    task automatic draw_edge(input int cycle);
        int phase;
        for (int port = 0; port < PORTS; port++) begin
            if (!clocked(port, cycle))
                continue;
            phase = phase_of(port, cycle);
            if (phase == LOAD) begin
                draw_load(port, cycle);
                continue;
            end
            draw_access(port);
            if (phase == RULES)
                draw_unknown(port);
        end
        phase = phase_of(2, cycle);
        if (phase != LOAD && clocked(2, cycle) && accesses(2) && accesses(3)) begin
            if (phase == RULES && draw_number(3) % 4 == 0)
                address[3][7:0] = address[2][7:0];
            else if (phase == KNOWN && address[3][7:0] == address[2][7:0])
                address[3][7:0] = address[2][7:0] + 8'd1 + draw_number(3) % 255;
        end
        if (phase_of(0, cycle) == KNOWN && draw_number(0) % 256 == 0)
            for (int port = 0; port < PORTS; port++)
                hot_base[port] = draw_number(port) % words_of(port);
    endtask

    // -----------------------------------------------------------
    // Expected unknown bits
    // -----------------------------------------------------------
    // Bits of each project array that the rules leave unknown, and bits of
    // each port's read data that must be unknown with the cause.
    logic [63:0] poisoned   [MACROS][DEPTH];
    logic [63:0] expected   [PORTS];
    int          cause      [PORTS];
    bit          new_case   [PORTS];
    int          forgotten  [MACROS];
    int          written    [MACROS][2];

    task automatic forget_array(input int macro, input int why);
        if (forgotten[macro] == NONE)
            forgotten[macro] = why;
        for (int word = 0; word < words_of(first_port(macro)); word++)
            poisoned[macro][word] = width_mask(first_port(macro));
    endtask

    task automatic account(input int cycle);
        bit reads [PORTS];
        bit writes [PORTS];
        bit unknown_control [PORTS];
        bit unknown_address [PORTS];
        bit collision;
        int macro;
        int word;

        for (int port = 0; port < PORTS; port++) begin
            new_case[port] = 1'b0;
            if (!clocked(port, cycle))
                continue;
            reads[port]           = enable[port] !== 1'b0 && read[port] !== 1'b0;
            writes[port]          = enable[port] !== 1'b0 && write[port] !== 1'b0;
            unknown_control[port] = $isunknown({enable[port], write[port], read[port]});
            unknown_address[port] = (reads[port] || writes[port]) &&
                                    $isunknown(address[port] & address_mask(port));
        end
        collision = clocked(2, cycle) && (reads[2] || writes[2]) && (reads[3] || writes[3]) &&
                    may_match(address[2][7:0], address[3][7:0]);

        // Read data, from the arrays before this edge's writes
        for (int port = 0; port < PORTS; port++) begin
            if (!clocked(port, cycle))
                continue;
            macro = macro_of(port);
            if ((unknown_control[port] || unknown_address[port]) && reads[port]) begin
                expected[port] = width_mask(port);
                cause[port]    = unknown_control[port] ? ENABLE : ADDRESS;
                new_case[port] = 1'b1;
            end else if (reads[port]) begin
                word           = word_of(port);
                expected[port] = poisoned[macro][word] & (write[port] ? ~mask[port] : width_mask(port));
                cause[port]    = expected[port] != 0 ? ARRAY : NONE;
                new_case[port] = expected[port] != 0;
            end
            if (collision && macro_of(port) == 2 && reads[port]) begin
                expected[port] = width_mask(port);
                cause[port]    = COLLISION;
                new_case[port] = 1'b1;
            end
        end

        // Arrays, and the words of this edge's certain writes
        for (int macro = 0; macro < MACROS; macro++) begin
            written[macro][0] = -1;
            written[macro][1] = -1;
        end
        for (int port = 0; port < PORTS; port++) begin
            if (!clocked(port, cycle) || !writes[port])
                continue;
            macro = macro_of(port);
            if (enable[port] === 1'b1 && write[port] === 1'b1 && !unknown_address[port])
                written[macro][port == 2] = word_of(port);
            if (unknown_control[port] || unknown_address[port]) begin
                forget_array(macro, unknown_control[port] ? ENABLE : ADDRESS);
            end else begin
                word = word_of(port);
                poisoned[macro][word] = poisoned[macro][word] & ~mask[port];
            end
        end
        if (collision && writes[2] && writes[3])
            forget_array(2, COLLISION);
    endtask

    // -----------------------------------------------------------
    // Counts
    // -----------------------------------------------------------
    int unsigned edges        [PORTS][3];
    int unsigned words        [PORTS][3];
    int unsigned known_words  [PORTS][3];
    int unsigned read_count   [PORTS][3];
    int unsigned write_count  [PORTS][3];
    int unsigned masked_count [PORTS][3];
    int unsigned cases        [PORTS][5];
    int unsigned cases_known  [PORTS];
    int unsigned cases_open   [PORTS];
    int unsigned differences  [PORTS][3];
    int unsigned gap_events   [MACROS][5];
    int unsigned gap_words    [MACROS][5];
    int          gap_first    [MACROS][5];
    bit          has_read     [PORTS];
    int          failures = 0;

    function automatic string cause_name(input int why);
        case (why)
            ENABLE:    return "enable";
            ADDRESS:   return "address";
            COLLISION: return "collision";
            ARRAY:     return "array";
            default:   return "none";
        endcase
    endfunction

    task automatic fail(input int port, input int cycle, input string text);
        differences[port][phase_of(port, cycle)]++;
        failures++;
        if (differences[port][LOAD] + differences[port][KNOWN] + differences[port][RULES] <= FAILURES)
            $display("COMPARE FAIL %s edge %0d: %s", name_of(port), cycle, text);
    endtask

    // A write that the rules say leaves the whole array unknown can still
    // leave a word known, where a certain write of the same edge lands in
    // the kit model after the wrapper's. Such words are counted as gaps of
    // the rule and tracked as the project model holds them from then on.
    // Any other word left known fails.
    task automatic audit_array(input int macro, input int cycle);
        logic [63:0] open_bits;
        int          left;
        int          port;
        int          why;
        port = first_port(macro);
        why  = forgotten[macro];
        left = 0;
        for (int word = 0; word < words_of(port); word++) begin
            open_bits = unknown_bits(project_memory(macro, word)) & width_mask(port);
            if (open_bits != width_mask(port)) begin
                left++;
                poisoned[macro][word] = open_bits;
                if (word != written[macro][0] && word != written[macro][1])
                    fail(port, cycle, $sformatf("array word %0d of %s known after the %s rule, with no write to it",
                                                 word, macro_name(macro), cause_name(why)));
            end
        end
        if (left > 0) begin
            if (gap_events[macro][why] == 0)
                gap_first[macro][why] = cycle;
            gap_events[macro][why]++;
            gap_words[macro][why] += left;
        end
        forgotten[macro] = NONE;
    endtask

    // -----------------------------------------------------------
    // Comparison after each edge
    // -----------------------------------------------------------
    task automatic compare(input int cycle);
        logic [63:0] seen;
        logic [63:0] kit;
        logic [63:0] seen_open;
        logic [63:0] kit_open;
        logic [63:0] differ;
        logic [63:0] rule_bits;
        int          phase;

        for (int macro = 0; macro < MACROS; macro++)
            if (forgotten[macro] != NONE)
                audit_array(macro, cycle);

        for (int port = 0; port < PORTS; port++) begin
            phase     = phase_of(port, cycle);
            seen      = project_word(port);
            kit       = reference_word(port);
            seen_open = unknown_bits(seen) & width_mask(port);
            kit_open  = unknown_bits(kit) & width_mask(port);
            differ    = differing_bits(seen, kit) & width_mask(port);
            rule_bits = differ & seen_open & ~kit_open;
            words[port][phase]++;
            if (seen_open == 0 && kit_open == 0)
                known_words[port][phase]++;

            // One failure at most for each word
            if (differ & ~rule_bits)
                fail(port, cycle, $sformatf("project %h kit %h", seen, kit));
            else if (rule_bits & ~expected[port])
                fail(port, cycle, $sformatf("project %h kit %h, unknown bits %h without a rule",
                                            seen, kit, rule_bits & ~expected[port]));
            else if (expected[port] & ~seen_open)
                fail(port, cycle, $sformatf("project %h, the %s rule leaves bits %h known",
                                            seen, cause_name(cause[port]), expected[port] & ~seen_open));
            else if (phase == KNOWN && has_read[port] && kit_open != 0)
                fail(port, cycle, $sformatf("kit %h unknown on known inputs", kit));

            if (new_case[port]) begin
                cases[port][cause[port]]++;
                if (kit_open == 0)
                    cases_known[port]++;
                else
                    cases_open[port]++;
            end
        end
    endtask

    task automatic count_edge(input int cycle);
        int phase;
        for (int port = 0; port < PORTS; port++) begin
            if (!clocked(port, cycle))
                continue;
            phase = phase_of(port, cycle);
            edges[port][phase]++;
            if (enable[port] === 1'b1 && read[port] === 1'b1) begin
                read_count[port][phase]++;
                if (phase != LOAD)
                    has_read[port] = 1'b1;
            end
            if (enable[port] === 1'b1 && write[port] === 1'b1) begin
                write_count[port][phase]++;
                if (mask[port] !== width_mask(port) && mask[port] !== 64'd0)
                    masked_count[port][phase]++;
            end
        end
    endtask

    // -----------------------------------------------------------
    // Run
    // -----------------------------------------------------------
    initial begin
        for (int port = 0; port < PORTS; port++) begin
            seed[port]     = SEED * 4 + port;
            hot_base[port] = 0;
            expected[port] = '0;
            cause[port]    = NONE;
            has_read[port] = 1'b0;
        end
        for (int macro = 0; macro < MACROS; macro++) begin
            forgotten[macro] = NONE;
            for (int word = 0; word < DEPTH; word++)
                poisoned[macro][word] = '0;
        end
        $display("COMPARE setup %0d %0d %0d %0d", SEED, PRELOAD, KNOWN_EDGES, RULE_EDGES);

        draw_edge(0);
        for (int cycle = 0; cycle < PRELOAD + KNOWN_EDGES + RULE_EDGES; cycle++) begin
            #5;
            core_clk = 1'b1;
            axi_clk  = clocked(2, cycle);
            #1;
            count_edge(cycle);
            account(cycle);
            compare(cycle);
            #1;
            if (cycle + 1 < PRELOAD + KNOWN_EDGES + RULE_EDGES)
                draw_edge(cycle + 1);
            #3;
            core_clk = 1'b0;
            axi_clk  = 1'b0;
        end

        for (int port = 0; port < PORTS; port++) begin
            $display("COMPARE known %s %0d %0d %0d %0d %0d %0d %0d", name_of(port),
                     edges[port][LOAD] + edges[port][KNOWN], words[port][LOAD] + words[port][KNOWN],
                     known_words[port][KNOWN], read_count[port][KNOWN],
                     write_count[port][LOAD] + write_count[port][KNOWN], masked_count[port][KNOWN],
                     differences[port][LOAD] + differences[port][KNOWN]);
            $display("COMPARE rules %s %0d %0d %0d %0d %0d %0d %0d %0d %0d", name_of(port), edges[port][RULES],
                     words[port][RULES], cases_known[port], cases_open[port], cases[port][ENABLE],
                     cases[port][ADDRESS], cases[port][COLLISION], cases[port][ARRAY], differences[port][RULES]);
        end
        for (int macro = 0; macro < MACROS; macro++)
            for (int why = ENABLE; why <= COLLISION; why++)
                if (gap_events[macro][why] > 0)
                    $display("COMPARE gap %s %s %0d %0d %0d", macro_name(macro), cause_name(why),
                             gap_events[macro][why], gap_words[macro][why], gap_first[macro][why]);
        $display("COMPARE done %0d", failures);
        $finish;
    end

endmodule
