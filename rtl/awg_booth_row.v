// ---------------------------------------------------------------
// awg_booth_row.v  radix-4 Booth partial product row
// ---------------------------------------------------------------
module awg_booth_row #(
    parameter WIDTH = 16
) (
    input  wire [2:0]       bits,
    input  wire [WIDTH-1:0] multiplicand,
    output wire [WIDTH:0]   row,
    output wire             negate
);

    wire single;
    wire double;
    wire [WIDTH:0] extended;
    wire [WIDTH:0] shifted;
    wire [WIDTH:0] magnitude;

    // Digit decode
    assign single = bits[1] ^ bits[0];
    assign double = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign negate = bits[2];

    // The row is the ones' complement of digit x multiplicand. The caller
    // adds negate at the row's least significant column.
    assign extended  = {multiplicand[WIDTH-1], multiplicand};
    assign shifted   = {multiplicand, 1'b0};
    assign magnitude = ({(WIDTH + 1){single}} & extended) | ({(WIDTH + 1){double}} & shifted);
    assign row       = magnitude ^ {(WIDTH + 1){negate}};

endmodule
