// ---------------------------------------------------------------
// sram_sp512x32_model.v  single-port 512x32 macro with unknown accesses
// ---------------------------------------------------------------
`timescale 1ns/1ps
module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);

    localparam WORDS = 512;

    wire [31:0] kit_data;

    RM_IHPSG13_1P_512x32_c2_bm_bist_kit u_kit (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DIN       (A_DIN),
        .A_DLY       (A_DLY),
        .A_DOUT      (kit_data),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    // -----------------------------------------------------------
    // Unknown read data and array
    // -----------------------------------------------------------
    reg unknown = 1'b0;
    reg read;
    reg write;

    assign A_DOUT = unknown ? {32{1'bx}} : kit_data;

    task forget;
        integer word;
        begin
            for (word = 0; word < WORDS; word = word + 1)
                u_kit.i_SRAM_1P_behavioral_bm_bist.memory[word] <= {32{1'bx}};
        end
    endtask

    // Read data and array change behind the kit's own updates, so a
    // register clocked at the same edge still takes the old word.
    always @(posedge A_CLK) begin
        read  = A_MEN !== 1'b0 && A_REN !== 1'b0;
        write = A_MEN !== 1'b0 && A_WEN !== 1'b0;
        if (A_CLK !== 1'b1 || A_BIST_EN !== 1'b0) begin
            unknown <= 1'b1;
            forget;
        end else if ($isunknown({A_MEN, A_WEN, A_REN}) || ((read || write) && $isunknown(A_ADDR))) begin
            if (read)
                unknown <= 1'b1;
            if (write)
                forget;
        end else if (read) begin
            unknown <= 1'b0;
        end
    end

endmodule
