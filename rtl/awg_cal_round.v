// ---------------------------------------------------------------
// awg_cal_round.v  rounding, saturation and offset-binary code
// ---------------------------------------------------------------
module awg_cal_round (
    input  wire [19:0] upper_sum,
    input  wire [19:0] upper_carry,
    input  wire        low_carry,
    input  wire        tie,
    output wire [15:0] code
);

    wire [19:0] upper;
    wire [19:0] upper_next;
    wire        increment;
    wire [19:0] rounded;
    wire        above_range;
    wire        below_range;
    wire [15:0] saturated;

    // upper is the sum rounded half down. A tie of a sum at or above
    // zero goes up instead, which is the tie away from zero.
    assign upper      = upper_sum + upper_carry;
    assign upper_next = upper_sum + upper_carry + 20'd1;
    assign increment  = low_carry | (tie & ~upper[19]);
    assign rounded    = increment ? upper_next : upper;

    // Saturation to signed 16 bits
    assign above_range = ~rounded[19] & (|rounded[18:15]);
    assign below_range = rounded[19] & ~(&rounded[18:15]);
    assign saturated   = above_range ? 16'h7FFF :
                         below_range ? 16'h8000 :
                         rounded[15:0];

    // Offset binary
    assign code = {~saturated[15], saturated[14:0]};

endmodule
