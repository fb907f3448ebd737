// ---------------------------------------------------------------
// cut_proof.v  calibration stages 2 and 3 around the cut
// ---------------------------------------------------------------
// Stages 2 and 3 as one function of the stage 1 registers, before the
// cut (RESOLVED = 0) and after it.
module cut_proof #(
    parameter MODES    = 4,
    parameter RESOLVED = 0
) (
    input  wire [MODES*32-1:0] product_sum,
    input  wire [MODES*29-1:0] product_carry,
    output wire [15:0]         code
);

    wire low_carry;
    wire tie;

    generate
        if (RESOLVED == 0) begin : g_before
            wire [19:0] upper_sum;
            wire [19:0] upper_carry;

            awg_cal_sum #(.MODES(MODES)) u_sum (
                .product_sum   (product_sum),
                .product_carry (product_carry),
                .upper_sum     (upper_sum),
                .upper_carry   (upper_carry),
                .low_carry     (low_carry),
                .tie           (tie)
            );

            awg_cal_round u_round (
                .upper_sum   (upper_sum),
                .upper_carry (upper_carry),
                .low_carry   (low_carry),
                .tie         (tie),
                .code        (code)
            );
        end else begin : g_after
            wire [19-RESOLVED:0] upper_sum;
            wire [19-RESOLVED:0] upper_carry;
            wire [RESOLVED-1:0]  upper_low;

            awg_cal_sum #(.MODES(MODES), .RESOLVED(RESOLVED)) u_sum (
                .product_sum   (product_sum),
                .product_carry (product_carry),
                .upper_sum     (upper_sum),
                .upper_carry   (upper_carry),
                .upper_low     (upper_low),
                .low_carry     (low_carry),
                .tie           (tie)
            );

            awg_cal_round #(.RESOLVED(RESOLVED)) u_round (
                .upper_sum   (upper_sum),
                .upper_carry (upper_carry),
                .upper_low   (upper_low),
                .low_carry   (low_carry),
                .tie         (tie),
                .code        (code)
            );
        end
    endgenerate

endmodule
