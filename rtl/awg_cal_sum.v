// ---------------------------------------------------------------
// awg_cal_sum.v  sum of products with the low bits resolved
// ---------------------------------------------------------------
module awg_cal_sum #(
    parameter MODES = 6
) (
    input  wire [MODES*32-1:0] product_sum,
    input  wire [MODES*29-1:0] product_carry,
    output wire [19:0]         upper_sum,
    output wire [19:0]         upper_carry,
    output wire                low_carry,
    output wire                tie
);

    // Each product's row pair holds K x v + 2^32. The constant row takes
    // MODES x 2^32 back off and adds 2^13 - 1, so that a tie leaves
    // 0x3FFF in the low bits, which never carries.
    localparam [33:0] MODE_COUNT   = {30'd0, MODES[3:0]};
    localparam [33:0] SUM_CONSTANT = 34'h1FFF - (MODE_COUNT << 32);

    wire [(2*MODES+1)*34-1:0] rows;
    wire [33:0]               total_sum;
    wire [33:1]               total_carry;

    genvar mode;
    generate
        for (mode = 0; mode < MODES; mode = mode + 1) begin : g_rows
            assign rows[34*(2*mode) +: 34]   = {2'd0, product_sum[32*mode +: 32]};
            assign rows[34*(2*mode+1) +: 34] = {1'b0, product_carry[29*mode +: 29], 4'd0};
        end
    endgenerate

    assign rows[34*(2*MODES) +: 34] = SUM_CONSTANT;

    awg_csa_tree #(
        .ROWS  (2 * MODES + 1),
        .WIDTH (34)
    ) u_tree (
        .rows  (rows),
        .sum   (total_sum),
        .carry (total_carry)
    );

    // Low 14 bits
    assign low_carry = ({1'b0, total_sum[13:0]} + {1'b0, total_carry[13:1], 1'b0}) >= 15'h4000;
    assign tie       = &(total_sum[13:0] ^ {total_carry[13:1], 1'b0});

    assign upper_sum   = total_sum[33:14];
    assign upper_carry = total_carry[33:14];

endmodule
