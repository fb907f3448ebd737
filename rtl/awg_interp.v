// ---------------------------------------------------------------
// awg_interp.v  segment memories and Horner pipeline
// ---------------------------------------------------------------
module awg_interp #(
    parameter MODES = 6
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    // frame and zone state from the sequencer
    input  wire        frame_start,
    input  wire        zone_update,
    input  wire [1:0]  zone_index,
    input  wire [9:0]  zone_base,
    input  wire [5:0]  zone_segment,
    input  wire [15:0] zone_time,
    input  wire        zone_loaded,

    // segment channel from the AXI slave
    input  wire        segment_request,
    input  wire        segment_write,
    input  wire [10:0] segment_index,
    input  wire [31:0] segment_write_data,
    input  wire [3:0]  segment_write_strobe,
    output reg         segment_acknowledge,
    output reg  [31:0] segment_read_data,

    // mode stream to the calibration
    output wire        mode_valid,
    output wire [1:0]  mode_zone,
    output wire [2:0]  mode_index,
    output wire [15:0] mode_value,
    output wire        mode_loaded
);

    localparam integer LAST       = 24 + MODES - 1;
    localparam [4:0]   LAST_SLOT  = LAST[4:0];
    localparam [3:0]   MODE_LIMIT = MODES[3:0];
    localparam [9:0]   MODES_WIDE = {6'd0, MODE_LIMIT};

    // ---------------------------------------------------------------
    // Zone state
    // ---------------------------------------------------------------
    wire [9:0]      first_segment;
    wire [4*10-1:0] held_first;
    wire [4*16-1:0] held_time;
    wire [3:0]      held_loaded;

    // First segment of the zone's modes, modulo 1,024
    assign first_segment = zone_base + zone_segment * MODES_WIDE;

    genvar zone;
    generate
        for (zone = 0; zone < 4; zone = zone + 1) begin : g_zone
            wire       zone_clk;
            reg [9:0]  first;
            reg [15:0] time_value;
            reg        loaded;

            awg_clock_gate u_gate (
                .clk         (clk),
                .reset_n     (reset_n),
                .enable      (zone_update & (zone_index == zone)),
                .test_enable (scan_en),
                .gated_clk   (zone_clk)
            );

            // Zone state at the zone's update edge
            always @(posedge zone_clk or negedge reset_n) begin
                if (!reset_n) begin
                    first      <= 10'd0;
                    time_value <= 16'd0;
                    loaded     <= 1'b0;
                end else begin
                    first      <= first_segment;
                    time_value <= zone_time;
                    loaded     <= zone_loaded;
                end
            end

            assign held_first[10*zone +: 10] = first;
            assign held_time[16*zone +: 16]  = time_value;
            assign held_loaded[zone]         = loaded;
        end
    endgenerate

    // ---------------------------------------------------------------
    // Frame slots
    // ---------------------------------------------------------------
    // Zone z mode m reads at edge 4 + k, with k = 8z + m. slot_count
    // holds the k of the read two edges ahead, so that the pin registers
    // load one edge before their read.
    reg       slot_running;
    reg [4:0] slot_count;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            slot_running <= 1'b0;
            slot_count   <= 5'd0;
        end else if (frame_start) begin
            slot_running <= 1'b1;
            slot_count   <= 5'd0;
        end else if (slot_running) begin
            slot_count <= slot_count + 5'd1;
            if (slot_count == LAST_SLOT) begin
                slot_running <= 1'b0;
            end
        end
    end

    // Read due two edges ahead
    wire [1:0] slot_zone;
    wire [2:0] slot_mode;
    wire       frame_read_next;
    wire       zone_bypass;
    wire [9:0] slot_first;
    wire       slot_loaded;

    assign slot_zone       = slot_count[4:3];
    assign slot_mode       = slot_count[2:0];
    assign frame_read_next = slot_running & ({1'b0, slot_mode} < MODE_LIMIT);

    // Zone 0 mode 1 is set up at edge 4, while zone 0's state is still
    // on the inputs.
    assign zone_bypass = zone_update & (zone_index == slot_zone);
    assign slot_first  = zone_bypass ? first_segment : held_first[10*slot_zone +: 10];
    assign slot_loaded = zone_bypass ? zone_loaded : held_loaded[slot_zone];

    // ---------------------------------------------------------------
    // Segment channel
    // ---------------------------------------------------------------
    wire        staged_clk;
    wire        segment_take;
    reg         segment_pending;
    reg         staged_write;
    reg  [9:0]  staged_segment;
    reg         staged_half;
    reg  [31:0] staged_data;
    reg  [3:0]  staged_strobe;
    reg         sram_axi;
    reg         sample_axi;
    reg         data_axi;

    // A request is taken once, when the channel is idle. It completes
    // even if the request falls early.
    assign segment_take = segment_request & ~segment_acknowledge & ~segment_pending
                          & ~sram_axi & ~sample_axi & ~data_axi;

    awg_clock_gate u_staged_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (segment_take),
        .test_enable (scan_en),
        .gated_clk   (staged_clk)
    );

    // Request fields
    always @(posedge staged_clk or negedge reset_n) begin
        if (!reset_n) begin
            staged_write   <= 1'b0;
            staged_segment <= 10'd0;
            staged_half    <= 1'b0;
            staged_data    <= 32'd0;
            staged_strobe  <= 4'd0;
        end else begin
            staged_write   <= segment_write;
            staged_segment <= segment_index[10:1];
            staged_half    <= segment_index[0];
            staged_data    <= segment_write_data;
            staged_strobe  <= segment_write_strobe;
        end
    end

    // ---------------------------------------------------------------
    // Segment SRAM pins
    // ---------------------------------------------------------------
    // These registers drive the pins for the edge after they load. A
    // frame read goes first, and a pending access takes any other edge.
    reg       first_read;
    reg       sram_enable;
    reg       sram_write;
    reg [9:0] sram_segment;
    reg       sram_frame;
    reg [1:0] sram_zone;
    reg [2:0] sram_mode;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_read      <= 1'b0;
            sram_enable     <= 1'b0;
            sram_write      <= 1'b0;
            sram_segment    <= 10'd0;
            sram_frame      <= 1'b0;
            sram_axi        <= 1'b0;
            sram_zone       <= 2'd0;
            sram_mode       <= 3'd0;
            segment_pending <= 1'b0;
        end else begin
            first_read <= frame_read_next & (slot_count == 5'd0);

            if (frame_read_next) begin
                sram_enable  <= slot_loaded;
                sram_write   <= 1'b0;
                sram_segment <= slot_first + {7'd0, slot_mode};
                sram_frame   <= 1'b1;
                sram_axi     <= 1'b0;
                sram_zone    <= slot_zone;
                sram_mode    <= slot_mode;
            end else if (segment_pending) begin
                sram_enable     <= 1'b1;
                sram_write      <= staged_write;
                sram_segment    <= staged_segment;
                sram_frame      <= 1'b0;
                sram_axi        <= 1'b1;
                segment_pending <= 1'b0;
            end else begin
                sram_enable <= 1'b0;
                sram_write  <= 1'b0;
                sram_frame  <= 1'b0;
                sram_axi    <= 1'b0;
            end

            if (segment_take) begin
                segment_pending <= 1'b1;
            end
        end
    end

    // Zone 0 mode 0 reads at edge 4, where its address comes straight
    // from the sequencer's zone state.
    wire [9:0]  pin_segment;
    wire        pin_enable;
    wire [31:0] strobe_mask;
    wire [63:0] pin_mask;
    wire [63:0] seg0_data;
    wire [63:0] seg1_data;

    assign pin_segment = first_read ? first_segment : sram_segment;
    assign pin_enable  = first_read ? zone_loaded : sram_enable;

    // Byte enables of the addressed half
    assign strobe_mask = {{8{staged_strobe[3]}}, {8{staged_strobe[2]}},
                          {8{staged_strobe[1]}}, {8{staged_strobe[0]}}};
    assign pin_mask    = staged_half ? {strobe_mask, 32'd0} : {32'd0, strobe_mask};

    awg_sram_sp512x64 u_seg0 (
        .clk        (clk),
        .reset_n    (reset_n),
        .enable     (pin_enable & ~pin_segment[9]),
        .write      (sram_write),
        .address    (pin_segment[8:0]),
        .write_data ({staged_data, staged_data}),
        .write_mask (pin_mask),
        .read_data  (seg0_data)
    );

    awg_sram_sp512x64 u_seg1 (
        .clk        (clk),
        .reset_n    (reset_n),
        .enable     (pin_enable & pin_segment[9]),
        .write      (sram_write),
        .address    (pin_segment[8:0]),
        .write_data ({staged_data, staged_data}),
        .write_mask (pin_mask),
        .read_data  (seg1_data)
    );

    // ---------------------------------------------------------------
    // Read stream
    // ---------------------------------------------------------------
    // sample_* line up with the edge that the SRAM samples, data_* with
    // the read registers. t and the loaded flag join at data_*, after
    // zone 0's state has been taken at edge 4.
    reg        sample_frame;
    reg        sample_upper;
    reg [1:0]  sample_zone;
    reg [2:0]  sample_mode;
    reg        data_frame;
    reg        data_upper;
    reg [1:0]  data_zone;
    reg [2:0]  data_mode;
    reg [15:0] data_time;
    reg        data_loaded;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            sample_frame <= 1'b0;
            sample_axi   <= 1'b0;
            sample_upper <= 1'b0;
            sample_zone  <= 2'd0;
            sample_mode  <= 3'd0;
            data_frame   <= 1'b0;
            data_axi     <= 1'b0;
            data_upper   <= 1'b0;
            data_zone    <= 2'd0;
            data_mode    <= 3'd0;
            data_time    <= 16'd0;
            data_loaded  <= 1'b0;
        end else begin
            sample_frame <= sram_frame;
            sample_axi   <= sram_axi;
            sample_upper <= pin_segment[9];
            sample_zone  <= sram_zone;
            sample_mode  <= sram_mode;
            data_frame   <= sample_frame;
            data_axi     <= sample_axi;
            data_upper   <= sample_upper;
            data_zone    <= sample_zone;
            data_mode    <= sample_mode;
            data_time    <= held_time[16*sample_zone +: 16];
            data_loaded  <= held_loaded[sample_zone];
        end
    end

    // ---------------------------------------------------------------
    // Segment channel completion
    // ---------------------------------------------------------------
    wire [63:0] segment_word;
    wire        read_clk;

    assign segment_word = data_upper ? seg1_data : seg0_data;

    awg_clock_gate u_read_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (data_axi & ~staged_write),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // Read data, held with the acknowledge
    always @(posedge read_clk or negedge reset_n) begin
        if (!reset_n) begin
            segment_read_data <= 32'd0;
        end else begin
            segment_read_data <= staged_half ? segment_word[63:32] : segment_word[31:0];
        end
    end

    // Four-phase acknowledge
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            segment_acknowledge <= 1'b0;
        end else if (data_axi) begin
            segment_acknowledge <= 1'b1;
        end else if (!segment_request) begin
            segment_acknowledge <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // Horner step 1: acc = c3, then RNE(acc x t / 2^16) + c2
    // ---------------------------------------------------------------
    wire [35:0] step1_sum;
    wire [35:1] step1_carry;
    wire [19:0] step1_result;

    awg_horner_reduce u_step1_reduce (
        .accumulator ({{4{segment_word[63]}}, segment_word[63:48]}),
        .time_value  (data_time),
        .coefficient (segment_word[47:32]),
        .sum         (step1_sum),
        .carry       (step1_carry)
    );

    reg [35:0] stage1_sum;
    reg [35:1] stage1_carry;
    reg        stage1_lsb;
    reg [31:0] stage1_coefficients;
    reg [15:0] stage1_time;
    reg        stage1_valid;
    reg [1:0]  stage1_zone;
    reg [2:0]  stage1_mode;
    reg        stage1_loaded;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1_sum          <= 36'd0;
            stage1_carry        <= 35'd0;
            stage1_lsb          <= 1'b0;
            stage1_coefficients <= 32'd0;
            stage1_time         <= 16'd0;
            stage1_valid        <= 1'b0;
            stage1_zone         <= 2'd0;
            stage1_mode         <= 3'd0;
            stage1_loaded       <= 1'b0;
        end else begin
            stage1_sum          <= step1_sum;
            stage1_carry        <= step1_carry;
            stage1_lsb          <= segment_word[32];
            stage1_coefficients <= segment_word[31:0];
            stage1_time         <= data_time;
            stage1_valid        <= data_frame;
            stage1_zone         <= data_zone;
            stage1_mode         <= data_mode;
            stage1_loaded       <= data_loaded;
        end
    end

    awg_horner_round u_step1_round (
        .sum             (stage1_sum),
        .carry           (stage1_carry),
        .coefficient_lsb (stage1_lsb),
        .result          (step1_result)
    );

    reg [19:0] stage2_acc;
    reg [31:0] stage2_coefficients;
    reg [15:0] stage2_time;
    reg        stage2_valid;
    reg [1:0]  stage2_zone;
    reg [2:0]  stage2_mode;
    reg        stage2_loaded;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage2_acc          <= 20'd0;
            stage2_coefficients <= 32'd0;
            stage2_time         <= 16'd0;
            stage2_valid        <= 1'b0;
            stage2_zone         <= 2'd0;
            stage2_mode         <= 3'd0;
            stage2_loaded       <= 1'b0;
        end else begin
            stage2_acc          <= step1_result;
            stage2_coefficients <= stage1_coefficients;
            stage2_time         <= stage1_time;
            stage2_valid        <= stage1_valid;
            stage2_zone         <= stage1_zone;
            stage2_mode         <= stage1_mode;
            stage2_loaded       <= stage1_loaded;
        end
    end

    // ---------------------------------------------------------------
    // Horner step 2: RNE(acc x t / 2^16) + c1
    // ---------------------------------------------------------------
    wire [35:0] step2_sum;
    wire [35:1] step2_carry;
    wire [19:0] step2_result;

    awg_horner_reduce u_step2_reduce (
        .accumulator (stage2_acc),
        .time_value  (stage2_time),
        .coefficient (stage2_coefficients[31:16]),
        .sum         (step2_sum),
        .carry       (step2_carry)
    );

    reg [35:0] stage3_sum;
    reg [35:1] stage3_carry;
    reg        stage3_lsb;
    reg [15:0] stage3_coefficient;
    reg [15:0] stage3_time;
    reg        stage3_valid;
    reg [1:0]  stage3_zone;
    reg [2:0]  stage3_mode;
    reg        stage3_loaded;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage3_sum         <= 36'd0;
            stage3_carry       <= 35'd0;
            stage3_lsb         <= 1'b0;
            stage3_coefficient <= 16'd0;
            stage3_time        <= 16'd0;
            stage3_valid       <= 1'b0;
            stage3_zone        <= 2'd0;
            stage3_mode        <= 3'd0;
            stage3_loaded      <= 1'b0;
        end else begin
            stage3_sum         <= step2_sum;
            stage3_carry       <= step2_carry;
            stage3_lsb         <= stage2_coefficients[16];
            stage3_coefficient <= stage2_coefficients[15:0];
            stage3_time        <= stage2_time;
            stage3_valid       <= stage2_valid;
            stage3_zone        <= stage2_zone;
            stage3_mode        <= stage2_mode;
            stage3_loaded      <= stage2_loaded;
        end
    end

    awg_horner_round u_step2_round (
        .sum             (stage3_sum),
        .carry           (stage3_carry),
        .coefficient_lsb (stage3_lsb),
        .result          (step2_result)
    );

    reg [19:0] stage4_acc;
    reg [15:0] stage4_coefficient;
    reg [15:0] stage4_time;
    reg        stage4_valid;
    reg [1:0]  stage4_zone;
    reg [2:0]  stage4_mode;
    reg        stage4_loaded;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage4_acc         <= 20'd0;
            stage4_coefficient <= 16'd0;
            stage4_time        <= 16'd0;
            stage4_valid       <= 1'b0;
            stage4_zone        <= 2'd0;
            stage4_mode        <= 3'd0;
            stage4_loaded      <= 1'b0;
        end else begin
            stage4_acc         <= step2_result;
            stage4_coefficient <= stage3_coefficient;
            stage4_time        <= stage3_time;
            stage4_valid       <= stage3_valid;
            stage4_zone        <= stage3_zone;
            stage4_mode        <= stage3_mode;
            stage4_loaded      <= stage3_loaded;
        end
    end

    // ---------------------------------------------------------------
    // Horner step 3: RNE(acc x t / 2^16) + c0, then saturation
    // ---------------------------------------------------------------
    wire [35:0] step3_sum;
    wire [35:1] step3_carry;
    wire [19:0] step3_result;

    awg_horner_reduce u_step3_reduce (
        .accumulator (stage4_acc),
        .time_value  (stage4_time),
        .coefficient (stage4_coefficient),
        .sum         (step3_sum),
        .carry       (step3_carry)
    );

    reg [35:0] stage5_sum;
    reg [35:1] stage5_carry;
    reg        stage5_lsb;
    reg        stage5_valid;
    reg [1:0]  stage5_zone;
    reg [2:0]  stage5_mode;
    reg        stage5_loaded;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage5_sum    <= 36'd0;
            stage5_carry  <= 35'd0;
            stage5_lsb    <= 1'b0;
            stage5_valid  <= 1'b0;
            stage5_zone   <= 2'd0;
            stage5_mode   <= 3'd0;
            stage5_loaded <= 1'b0;
        end else begin
            stage5_sum    <= step3_sum;
            stage5_carry  <= step3_carry;
            stage5_lsb    <= stage4_coefficient[0];
            stage5_valid  <= stage4_valid;
            stage5_zone   <= stage4_zone;
            stage5_mode   <= stage4_mode;
            stage5_loaded <= stage4_loaded;
        end
    end

    awg_horner_round u_step3_round (
        .sum             (stage5_sum),
        .carry           (stage5_carry),
        .coefficient_lsb (stage5_lsb),
        .result          (step3_result)
    );

    // Saturation to signed 16 bits
    wire        above_range;
    wire        below_range;
    wire [15:0] saturated;

    assign above_range = ~step3_result[19] & (|step3_result[18:15]);
    assign below_range = step3_result[19] & ~(&step3_result[18:15]);
    assign saturated   = above_range ? 16'h7FFF :
                         below_range ? 16'h8000 :
                         step3_result[15:0];

    reg [15:0] stage6_value;
    reg        stage6_valid;
    reg [1:0]  stage6_zone;
    reg [2:0]  stage6_mode;
    reg        stage6_loaded;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage6_value  <= 16'd0;
            stage6_valid  <= 1'b0;
            stage6_zone   <= 2'd0;
            stage6_mode   <= 3'd0;
            stage6_loaded <= 1'b0;
        end else begin
            stage6_value  <= saturated;
            stage6_valid  <= stage5_valid;
            stage6_zone   <= stage5_zone;
            stage6_mode   <= stage5_mode;
            stage6_loaded <= stage5_loaded;
        end
    end

    assign mode_valid  = stage6_valid;
    assign mode_zone   = stage6_zone;
    assign mode_index  = stage6_mode;
    assign mode_value  = stage6_value;
    assign mode_loaded = stage6_loaded;

endmodule
