// ---------------------------------------------------------------
// awg_sequencer.v  frame timing, queues, splice and zone state
// ---------------------------------------------------------------
module awg_sequencer #(
    parameter MODES = 6
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire [47:0] ts_value,
    input  wire        ts_strobe,

    input  wire        seq_request,
    input  wire [1:0]  seq_operation,
    input  wire [7:0]  seq_index,
    input  wire [31:0] seq_write_data,
    input  wire [3:0]  seq_write_strobe,
    input  wire [31:0] seq_start_low,
    output reg         seq_acknowledge,
    output reg  [31:0] seq_read_data,
    output reg         seq_error,

    output reg  [15:0] early_count,
    output reg  [15:0] skip_count,
    output wire [31:0] queue_status,
    output wire [7:0]  zone_status,
    output reg         early_event,
    output reg         skip_event,

    output reg         frame_start,
    output reg         zone_update,
    output reg  [1:0]  zone_index,
    output wire [9:0]  zone_base,
    output wire [5:0]  zone_segment,
    output wire [15:0] zone_time,
    output wire        zone_loaded
);

    localparam OPERATION_READ   = 2'd0;
    localparam OPERATION_WRITE  = 2'd1;
    localparam OPERATION_PUSH   = 2'd2;
    localparam OPERATION_COMMIT = 2'd3;

    // ---------------------------------------------------------------
    // Timestamp and strobe input registers
    // ---------------------------------------------------------------
    wire        timestamp_clk;
    reg  [47:0] timestamp;
    reg         strobe;

    // Dropped strobes load the timestamp too. This is harmless, because a
    // frame's due flags are taken at edge 1 and read only at edge 2.
    awg_clock_gate u_timestamp_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (ts_strobe),
        .test_enable (scan_en),
        .gated_clk   (timestamp_clk)
    );

    always @(posedge timestamp_clk or negedge reset_n) begin
        if (!reset_n) begin
            timestamp <= 48'd0;
        end else begin
            timestamp <= ts_value;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            strobe <= 1'b0;
        end else begin
            strobe <= ts_strobe;
        end
    end

    // ---------------------------------------------------------------
    // Frame timing
    // ---------------------------------------------------------------
    // frame_edge is k in the cycle after edge k of the running frame and
    // saturates at 32, the value that lets the next strobe in.
    reg  [5:0] frame_edge;
    wire       frame_ready = frame_edge[5];
    wire       accept      = strobe & frame_ready;
    wire       drop        = strobe & ~frame_ready;
    wire       pop_cycle   = (frame_edge == 6'd1);
    wire       zone_cycle  = (frame_edge >= 6'd2) & (frame_edge <= 6'd5);
    wire [1:0] cycle_zone  = frame_edge[1:0] - 2'd2;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_edge <= 6'd32;
        end else if (accept) begin
            frame_edge <= 6'd1;
        end else if (!frame_ready) begin
            frame_edge <= frame_edge + 6'd1;
        end
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_start <= 1'b0;
        end else begin
            frame_start <= accept;
        end
    end

    // ---------------------------------------------------------------
    // Request latch
    // ---------------------------------------------------------------
    wire        request_clk;
    reg         request_busy;
    reg  [1:0]  read_stage;
    reg  [1:0]  request_operation;
    reg  [7:0]  request_index;
    reg  [31:0] request_data;
    reg  [3:0]  request_strobe;
    reg  [31:0] request_start_low;
    wire        request_take = seq_request & ~seq_acknowledge & ~request_busy;

    awg_clock_gate u_request_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (request_take),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk or negedge reset_n) begin
        if (!reset_n) begin
            request_operation <= 2'd0;
            request_index     <= 8'd0;
            request_data      <= 32'd0;
            request_strobe    <= 4'd0;
            request_start_low <= 32'd0;
        end else begin
            request_operation <= seq_operation;
            request_index     <= seq_index;
            request_data      <= seq_write_data;
            request_strobe    <= seq_write_strobe;
            request_start_low <= seq_start_low;
        end
    end

    // Free edges
    wire queue_edge_free = ~accept & ~pop_cycle;
    wire frame_desc_read;
    wire request_open    = request_busy & ~(|read_stage);
    wire desc_operation  = ~request_operation[1];
    wire do_queue        = request_open & ~desc_operation & queue_edge_free;
    wire do_desc         = request_open & desc_operation & ~frame_desc_read;
    wire do_desc_read    = do_desc & (request_operation == OPERATION_READ);
    wire do_desc_write   = do_desc & (request_operation == OPERATION_WRITE);
    wire do_push         = do_queue & (request_operation == OPERATION_PUSH);
    wire do_commit       = do_queue & (request_operation == OPERATION_COMMIT);
    wire request_finish  = do_queue | do_desc_write | read_stage[1];
    wire push_full;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            request_busy    <= 1'b0;
            read_stage      <= 2'd0;
            seq_acknowledge <= 1'b0;
            seq_error       <= 1'b0;
        end else begin
            read_stage <= {read_stage[0], do_desc_read};

            if (request_take) begin
                request_busy <= 1'b1;
            end else if (request_finish) begin
                request_busy <= 1'b0;
            end

            if (request_finish) begin
                seq_acknowledge <= 1'b1;
                seq_error       <= do_push & push_full;
            end else if (!seq_request) begin
                seq_acknowledge <= 1'b0;
            end
        end
    end

    // ---------------------------------------------------------------
    // Queue entries
    // ---------------------------------------------------------------
    reg  [15:0]      entry_valid;
    reg  [15:0]      entry_committed;
    reg  [23:0]      entry_order;
    wire [16*48-1:0] entry_start;
    wire [16*8-1:0]  entry_primitive;
    reg  [15:0]      due;
    wire [15:0]      due_now;

    wire [1:0]  push_zone      = request_data[25:24];
    wire [7:0]  push_primitive = request_data[23:16];
    wire [47:0] push_start     = {request_data[15:0], request_start_low};
    wire [3:0]  push_valid     = entry_valid[4*push_zone +: 4];
    wire [1:0]  push_slot      = ~push_valid[0] ? 2'd0 :
                                 ~push_valid[1] ? 2'd1 :
                                 ~push_valid[2] ? 2'd2 : 2'd3;
    wire        push_write     = do_push & ~push_full;
    wire [3:0]  push_later;

    assign push_full = &push_valid;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : queue_entry
            localparam integer ZONE = entry / 4;
            localparam integer SLOT = entry % 4;

            wire        load_clk;
            wire        load = push_write & (push_zone == ZONE[1:0]) & (push_slot == SLOT[1:0]);
            reg  [47:0] start;
            reg  [7:0]  primitive_number;

            awg_clock_gate u_entry_gate (
                .clk         (clk),
                .reset_n     (reset_n),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (load_clk)
            );

            always @(posedge load_clk or negedge reset_n) begin
                if (!reset_n) begin
                    start     <= 48'd0;
                    primitive_number <= 8'd0;
                end else begin
                    start     <= push_start;
                    primitive_number <= push_primitive;
                end
            end

            assign entry_start[48*entry +: 48]   = start;
            assign entry_primitive[8*entry +: 8] = primitive_number;

            // Due when bit 47 of (T - S) mod 2^48 is 0
            assign due_now[entry] = entry_committed[entry] &
                ~(timestamp[47] ^ start[47] ^ (timestamp[46:0] < start[46:0]));
        end
    endgenerate

    // New entry against the zone's entries: later when bit 47 of
    // (S_new - S_j) mod 2^48 is 0, which also covers equal start times.
    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : push_compare
            wire [47:0] other = entry_start[48*(4*push_zone + slot) +: 48];

            assign push_later[slot] =
                ~(push_start[47] ^ other[47] ^ (push_start[46:0] < other[46:0]));
        end
    endgenerate

    // Order bits per zone, for pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3),
    // each set when the lower slot holds the later entry.
    function [5:0] order_after_push;
        input [5:0] order;
        input [1:0] slot_index;
        input [3:0] later;
        begin
            order_after_push = order;
            case (slot_index)
                2'd0: begin
                    order_after_push[0] = later[1];
                    order_after_push[1] = later[2];
                    order_after_push[2] = later[3];
                end
                2'd1: begin
                    order_after_push[0] = ~later[0];
                    order_after_push[3] = later[2];
                    order_after_push[4] = later[3];
                end
                2'd2: begin
                    order_after_push[1] = ~later[0];
                    order_after_push[3] = ~later[1];
                    order_after_push[5] = later[3];
                end
                default: begin
                    order_after_push[2] = ~later[0];
                    order_after_push[4] = ~later[1];
                    order_after_push[5] = ~later[2];
                end
            endcase
        end
    endfunction

    // Due flags
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            due <= 16'd0;
        end else begin
            due <= due_now;
        end
    end

    // ---------------------------------------------------------------
    // Pop and splice selection
    // ---------------------------------------------------------------
    wire [3:0]  splice_now;
    wire [31:0] pick_primitive;
    wire [7:0]  zone_skipped;

    genvar zone;
    generate
        for (zone = 0; zone < 4; zone = zone + 1) begin : select
            wire [3:0]  d = due[4*zone +: 4];
            wire [5:0]  p = entry_order[6*zone +: 6];
            wire [3:0]  pick;
            // Four due entries wrap the count to 0, and 0 - 1 gives the
            // three skipped entries.
            wire [1:0]  due_number = {1'b0, d[0]} + {1'b0, d[1]} + {1'b0, d[2]} + {1'b0, d[3]};
            wire [1:0]  skipped    = due_number - {1'b0, splice_now[zone]};

            assign pick[0] = d[0] & (~d[1] |  p[0]) & (~d[2] |  p[1]) & (~d[3] |  p[2]);
            assign pick[1] = d[1] & (~d[0] | ~p[0]) & (~d[2] |  p[3]) & (~d[3] |  p[4]);
            assign pick[2] = d[2] & (~d[0] | ~p[1]) & (~d[1] | ~p[3]) & (~d[3] |  p[5]);
            assign pick[3] = d[3] & (~d[0] | ~p[2]) & (~d[1] | ~p[4]) & (~d[2] | ~p[5]);

            assign splice_now[zone] = |d;
            assign pick_primitive[8*zone +: 8] =
                ({8{pick[0]}} & entry_primitive[8*(4*zone + 0) +: 8]) |
                ({8{pick[1]}} & entry_primitive[8*(4*zone + 1) +: 8]) |
                ({8{pick[2]}} & entry_primitive[8*(4*zone + 2) +: 8]) |
                ({8{pick[3]}} & entry_primitive[8*(4*zone + 3) +: 8]);
            assign zone_skipped[2*zone +: 2] = skipped;
        end
    endgenerate

    wire [3:0] skipped_total = {2'd0, zone_skipped[1:0]} + {2'd0, zone_skipped[3:2]} +
                               {2'd0, zone_skipped[5:4]} + {2'd0, zone_skipped[7:6]};
    wire       skip_now      = pop_cycle & (skipped_total != 4'd0);

    // Entry flags and order
    wire [5:0] push_order = order_after_push(entry_order[6*push_zone +: 6], push_slot, push_later);

    integer index;
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            entry_valid     <= 16'd0;
            entry_committed <= 16'd0;
            entry_order     <= 24'd0;
        end else begin
            if (pop_cycle) begin
                entry_valid     <= entry_valid & ~due;
                entry_committed <= entry_committed & ~due;
            end

            if (push_write) begin
                entry_valid[4*push_zone + push_slot]     <= 1'b1;
                entry_committed[4*push_zone + push_slot] <= 1'b0;

                // Each zone's order bits are written at a constant offset. A
                // write at the offset 6 x push_zone is flattened to a part-select
                // with a negative base, which Verilator evaluates wrongly.
                for (index = 0; index < 4; index = index + 1) begin
                    if (push_zone == index[1:0]) begin
                        entry_order[6*index +: 6] <= push_order;
                    end
                end
            end

            if (do_commit) begin
                for (index = 0; index < 16; index = index + 1) begin
                    if (request_data[index / 4]) begin
                        entry_committed[index] <= entry_valid[index];
                    end
                end
            end
        end
    end

    // Splice flags and primitives of zones 1 to 3
    wire        splice_clk;
    reg  [3:0]  splice;
    reg  [23:0] splice_primitive;

    awg_clock_gate u_splice_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (pop_cycle),
        .test_enable (scan_en),
        .gated_clk   (splice_clk)
    );

    always @(posedge splice_clk or negedge reset_n) begin
        if (!reset_n) begin
            splice           <= 4'd0;
            splice_primitive <= 24'd0;
        end else begin
            splice           <= splice_now;
            splice_primitive <= pick_primitive[31:8];
        end
    end

    // ---------------------------------------------------------------
    // Descriptor SRAM
    // ---------------------------------------------------------------
    wire [31:0] desc_data;
    wire [7:0]  frame_desc_address;
    wire        desc_enable  = frame_desc_read | do_desc;
    wire        desc_write   = ~frame_desc_read & do_desc_write;
    wire [7:0]  desc_address = frame_desc_read ? frame_desc_address : request_index;
    wire [31:0] desc_mask    = {{8{request_strobe[3]}}, {8{request_strobe[2]}},
                                {8{request_strobe[1]}}, {8{request_strobe[0]}}};

    // Zone 0 reads at edge 2 straight from the due flags, the other
    // zones at edges 3 to 5 from the registered selection.
    assign frame_desc_read = (pop_cycle & splice_now[0]) |
                             ((frame_edge == 6'd2) & splice[1]) |
                             ((frame_edge == 6'd3) & splice[2]) |
                             ((frame_edge == 6'd4) & splice[3]);

    assign frame_desc_address = pop_cycle              ? pick_primitive[7:0] :
                                (frame_edge == 6'd2)   ? splice_primitive[7:0] :
                                (frame_edge == 6'd3)   ? splice_primitive[15:8] :
                                                         splice_primitive[23:16];

    awg_sram_sp256x32 u_desc (
        .clk        (clk),
        .reset_n    (reset_n),
        .enable     (desc_enable),
        .write      (desc_write),
        .address    (desc_address),
        .write_data (request_data),
        .write_mask (desc_mask),
        .read_data  (desc_data)
    );

    // Read data held for the acknowledge
    wire read_clk;

    awg_clock_gate u_read_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (read_stage[1]),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge reset_n) begin
        if (!reset_n) begin
            seq_read_data <= 32'd0;
        end else begin
            seq_read_data <= desc_data;
        end
    end

    // ---------------------------------------------------------------
    // Zone state
    // ---------------------------------------------------------------
    wire [4*10-1:0] state_base;
    wire [4*6-1:0]  state_count;
    wire [4*16-1:0] state_step;
    wire [4*6-1:0]  state_segment;
    wire [4*16-1:0] state_time;
    wire [3:0]      state_loaded;
    wire [3:0]      state_ended;

    // Advance of the zone in turn, one zone per edge from edge 3
    wire [5:0]  current_count   = state_count[6*cycle_zone +: 6];
    wire [15:0] current_step    = state_step[16*cycle_zone +: 16];
    wire [5:0]  current_segment = state_segment[6*cycle_zone +: 6];
    wire [15:0] current_time    = state_time[16*cycle_zone +: 16];
    wire        current_loaded  = state_loaded[cycle_zone];
    wire        current_ended   = state_ended[cycle_zone];
    wire [16:0] time_sum        = {1'b0, current_time} + {1'b0, current_step};
    wire        last_segment    = (current_segment == current_count - 6'd1);

    reg  [5:0]  next_segment;
    reg  [15:0] next_time;
    reg         next_ended;

    always @(*) begin
        next_segment = current_segment;
        next_time    = current_time;
        next_ended   = current_ended;
        if (current_loaded && !current_ended) begin
            if (!time_sum[16]) begin
                next_time = time_sum[15:0];
            end else if (!last_segment) begin
                next_segment = current_segment + 6'd1;
                next_time    = time_sum[15:0];
            end else begin
                next_ended = 1'b1;
                next_time  = 16'hFFFF;
            end
        end
    end

    reg  [5:0]  advance_segment;
    reg  [15:0] advance_time;
    reg         advance_loaded;
    reg         advance_ended;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            zone_update     <= 1'b0;
            zone_index      <= 2'd0;
            advance_segment <= 6'd0;
            advance_time    <= 16'd0;
            advance_loaded  <= 1'b0;
            advance_ended   <= 1'b0;
        end else begin
            zone_update <= zone_cycle;
            if (zone_cycle) begin
                zone_index      <= cycle_zone;
                advance_segment <= next_segment;
                advance_time    <= next_time;
                advance_loaded  <= current_loaded;
                advance_ended   <= next_ended;
            end
        end
    end

    // Zone outputs for edges 4 to 7
    wire zone_splice = splice[zone_index];
    wire zone_ended  = ~zone_splice & advance_ended;

    assign zone_base    = zone_splice ? desc_data[9:0] : state_base[10*zone_index +: 10];
    assign zone_segment = zone_splice ? 6'd0 : advance_segment;
    assign zone_time    = zone_splice ? 16'd0 : advance_time;
    assign zone_loaded  = zone_splice | advance_loaded;

    generate
        for (zone = 0; zone < 4; zone = zone + 1) begin : zone_state
            wire        position_clk;
            wire        descriptor_clk;
            wire        position_load   = zone_update & (zone_index == zone);
            wire        descriptor_load = position_load & zone_splice;
            reg  [9:0]  base;
            reg  [5:0]  count;
            reg  [15:0] step;
            reg  [5:0]  segment;
            reg  [15:0] local_time;
            reg         loaded;
            reg         ended;

            awg_clock_gate u_descriptor_gate (
                .clk         (clk),
                .reset_n     (reset_n),
                .enable      (descriptor_load),
                .test_enable (scan_en),
                .gated_clk   (descriptor_clk)
            );

            awg_clock_gate u_position_gate (
                .clk         (clk),
                .reset_n     (reset_n),
                .enable      (position_load),
                .test_enable (scan_en),
                .gated_clk   (position_clk)
            );

            always @(posedge descriptor_clk or negedge reset_n) begin
                if (!reset_n) begin
                    base  <= 10'd0;
                    count <= 6'd0;
                    step  <= 16'd0;
                end else begin
                    base  <= desc_data[9:0];
                    count <= desc_data[15:10];
                    step  <= desc_data[31:16];
                end
            end

            always @(posedge position_clk or negedge reset_n) begin
                if (!reset_n) begin
                    segment    <= 6'd0;
                    local_time <= 16'd0;
                    loaded     <= 1'b0;
                    ended      <= 1'b0;
                end else begin
                    segment    <= zone_segment;
                    local_time <= zone_time;
                    loaded     <= zone_loaded;
                    ended      <= zone_ended;
                end
            end

            assign state_base[10*zone +: 10]   = base;
            assign state_count[6*zone +: 6]    = count;
            assign state_step[16*zone +: 16]   = step;
            assign state_segment[6*zone +: 6]  = segment;
            assign state_time[16*zone +: 16]   = local_time;
            assign state_loaded[zone]          = loaded;
            assign state_ended[zone]           = ended;
        end
    endgenerate

    // ---------------------------------------------------------------
    // Status and events
    // ---------------------------------------------------------------
    reg  [11:0] queue_held;
    reg  [11:0] queue_committed;
    reg         early_hold;
    reg         skip_hold;

    function [2:0] entry_number;
        input [3:0] flags;
        begin
            entry_number = {2'd0, flags[0]} + {2'd0, flags[1]} + {2'd0, flags[2]} + {2'd0, flags[3]};
        end
    endfunction

    integer status_zone;
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            queue_held      <= 12'd0;
            queue_committed <= 12'd0;
        end else begin
            for (status_zone = 0; status_zone < 4; status_zone = status_zone + 1) begin
                queue_held[3*status_zone +: 3]      <= entry_number(entry_valid[4*status_zone +: 4]);
                queue_committed[3*status_zone +: 3] <= entry_number(entry_committed[4*status_zone +: 4]);
            end
        end
    end

    assign queue_status = {1'b0, queue_committed[11:9], 1'b0, queue_held[11:9],
                           1'b0, queue_committed[8:6],  1'b0, queue_held[8:6],
                           1'b0, queue_committed[5:3],  1'b0, queue_held[5:3],
                           1'b0, queue_committed[2:0],  1'b0, queue_held[2:0]};
    assign zone_status  = {state_ended, state_loaded};

    // Events are held for two cycles, so one clk_axi edge always samples them
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            early_count <= 16'd0;
            skip_count  <= 16'd0;
            early_hold  <= 1'b0;
            skip_hold   <= 1'b0;
            early_event <= 1'b0;
            skip_event  <= 1'b0;
        end else begin
            if (drop) begin
                early_count <= early_count + 16'd1;
            end
            if (pop_cycle) begin
                skip_count <= skip_count + {12'd0, skipped_total};
            end
            early_hold  <= drop;
            skip_hold   <= skip_now;
            early_event <= drop | early_hold;
            skip_event  <= skip_now | skip_hold;
        end
    end

endmodule
