// ---------------------------------------------------------------
// awg_sram_sp512x64.v  single-port 512x64 SRAM with read register
// ---------------------------------------------------------------
module awg_sram_sp512x64 (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;

    // Macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read register at the output pins
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_data <= 64'd0;
        end else begin
            read_data <= macro_data;
        end
    end

endmodule
