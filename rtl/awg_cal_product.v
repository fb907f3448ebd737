// ---------------------------------------------------------------
// awg_cal_product.v  coefficient x mode value to carry-save
// ---------------------------------------------------------------
module awg_cal_product (
    input  wire [15:0] coefficient,
    input  wire [15:0] value,
    output wire [31:0] sum,
    output wire [32:4] carry
);

    wire [16:0]     coefficient_bits;
    wire [8*17-1:0] booth_rows;
    wire [7:0]      negate;
    wire [9*33-1:0] placed;
    wire [9*33-1:0] rows;
    wire [32:0]     tree_sum;
    wire [32:1]     tree_carry;

    // Booth rows of the coefficient digits
    assign coefficient_bits = {coefficient, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
            awg_booth_row #(
                .WIDTH (16)
            ) u_row (
                .bits         (coefficient_bits[2*digit+2:2*digit]),
                .multiplicand (value),
                .row          (booth_rows[17*digit +: 17]),
                .negate       (negate[digit])
            );
        end
    endgenerate

    // Sign extension is folded into the rows as in the Horner step. The
    // rows then add up to K x v + 2^32, which is below 2^33, so 33 bits
    // hold the sum exactly. The sum stage removes 2^32 once per product.
    assign placed[0 +: 33] = {14'd0, ~booth_rows[16], booth_rows[16], booth_rows[16:0]};

    generate
        for (digit = 1; digit < 8; digit = digit + 1) begin : g_place
            assign placed[33*digit +: 33] =
                ({15'd0, 1'b1, ~booth_rows[17*digit+16], booth_rows[17*digit +: 16]} << (2 * digit))
                | ({32'd0, negate[digit-1]} << (2 * digit - 2));
        end
    endgenerate

    assign placed[33*8 +: 33] = {18'd0, negate[7], 14'd0};

    // Rows 2 and 3 trade places in the tree. This order leaves sum bit 32
    // and carry bits 1 to 3 at zero for every input, so they need no
    // register in the next stage.
    assign rows = {placed[33*4 +: 5*33], placed[33*2 +: 33], placed[33*3 +: 33], placed[0 +: 2*33]};

    awg_csa_tree #(
        .ROWS  (9),
        .WIDTH (33)
    ) u_tree (
        .rows  (rows),
        .sum   (tree_sum),
        .carry (tree_carry)
    );

    assign sum   = tree_sum[31:0];
    assign carry = tree_carry[32:4];

endmodule
