// ---------------------------------------------------------------
// sram_tp256x32_model.v  two-port 256x32 macro with unknown accesses
// ---------------------------------------------------------------
`timescale 1ns/1ps
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    localparam WORDS = 256;

    wire [31:0] kit_a_data;
    wire [31:0] kit_b_data;

    RM_IHPSG13_2P_256x32_c2_bm_bist_kit u_kit (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DLY       (A_DLY),
        .A_DOUT      (kit_a_data),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM),
        .B_CLK       (B_CLK),
        .B_MEN       (B_MEN),
        .B_WEN       (B_WEN),
        .B_REN       (B_REN),
        .B_ADDR      (B_ADDR),
        .B_DIN       (B_DIN),
        .B_DLY       (B_DLY),
        .B_DOUT      (kit_b_data),
        .B_BM        (B_BM),
        .B_BIST_CLK  (B_BIST_CLK),
        .B_BIST_EN   (B_BIST_EN),
        .B_BIST_MEN  (B_BIST_MEN),
        .B_BIST_WEN  (B_BIST_WEN),
        .B_BIST_REN  (B_BIST_REN),
        .B_BIST_ADDR (B_BIST_ADDR),
        .B_BIST_DIN  (B_BIST_DIN),
        .B_BIST_BM   (B_BIST_BM)
    );

    // -----------------------------------------------------------
    // Unknown read data and array
    // -----------------------------------------------------------
    // +sram_collision_off returns the kit's old word on a same-word
    // access of both ports; the capture check must then fail.
    reg collision_rule;
    reg a_unknown = 1'b0;
    reg b_unknown = 1'b0;

    initial collision_rule = !$test$plusargs("sram_collision_off");

    assign A_DOUT = a_unknown ? {32{1'bx}} : kit_a_data;
    assign B_DOUT = b_unknown ? {32{1'bx}} : kit_b_data;

    task forget;
        integer word;
        begin
            for (word = 0; word < WORDS; word = word + 1)
                u_kit.i_SRAM_2P_behavioral_bm_bist.mem_arr[word] <= {32{1'bx}};
        end
    endtask

    function may_match;
        input [7:0] first;
        input [7:0] second;
        integer bit_index;
        begin
            may_match = 1'b1;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                if ((first[bit_index] === 1'b0 && second[bit_index] === 1'b1) ||
                    (first[bit_index] === 1'b1 && second[bit_index] === 1'b0))
                    may_match = 1'b0;
        end
    endfunction

    // Each port's access at its last edge, as far as it may happen
    realtime  a_time = -1.0;
    realtime  b_time = -1.0;
    reg       a_read;
    reg       a_write;
    reg       b_read;
    reg       b_write;
    reg [7:0] a_address;
    reg [7:0] b_address;

    // Read data and array change behind the kit's own updates, so a
    // register clocked at the same edge still takes the old word.
    always @(posedge A_CLK) begin
        a_time    = $realtime;
        a_read    = A_MEN !== 1'b0 && A_REN !== 1'b0;
        a_write   = A_MEN !== 1'b0 && A_WEN !== 1'b0;
        a_address = A_ADDR;
        if (A_CLK !== 1'b1 || A_BIST_EN !== 1'b0) begin
            a_unknown <= 1'b1;
            forget;
        end else if ($isunknown({A_MEN, A_WEN, A_REN}) || ((a_read || a_write) && $isunknown(A_ADDR))) begin
            if (a_read)
                a_unknown <= 1'b1;
            if (a_write)
                forget;
        end else if (a_read) begin
            a_unknown <= 1'b0;
        end
        if (collision_rule && b_time == a_time && (a_read || a_write) && (b_read || b_write) &&
            may_match(a_address, b_address)) begin
            if (a_read)
                a_unknown <= 1'b1;
            if (b_read)
                b_unknown <= 1'b1;
            if (a_write && b_write)
                forget;
        end
    end

    always @(posedge B_CLK) begin
        b_time    = $realtime;
        b_read    = B_MEN !== 1'b0 && B_REN !== 1'b0;
        b_write   = B_MEN !== 1'b0 && B_WEN !== 1'b0;
        b_address = B_ADDR;
        if (B_CLK !== 1'b1 || B_BIST_EN !== 1'b0) begin
            b_unknown <= 1'b1;
            forget;
        end else if ($isunknown({B_MEN, B_WEN, B_REN}) || ((b_read || b_write) && $isunknown(B_ADDR))) begin
            if (b_read)
                b_unknown <= 1'b1;
            if (b_write)
                forget;
        end else if (b_read) begin
            b_unknown <= 1'b0;
        end
        if (collision_rule && a_time == b_time && (a_read || a_write) && (b_read || b_write) &&
            may_match(a_address, b_address)) begin
            if (a_read)
                a_unknown <= 1'b1;
            if (b_read)
                b_unknown <= 1'b1;
            if (a_write && b_write)
                forget;
        end
    end

endmodule
