// ---------------------------------------------------------------
// awg_horner_round.v  Horner step, compound add with RNE
// ---------------------------------------------------------------
module awg_horner_round (
    input  wire [35:0] sum,
    input  wire [35:1] carry,
    input  wire        coefficient_lsb,
    output wire [19:0] result
);

    wire        low_carry;
    wire        tie;
    wire        odd;
    wire        increment;
    wire [19:0] upper;
    wire [19:0] upper_next;

    // Low half. The rows hold 2^15 - 1 extra, so a tie shows as 0xFFFF,
    // which two addends reach only with no carry out.
    assign low_carry = ({1'b0, sum[15:0]} + {1'b0, carry[15:1], 1'b0}) >= 17'h10000;
    assign tie       = &(sum[15:0] ^ {carry[15:1], 1'b0});

    // Tie parity of the product alone
    assign odd = sum[16] ^ carry[16] ^ coefficient_lsb;

    assign increment = low_carry | (tie & odd);

    // Compound add of the upper bits
    assign upper      = sum[35:16] + carry[35:16];
    assign upper_next = sum[35:16] + carry[35:16] + 20'd1;
    assign result     = increment ? upper_next : upper;

endmodule
