// ---------------------------------------------------------------
// awg_calib.v  calibration matrix and DAC output stage
// ---------------------------------------------------------------
module awg_calib #(
    parameter MODES = 6
) (
    input  wire                          clk_core,
    input  wire                          clk_axi,
    input  wire                          core_reset_n,
    input  wire                          axi_reset_n,
    input  wire                          scan_en,

    // frame and mode stream
    input  wire                          frame_start,
    input  wire                          mode_valid,
    input  wire [1:0]                    mode_zone,
    input  wire [2:0]                    mode_index,
    input  wire [15:0]                   mode_value,
    input  wire                          mode_loaded,

    // calibration port A, on clk_axi
    input  wire                          cal_enable,
    input  wire                          cal_write,
    input  wire [1:0]                    cal_macro,
    input  wire [7:0]                    cal_address,
    input  wire [31:0]                   cal_write_data,
    input  wire [3:0]                    cal_write_strobe,
    output wire [((MODES+1)/2)*32-1:0]   cal_read_data,

    // set switch
    input  wire                          cal_switch_request,
    input  wire [2:0]                    cal_switch_set,
    output reg                           cal_switch_acknowledge,
    output reg  [2:0]                    cal_active_set,

    // DAC bus
    output wire [15:0]                   dac_code,
    output wire [4:0]                    dac_channel,
    output wire                          dac_valid
);

    localparam         CAL_MACROS  = (MODES + 1) / 2;
    localparam integer DELAY       = MODES + 6;
    localparam [3:0]   START_DELAY = DELAY[3:0];

    // ---------------------------------------------------------------
    // Electrode read stream
    // ---------------------------------------------------------------
    // frame_start is sampled at edge 2, and port B must be set up at
    // edge 8 + MODES for electrode 0's read at edge 9 + MODES.
    reg  [3:0] start_count;
    reg        read_active;
    reg  [4:0] read_electrode;
    wire       stream_start;

    assign stream_start = (start_count == 4'd1);

    // Delay from frame_start to electrode 0
    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            start_count <= 4'd0;
        end else if (frame_start) begin
            start_count <= START_DELAY;
        end else if (start_count != 4'd0) begin
            start_count <= start_count - 4'd1;
        end
    end

    // Back-to-back frames join into one unbroken stream.
    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_active    <= 1'b0;
            read_electrode <= 5'd0;
        end else if (stream_start) begin
            read_active    <= 1'b1;
            read_electrode <= 5'd0;
        end else if (read_active) begin
            read_electrode <= read_electrode + 5'd1;
            if (read_electrode == 5'd31) begin
                read_active <= 1'b0;
            end
        end
    end

    // ---------------------------------------------------------------
    // Set switch
    // ---------------------------------------------------------------
    wire       first_electrode;
    wire       switch_now;
    wire [2:0] read_set;

    assign first_electrode = read_active & (read_electrode == 5'd0);
    assign switch_now      = cal_switch_request & ~cal_switch_acknowledge;

    // Electrode 0's address already carries the new set, so the frame's
    // 32 reads use one set.
    assign read_set = (first_electrode & switch_now) ? cal_switch_set : cal_active_set;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            cal_active_set         <= 3'd0;
            cal_switch_acknowledge <= 1'b0;
        end else if (first_electrode & switch_now) begin
            cal_active_set         <= cal_switch_set;
            cal_switch_acknowledge <= 1'b1;
        end else if (!cal_switch_request) begin
            cal_switch_acknowledge <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // Calibration SRAMs
    // ---------------------------------------------------------------
    wire [31:0]              port_a_mask;
    wire [7:0]               read_address;
    wire [CAL_MACROS*32-1:0] coefficient_words;

    // Byte enables of port A
    assign port_a_mask = {{8{cal_write_strobe[3]}}, {8{cal_write_strobe[2]}},
                          {8{cal_write_strobe[1]}}, {8{cal_write_strobe[0]}}};

    // Port B word: set x 32 + electrode
    assign read_address = {read_set, read_electrode};

    // Macro i holds modes 2i and 2i + 1. Each instance has a name of its
    // own, so that the floorplan finds u_cal0 to u_cal3.
    generate
        if (CAL_MACROS > 0) begin : g_cal0
            awg_sram_tp256x32 u_cal0 (
                .a_clk        (clk_axi),
                .a_reset_n    (axi_reset_n),
                .a_enable     (cal_enable & (cal_macro == 2'd0)),
                .a_write      (cal_write),
                .a_address    (cal_address),
                .a_write_data (cal_write_data),
                .a_write_mask (port_a_mask),
                .a_read_data  (cal_read_data[0 +: 32]),
                .b_clk        (clk_core),
                .b_reset_n    (core_reset_n),
                .b_enable     (read_active),
                .b_address    (read_address),
                .b_read_data  (coefficient_words[0 +: 32])
            );
        end

        if (CAL_MACROS > 1) begin : g_cal1
            awg_sram_tp256x32 u_cal1 (
                .a_clk        (clk_axi),
                .a_reset_n    (axi_reset_n),
                .a_enable     (cal_enable & (cal_macro == 2'd1)),
                .a_write      (cal_write),
                .a_address    (cal_address),
                .a_write_data (cal_write_data),
                .a_write_mask (port_a_mask),
                .a_read_data  (cal_read_data[32 +: 32]),
                .b_clk        (clk_core),
                .b_reset_n    (core_reset_n),
                .b_enable     (read_active),
                .b_address    (read_address),
                .b_read_data  (coefficient_words[32 +: 32])
            );
        end

        if (CAL_MACROS > 2) begin : g_cal2
            awg_sram_tp256x32 u_cal2 (
                .a_clk        (clk_axi),
                .a_reset_n    (axi_reset_n),
                .a_enable     (cal_enable & (cal_macro == 2'd2)),
                .a_write      (cal_write),
                .a_address    (cal_address),
                .a_write_data (cal_write_data),
                .a_write_mask (port_a_mask),
                .a_read_data  (cal_read_data[64 +: 32]),
                .b_clk        (clk_core),
                .b_reset_n    (core_reset_n),
                .b_enable     (read_active),
                .b_address    (read_address),
                .b_read_data  (coefficient_words[64 +: 32])
            );
        end

        if (CAL_MACROS > 3) begin : g_cal3
            awg_sram_tp256x32 u_cal3 (
                .a_clk        (clk_axi),
                .a_reset_n    (axi_reset_n),
                .a_enable     (cal_enable & (cal_macro == 2'd3)),
                .a_write      (cal_write),
                .a_address    (cal_address),
                .a_write_data (cal_write_data),
                .a_write_mask (port_a_mask),
                .a_read_data  (cal_read_data[96 +: 32]),
                .b_clk        (clk_core),
                .b_reset_n    (core_reset_n),
                .b_enable     (read_active),
                .b_address    (read_address),
                .b_read_data  (coefficient_words[96 +: 32])
            );
        end
    endgenerate

    // ---------------------------------------------------------------
    // Read tags
    // ---------------------------------------------------------------
    // sample_* line up with the edge that port B samples, data_* with
    // the read registers.
    reg       sample_valid;
    reg [4:0] sample_electrode;
    reg       data_valid;
    reg [4:0] data_electrode;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            sample_valid     <= 1'b0;
            sample_electrode <= 5'd0;
            data_valid       <= 1'b0;
            data_electrode   <= 5'd0;
        end else begin
            sample_valid     <= read_active;
            sample_electrode <= read_electrode;
            data_valid       <= sample_valid;
            data_electrode   <= sample_electrode;
        end
    end

    // ---------------------------------------------------------------
    // Mode buffers
    // ---------------------------------------------------------------
    // Zones alternate between the two buffers. Zone z's last mode value
    // arrives in the cycle of its first electrode's product, so that one
    // is taken from the mode stream directly.
    wire [1:0]            buffer_loaded;
    wire [2*MODES*16-1:0] buffer_values;

    genvar buffer;
    genvar mode;
    generate
        for (buffer = 0; buffer < 2; buffer = buffer + 1) begin : g_buffer
            for (mode = 0; mode < MODES; mode = mode + 1) begin : g_mode
                wire       slot_clk;
                reg [15:0] value;

                awg_clock_gate u_gate (
                    .clk         (clk_core),
                    .reset_n     (core_reset_n),
                    .enable      (mode_valid & (mode_zone[0] == buffer) & (mode_index == mode)),
                    .test_enable (scan_en),
                    .gated_clk   (slot_clk)
                );

                // Mode value of the buffer's zone
                always @(posedge slot_clk or negedge core_reset_n) begin
                    if (!core_reset_n) begin
                        value <= 16'd0;
                    end else begin
                        value <= mode_value;
                    end
                end

                assign buffer_values[16*(MODES*buffer+mode) +: 16] = value;

                // The zone's loaded flag goes with its mode 0
                if (mode == 0) begin : g_flag
                    reg loaded;

                    always @(posedge slot_clk or negedge core_reset_n) begin
                        if (!core_reset_n) begin
                            loaded <= 1'b0;
                        end else begin
                            loaded <= mode_loaded;
                        end
                    end

                    assign buffer_loaded[buffer] = loaded;
                end
            end
        end
    endgenerate

    // ---------------------------------------------------------------
    // Stage 1: products K x v to carry-save
    // ---------------------------------------------------------------
    wire                data_buffer;
    wire                data_first;
    wire [MODES*32-1:0] product_sum;
    wire [MODES*29-1:0] product_carry;

    assign data_buffer = data_electrode[3];
    assign data_first  = (data_electrode[2:0] == 3'd0);

    generate
        for (mode = 0; mode < MODES; mode = mode + 1) begin : g_product
            wire [15:0] coefficient;
            wire [15:0] value;

            // K of mode 2i in bits 15:0 of macro i, mode 2i + 1 in 31:16
            assign coefficient = coefficient_words[16*mode +: 16];

            if (mode == MODES - 1) begin : g_last
                assign value = data_first ? mode_value :
                               buffer_values[16*(MODES*data_buffer+mode) +: 16];
            end else begin : g_held
                assign value = buffer_values[16*(MODES*data_buffer+mode) +: 16];
            end

            awg_cal_product u_product (
                .coefficient (coefficient),
                .value       (value),
                .sum         (product_sum[32*mode +: 32]),
                .carry       (product_carry[29*mode +: 29])
            );
        end
    endgenerate

    reg [MODES*32-1:0] stage1_sum;
    reg [MODES*29-1:0] stage1_carry;
    reg                stage1_valid;
    reg [4:0]          stage1_channel;
    reg                stage1_loaded;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stage1_sum     <= {(MODES*32){1'b0}};
            stage1_carry   <= {(MODES*29){1'b0}};
            stage1_valid   <= 1'b0;
            stage1_channel <= 5'd0;
            stage1_loaded  <= 1'b0;
        end else begin
            stage1_sum     <= product_sum;
            stage1_carry   <= product_carry;
            stage1_valid   <= data_valid;
            stage1_channel <= data_electrode;
            stage1_loaded  <= buffer_loaded[data_buffer];
        end
    end

    // ---------------------------------------------------------------
    // Stage 2: sum of products, low 14 bits resolved
    // ---------------------------------------------------------------
    wire [19:0] total_upper_sum;
    wire [19:0] total_upper_carry;
    wire        total_low_carry;
    wire        total_tie;

    awg_cal_sum #(
        .MODES (MODES)
    ) u_sum (
        .product_sum   (stage1_sum),
        .product_carry (stage1_carry),
        .upper_sum     (total_upper_sum),
        .upper_carry   (total_upper_carry),
        .low_carry     (total_low_carry),
        .tie           (total_tie)
    );

    reg [19:0] stage2_sum;
    reg [19:0] stage2_carry;
    reg        stage2_low_carry;
    reg        stage2_tie;
    reg        stage2_valid;
    reg [4:0]  stage2_channel;
    reg        stage2_loaded;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stage2_sum       <= 20'd0;
            stage2_carry     <= 20'd0;
            stage2_low_carry <= 1'b0;
            stage2_tie       <= 1'b0;
            stage2_valid     <= 1'b0;
            stage2_channel   <= 5'd0;
            stage2_loaded    <= 1'b0;
        end else begin
            stage2_sum       <= total_upper_sum;
            stage2_carry     <= total_upper_carry;
            stage2_low_carry <= total_low_carry;
            stage2_tie       <= total_tie;
            stage2_valid     <= stage1_valid;
            stage2_channel   <= stage1_channel;
            stage2_loaded    <= stage1_loaded;
        end
    end

    // ---------------------------------------------------------------
    // Stage 3: rounding, saturation, DAC register
    // ---------------------------------------------------------------
    wire [15:0] rounded_code;
    wire [15:0] code;

    awg_cal_round u_round (
        .upper_sum   (stage2_sum),
        .upper_carry (stage2_carry),
        .low_carry   (stage2_low_carry),
        .tie         (stage2_tie),
        .code        (rounded_code)
    );

    // An unloaded zone's electrodes sit at midscale
    assign code = stage2_loaded ? rounded_code : 16'h8000;

    reg [15:0] stage3_code;
    reg [4:0]  stage3_channel;
    reg        stage3_valid;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stage3_code    <= 16'd0;
            stage3_channel <= 5'd0;
            stage3_valid   <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
            if (stage2_valid) begin
                stage3_code    <= code;
                stage3_channel <= stage2_channel;
            end
        end
    end

    assign dac_code    = stage3_code;
    assign dac_channel = stage3_channel;
    assign dac_valid   = stage3_valid;

endmodule
