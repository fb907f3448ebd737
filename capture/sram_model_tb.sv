// ---------------------------------------------------------------
// sram_model_tb.sv  rules of the SRAM models on directed accesses
// ---------------------------------------------------------------
`timescale 1ns/1ps
module sram_model_tb;

    localparam [31:0] FIRST  = 32'h1234_5678;
    localparam [31:0] SECOND = 32'hCAFE_F00D;
    localparam [63:0] WIDE   = 64'h0123_4567_89AB_CDEF;

    logic        clk = 1'b0;
    int          failures = 0;

    // Two-port macro
    logic        a_men, a_wen, b_men;
    logic [7:0]  a_addr, b_addr;
    logic [31:0] a_din;
    wire  [31:0] a_dout, b_dout;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_two_port (
        .A_CLK (clk), .A_MEN (a_men), .A_WEN (a_wen), .A_REN (~a_wen), .A_ADDR (a_addr),
        .A_DIN (a_din), .A_DLY (1'b1), .A_DOUT (a_dout), .A_BM ('1),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0),
        .B_CLK (clk), .B_MEN (b_men), .B_WEN (1'b0), .B_REN (1'b1), .B_ADDR (b_addr),
        .B_DIN ('0), .B_DLY (1'b1), .B_DOUT (b_dout), .B_BM ('0),
        .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0), .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0),
        .B_BIST_REN (1'b0), .B_BIST_ADDR ('0), .B_BIST_DIN ('0), .B_BIST_BM ('0)
    );

    // Single-port macros
    logic        s_men, s_wen;
    logic [8:0]  s_addr;
    logic [63:0] s_din;
    wire  [63:0] s_dout;
    wire  [31:0] d_dout;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_segment (
        .A_CLK (clk), .A_MEN (s_men), .A_WEN (s_wen), .A_REN (~s_wen), .A_ADDR (s_addr),
        .A_DIN (s_din), .A_DLY (1'b1), .A_DOUT (s_dout), .A_BM ('1),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
    );

    RM_IHPSG13_1P_256x32_c2_bm_bist u_descriptor (
        .A_CLK (clk), .A_MEN (s_men), .A_WEN (s_wen), .A_REN (~s_wen), .A_ADDR (s_addr[7:0]),
        .A_DIN (s_din[31:0]), .A_DLY (1'b1), .A_DOUT (d_dout), .A_BM ('1),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
    );

    // The deeper macros take the same accesses in their upper halves, so
    // that a model which forgets only the lower half fails.
    wire  [63:0] deep_segment_dout;
    wire  [31:0] deep_descriptor_dout;

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_deep_segment (
        .A_CLK (clk), .A_MEN (s_men), .A_WEN (s_wen), .A_REN (~s_wen), .A_ADDR ({1'b1, s_addr}),
        .A_DIN (s_din), .A_DLY (1'b1), .A_DOUT (deep_segment_dout), .A_BM ('1),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
    );

    RM_IHPSG13_1P_512x32_c2_bm_bist u_deep_descriptor (
        .A_CLK (clk), .A_MEN (s_men), .A_WEN (s_wen), .A_REN (~s_wen), .A_ADDR ({1'b1, s_addr[7:0]}),
        .A_DIN (s_din[31:0]), .A_DLY (1'b1), .A_DOUT (deep_descriptor_dout), .A_BM ('1),
        .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0), .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0), .A_BIST_ADDR ('0), .A_BIST_DIN ('0), .A_BIST_BM ('0)
    );

    task automatic edge_now();
        #5 clk = 1'b1;
        #5 clk = 1'b0;
    endtask

    task automatic check_value(input string name, input logic [63:0] seen, input logic [63:0] wanted);
        if (seen !== wanted) begin
            failures++;
            $display("MODEL FAIL %s: %h, expected %h", name, seen, wanted);
        end else begin
            $display("MODEL ok %s", name);
        end
    endtask

    // -----------------------------------------------------------
    // Cases
    // -----------------------------------------------------------
    initial begin
        a_men = 1'b0; a_wen = 1'b0; b_men = 1'b0; a_addr = '0; b_addr = '0; a_din = '0;
        s_men = 1'b0; s_wen = 1'b0; s_addr = '0; s_din = '0;

        // Known write, then reads on both ports at different words
        a_men = 1; a_wen = 1; a_addr = 5; a_din = FIRST;
        edge_now();
        a_addr = 6; a_din = SECOND;
        b_men = 1; b_addr = 5;
        edge_now();
        check_value("2P read of a written word", {32'd0, b_dout}, {32'd0, FIRST});

        // Port A writes the word that port B reads
        a_addr = 5; a_din = SECOND;
        edge_now();
        check_value("2P same-word write and read", {32'd0, b_dout}, {32'd0, {32{1'bx}}});
        a_men = 0;
        edge_now();
        check_value("2P word after the collided write", {32'd0, b_dout}, {32'd0, SECOND});

        // Both ports read one word
        a_men = 1; a_wen = 0; a_addr = 6; b_addr = 6;
        edge_now();
        check_value("2P same-word read on port A", {32'd0, a_dout}, {32'd0, {32{1'bx}}});
        check_value("2P same-word read on port B", {32'd0, b_dout}, {32'd0, {32{1'bx}}});
        a_addr = 5;
        edge_now();
        check_value("2P different words on port A", {32'd0, a_dout}, {32'd0, SECOND});
        check_value("2P different words on port B", {32'd0, b_dout}, {32'd0, SECOND});

        // Unknown read address, unknown read enable, a closed port
        a_men = 0; b_addr = 'x;
        edge_now();
        check_value("2P read at an unknown address", {32'd0, b_dout}, {32'd0, {32{1'bx}}});
        b_addr = 6; b_men = 'x;
        edge_now();
        check_value("2P read with an unknown enable", {32'd0, b_dout}, {32'd0, {32{1'bx}}});
        b_men = 1;
        edge_now();
        a_addr = 'x;
        edge_now();
        check_value("2P closed port with an unknown address", {32'd0, b_dout}, {32'd0, SECOND});

        // Write with an unknown write enable
        a_men = 1; a_wen = 'x; a_addr = 9; b_addr = 5;
        edge_now();
        a_men = 0; a_wen = 0;
        edge_now();
        check_value("2P array after an unknown write", {32'd0, b_dout}, {32'd0, {32{1'bx}}});

        // Single port: known write and read, then a write at an unknown address
        s_men = 1; s_wen = 1; s_addr = 3; s_din = WIDE;
        edge_now();
        s_wen = 0;
        edge_now();
        check_value("1P 512x64 read of a written word", s_dout, WIDE);
        check_value("1P 256x32 read of a written word", {32'd0, d_dout}, {32'd0, WIDE[31:0]});
        check_value("1P 1024x64 read of a written word", deep_segment_dout, WIDE);
        check_value("1P 512x32 read of a written word", {32'd0, deep_descriptor_dout}, {32'd0, WIDE[31:0]});
        s_addr = 'x;
        edge_now();
        check_value("1P 512x64 read at an unknown address", s_dout, {64{1'bx}});
        check_value("1P 1024x64 read at an unknown address", deep_segment_dout, {64{1'bx}});
        check_value("1P 512x32 read at an unknown address", {32'd0, deep_descriptor_dout}, {32'd0, {32{1'bx}}});
        s_wen = 1;
        edge_now();
        s_wen = 0; s_addr = 3;
        edge_now();
        check_value("1P 512x64 array after a write at an unknown address", s_dout, {64{1'bx}});
        check_value("1P 256x32 array after a write at an unknown address", {32'd0, d_dout}, {32'd0, {32{1'bx}}});
        check_value("1P 1024x64 array after a write at an unknown address", deep_segment_dout, {64{1'bx}});
        check_value("1P 512x32 array after a write at an unknown address", {32'd0, deep_descriptor_dout},
                    {32'd0, {32{1'bx}}});

        $display("MODEL done %0d", failures);
        $finish;
    end

endmodule
