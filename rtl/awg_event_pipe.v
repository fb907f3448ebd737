// ---------------------------------------------------------------
// awg_event_pipe.v  two flop stages of the event bus
// ---------------------------------------------------------------
module awg_event_pipe (
    input  wire        clk,
    input  wire        reset_n,
    input  wire [95:0] evt_in_data,
    input  wire        evt_in_valid,
    output wire [95:0] evt_out_data,
    output wire        evt_out_valid
);

    reg [95:0] stage1_data;
    reg        stage1_valid;
    reg [95:0] stage2_data;
    reg        stage2_valid;

    // West stage
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1_data  <= 96'd0;
            stage1_valid <= 1'b0;
        end else begin
            stage1_data  <= evt_in_data;
            stage1_valid <= evt_in_valid;
        end
    end

    // East stage
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage2_data  <= 96'd0;
            stage2_valid <= 1'b0;
        end else begin
            stage2_data  <= stage1_data;
            stage2_valid <= stage1_valid;
        end
    end

    assign evt_out_data  = stage2_data;
    assign evt_out_valid = stage2_valid;

endmodule
