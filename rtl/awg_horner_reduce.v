// ---------------------------------------------------------------
// awg_horner_reduce.v  Horner step, products and coefficient to carry-save
// ---------------------------------------------------------------
module awg_horner_reduce (
    input  wire [19:0] accumulator,
    input  wire [15:0] time_value,
    input  wire [15:0] coefficient,
    output wire [35:0] sum,
    output wire [35:1] carry
);

    wire [16:0]      time_bits;
    wire [8*21-1:0]  booth_rows;
    wire [7:0]       negate;
    wire [10*36-1:0] rows;

    // Booth rows of the signed low digits of t
    assign time_bits = {time_value, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : g_digit
            awg_booth_row #(
                .WIDTH (20)
            ) u_row (
                .bits         (time_bits[2*digit+2:2*digit]),
                .multiplicand (accumulator),
                .row          (booth_rows[21*digit +: 21]),
                .negate       (negate[digit])
            );
        end
    endgenerate

    // Row 0 carries {~s, s, s} and rows 1 to 7 carry {1, ~s} above their
    // sign, which folds every sign extension into the rows themselves.
    // Each negate bit sits in the gap below the next row.
    assign rows[0 +: 36] = {13'd0, ~booth_rows[20], booth_rows[20], booth_rows[20:0]};

    generate
        for (digit = 1; digit < 8; digit = digit + 1) begin : g_place
            assign rows[36*digit +: 36] =
                ({14'd0, 1'b1, ~booth_rows[21*digit+20], booth_rows[21*digit +: 20]} << (2 * digit))
                | ({35'd0, negate[digit-1]} << (2 * digit - 2));
        end
    endgenerate

    // The eight rows above read t as signed, so t bit 15 counts -2^15
    // there. This row adds the accumulator x 2^16 back when it is set.
    assign rows[36*8 +: 36] = {accumulator & {20{time_value[15]}}, 1'b0, negate[7], 14'd0};

    // Coefficient x 2^16, with 2^15 - 1 in the free low columns. That
    // constant turns a rounding tie into 0xFFFF in the low half, which
    // never carries, so the next stage needs only one increment.
    assign rows[36*9 +: 36] = {{4{coefficient[15]}}, coefficient, 16'h7FFF};

    awg_csa_tree #(
        .ROWS  (10),
        .WIDTH (36)
    ) u_tree (
        .rows  (rows),
        .sum   (sum),
        .carry (carry)
    );

endmodule
