// ---------------------------------------------------------------
// awg_sram_tp256x32.v  two-port 256x32 SRAM with read registers
// ---------------------------------------------------------------
module awg_sram_tp256x32 (
    // port A, read and write
    input  wire        a_clk,
    input  wire        a_reset_n,
    input  wire        a_enable,
    input  wire        a_write,
    input  wire [7:0]  a_address,
    input  wire [31:0] a_write_data,
    input  wire [31:0] a_write_mask,
    output reg  [31:0] a_read_data,

    // port B, read only
    input  wire        b_clk,
    input  wire        b_reset_n,
    input  wire        b_enable,
    input  wire [7:0]  b_address,
    output reg  [31:0] b_read_data
);

    wire [31:0] macro_a_data;
    wire [31:0] macro_b_data;

    // Macro
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (a_clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_write),
        .A_REN       (~a_write),
        .A_ADDR      (a_address),
        .A_DIN       (a_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_data),
        .A_BM        (a_write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (b_clk),
        .B_MEN       (b_enable),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (b_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_b_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Read registers at the output pins, one per port clock
    always @(posedge a_clk or negedge a_reset_n) begin
        if (!a_reset_n) begin
            a_read_data <= 32'd0;
        end else begin
            a_read_data <= macro_a_data;
        end
    end

    always @(posedge b_clk or negedge b_reset_n) begin
        if (!b_reset_n) begin
            b_read_data <= 32'd0;
        end else begin
            b_read_data <= macro_b_data;
        end
    end

endmodule
