// ---------------------------------------------------------------
// awg_sram_sp256x32.v  single-port 256x32 SRAM with read register
// ---------------------------------------------------------------
module awg_sram_sp256x32 (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [31:0] write_data,
    input  wire [31:0] write_mask,
    output reg  [31:0] read_data
);

    wire [31:0] macro_data;

    // Macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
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
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // Read register at the output pins
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            read_data <= 32'd0;
        end else begin
            read_data <= macro_data;
        end
    end

endmodule
