// ---------------------------------------------------------------
// awg_axi.v  AXI4-Lite slave, registers and core requests
// ---------------------------------------------------------------
module awg_axi #(
    parameter MODES = 6
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        core_reset_n,

    input  wire [15:0] axi_awaddr,
    input  wire        axi_awvalid,
    output reg         axi_awready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    input  wire        axi_wvalid,
    output reg         axi_wready,
    output wire [1:0]  axi_bresp,
    output reg         axi_bvalid,
    input  wire        axi_bready,
    input  wire [15:0] axi_araddr,
    input  wire        axi_arvalid,
    output reg         axi_arready,
    output reg  [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output reg         axi_rvalid,
    input  wire        axi_rready,
    output reg         irq,

    input  wire        scan_en,

    output reg         seq_request,
    output wire [1:0]  seq_operation,
    output wire [7:0]  seq_index,
    output wire [31:0] seq_write_data,
    output wire [3:0]  seq_write_strobe,
    output wire [31:0] seq_start_low,
    input  wire        seq_acknowledge,
    input  wire [31:0] seq_read_data,
    input  wire        seq_error,

    output reg         segment_request,
    output wire        segment_write,
    output wire [10:0] segment_index,
    output wire [31:0] segment_write_data,
    output wire [3:0]  segment_write_strobe,
    input  wire        segment_acknowledge,
    input  wire [31:0] segment_read_data,

    output reg         cal_enable,
    output reg         cal_write,
    output wire [1:0]  cal_macro,
    output wire [7:0]  cal_address,
    output wire [31:0] cal_write_data,
    output wire [3:0]  cal_write_strobe,
    input  wire [((MODES + 1) / 2) * 32 - 1:0] cal_read_data,
    output reg         cal_switch_request,
    output reg  [2:0]  cal_switch_set,
    input  wire        cal_switch_acknowledge,
    input  wire [2:0]  cal_active_set,

    input  wire [15:0] early_count,
    input  wire [15:0] skip_count,
    input  wire [31:0] queue_status,
    input  wire [7:0]  zone_status,
    input  wire        early_event,
    input  wire        skip_event
);

    localparam CAL_MACROS = (MODES + 1) / 2;

    localparam [31:0] ID_VALUE     = 32'h4157_4701;
    localparam [3:0]  MODES_FIELD  = MODES[3:0];
    localparam [3:0]  MACRO_FIELD  = CAL_MACROS[3:0];
    localparam [31:0] CONFIG_VALUE = {8'd0, 8'd4, 8'd32, MACRO_FIELD, MODES_FIELD};

    // Word addresses of the registers
    localparam [13:0] ADDRESS_ID            = 14'h0000;
    localparam [13:0] ADDRESS_CONFIG        = 14'h0001;
    localparam [13:0] ADDRESS_IRQ_STATUS    = 14'h0002;
    localparam [13:0] ADDRESS_IRQ_ENABLE    = 14'h0003;
    localparam [13:0] ADDRESS_EARLY_COUNT   = 14'h0004;
    localparam [13:0] ADDRESS_SKIP_COUNT    = 14'h0005;
    localparam [13:0] ADDRESS_CAL_SELECT    = 14'h0006;
    localparam [13:0] ADDRESS_QUEUE_STATUS  = 14'h0007;
    localparam [13:0] ADDRESS_QUEUE_COMMIT  = 14'h0008;
    localparam [13:0] ADDRESS_PUSH_START_LO = 14'h0009;
    localparam [13:0] ADDRESS_PUSH          = 14'h000A;
    localparam [13:0] ADDRESS_ZONE_STATUS   = 14'h000B;

    localparam [2:0] STATE_IDLE      = 3'd0;
    localparam [2:0] STATE_WRITE     = 3'd1;
    localparam [2:0] STATE_READ      = 3'd2;
    localparam [2:0] STATE_EXECUTE   = 3'd3;
    localparam [2:0] STATE_CORE      = 3'd4;
    localparam [2:0] STATE_MEMORY    = 3'd5;
    localparam [2:0] STATE_RESPOND   = 3'd6;

    // ---------------------------------------------------------------
    // Incoming address classes
    // ---------------------------------------------------------------
    // Queue, descriptor and segment accesses stall before the handshake
    // while the core domain is in reset.
    wire write_core_target = (axi_awaddr[15:2] == ADDRESS_QUEUE_COMMIT) |
                             (axi_awaddr[15:2] == ADDRESS_PUSH) |
                             (axi_awaddr[15:10] == 6'b000100) |
                             (axi_awaddr[15:13] == 3'b010);
    wire read_core_target  = (axi_araddr[15:10] == 6'b000100) |
                             (axi_araddr[15:13] == 3'b010);
    wire write_waiting     = axi_awvalid & axi_wvalid;
    wire write_go          = write_waiting & (core_reset_n | ~write_core_target);
    wire read_go           = axi_arvalid & (core_reset_n | ~read_core_target);

    // ---------------------------------------------------------------
    // Transaction staging registers
    // ---------------------------------------------------------------
    reg  [2:0]  state;
    reg         transfer_write;
    reg  [13:0] address;
    reg  [31:0] write_data;
    reg  [3:0]  write_strobe;
    wire        stage_clk;
    wire        stage_load = (state == STATE_WRITE) | (state == STATE_READ);

    awg_clock_gate u_stage_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk or negedge reset_n) begin
        if (!reset_n) begin
            transfer_write <= 1'b0;
            address        <= 14'd0;
            write_data     <= 32'd0;
            write_strobe   <= 4'd0;
        end else begin
            transfer_write <= (state == STATE_WRITE);
            address        <= (state == STATE_WRITE) ? axi_awaddr[15:2] : axi_araddr[15:2];
            write_data     <= axi_wdata;
            write_strobe   <= axi_wstrb;
        end
    end

    // ---------------------------------------------------------------
    // Decode of the staged address
    // ---------------------------------------------------------------
    wire register_space   = (address[13:4] == 10'd0) & (address[3:0] <= 4'd11);
    wire descriptor_space = (address[13:8] == 6'b000100);
    wire segment_space    = (address[13:11] == 3'b010);
    wire cal_space        = (address[13:10] == 4'b1000) & ({1'b0, address[9:8]} < MACRO_FIELD[2:0]);
    wire full_strobe      = (write_strobe == 4'hF);
    wire is_irq_status    = (address == ADDRESS_IRQ_STATUS);
    wire is_irq_enable    = (address == ADDRESS_IRQ_ENABLE);
    wire is_cal_select    = (address == ADDRESS_CAL_SELECT);
    wire is_push_start    = (address == ADDRESS_PUSH_START_LO);
    wire is_queue_action  = (address == ADDRESS_QUEUE_COMMIT) | (address == ADDRESS_PUSH);
    wire seq_target       = descriptor_space | (transfer_write & is_queue_action);
    wire core_target      = seq_target | segment_space;
    wire core_busy        = segment_space ? segment_acknowledge : seq_acknowledge;
    wire action_refused   = transfer_write & (is_queue_action | is_cal_select) & ~full_strobe;

    // Writes are refused to the active set and to a pending set
    wire [2:0] target_set  = address[7:5];
    wire       set_guarded = (target_set == cal_active_set) |
                             (cal_switch_request & (target_set == cal_switch_set));

    // ---------------------------------------------------------------
    // Request fields
    // ---------------------------------------------------------------
    reg  [31:0] push_start_low;

    assign seq_operation        = descriptor_space ? {1'b0, transfer_write} : {1'b1, ~address[1]};
    assign seq_index            = address[7:0];
    assign seq_write_data       = descriptor_space ? write_data : {6'd0, write_data[25:0]};
    assign seq_write_strobe     = write_strobe;
    assign seq_start_low        = push_start_low;

    assign segment_write        = transfer_write;
    assign segment_index        = address[10:0];
    assign segment_write_data   = write_data;
    assign segment_write_strobe = write_strobe;

    assign cal_macro            = address[9:8];
    assign cal_address          = address[7:0];
    assign cal_write_data       = write_data;
    assign cal_write_strobe     = write_strobe;

    // ---------------------------------------------------------------
    // Register read values
    // ---------------------------------------------------------------
    reg  [1:0]  irq_status;
    reg  [1:0]  irq_enable;
    reg  [31:0] register_value;
    reg  [31:0] cal_word;
    integer     macro;

    always @(*) begin
        cal_word = 32'd0;
        for (macro = 0; macro < CAL_MACROS; macro = macro + 1) begin
            if (address[9:8] == macro[1:0]) begin
                cal_word = cal_read_data[32*macro +: 32];
            end
        end
    end

    always @(*) begin
        case (address)
            ADDRESS_ID:            register_value = ID_VALUE;
            ADDRESS_CONFIG:        register_value = CONFIG_VALUE;
            ADDRESS_IRQ_STATUS:    register_value = {30'd0, irq_status};
            ADDRESS_IRQ_ENABLE:    register_value = {30'd0, irq_enable};
            ADDRESS_EARLY_COUNT:   register_value = {16'd0, early_count};
            ADDRESS_SKIP_COUNT:    register_value = {16'd0, skip_count};
            ADDRESS_CAL_SELECT:    register_value = {17'd0, cal_switch_set, 3'd0, cal_switch_request,
                                                     5'd0, cal_active_set};
            ADDRESS_QUEUE_STATUS:  register_value = queue_status;
            ADDRESS_PUSH_START_LO: register_value = push_start_low;
            ADDRESS_ZONE_STATUS:   register_value = {24'd0, zone_status};
            default:               register_value = 32'd0;
        endcase
    end

    // ---------------------------------------------------------------
    // Transaction control
    // ---------------------------------------------------------------
    reg  [1:0]  memory_stage;
    reg         response_error;
    reg  [31:0] read_value;
    reg         read_load;
    reg         respond;
    reg         respond_error;

    wire        register_write  = (state == STATE_EXECUTE) & transfer_write & register_space;
    wire        core_done       = (state == STATE_CORE) & (~core_reset_n | core_busy);
    wire        memory_done     = (state == STATE_MEMORY) & (~transfer_write | (memory_stage == 2'd0)) &
                                  (transfer_write | (memory_stage == 2'd2));
    wire        core_enter      = (state == STATE_EXECUTE) & core_target & ~action_refused &
                                  core_reset_n & ~core_busy;
    wire        switch_enter    = (state == STATE_EXECUTE) & transfer_write & is_cal_select &
                                  full_strobe & ~cal_switch_request & ~cal_switch_acknowledge;
    wire        memory_enter    = (state == STATE_EXECUTE) & cal_space & ~(transfer_write & set_guarded);
    wire        execute_wait    = (state == STATE_EXECUTE) & ~action_refused &
                                  ((core_target & core_reset_n & core_busy) |
                                   (transfer_write & is_cal_select & ~cal_switch_request &
                                    cal_switch_acknowledge));

    // Ready is decided one edge before the handshake. A core reset that
    // starts in between is seen here, and the transfer ends with SLVERR.

    // Outcome of each state, with the read data to load
    always @(*) begin
        respond       = 1'b0;
        respond_error = 1'b0;
        read_load     = 1'b0;
        read_value    = 32'd0;
        case (state)
            STATE_EXECUTE: begin
                if (!execute_wait && !core_enter && !memory_enter) begin
                    respond       = 1'b1;
                    respond_error = action_refused |
                                    (transfer_write & is_cal_select & cal_switch_request) |
                                    (core_target & ~core_reset_n) |
                                    (cal_space & transfer_write) |
                                    ~(register_space | core_target | cal_space);
                    read_load     = ~transfer_write;
                    read_value    = register_value;
                end
            end
            STATE_CORE: begin
                if (core_done) begin
                    respond       = 1'b1;
                    respond_error = ~core_reset_n | (seq_target & seq_error);
                    read_load     = ~transfer_write;
                    read_value    = ~core_reset_n  ? 32'd0 :
                                    segment_space  ? segment_read_data : seq_read_data;
                end
            end
            STATE_MEMORY: begin
                if (memory_done) begin
                    respond    = 1'b1;
                    read_load  = ~transfer_write;
                    read_value = cal_word;
                end
            end
            default: begin
            end
        endcase
    end

    // Handshakes and state
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            state          <= STATE_IDLE;
            axi_awready    <= 1'b0;
            axi_wready     <= 1'b0;
            axi_arready    <= 1'b0;
            axi_bvalid     <= 1'b0;
            axi_rvalid     <= 1'b0;
            response_error <= 1'b0;
            memory_stage   <= 2'd0;
        end else begin
            axi_awready <= 1'b0;
            axi_wready  <= 1'b0;
            axi_arready <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (write_go) begin
                        axi_awready <= 1'b1;
                        axi_wready  <= 1'b1;
                        state       <= STATE_WRITE;
                    end else if (read_go) begin
                        axi_arready <= 1'b1;
                        state       <= STATE_READ;
                    end
                end
                STATE_WRITE: begin
                    state <= STATE_EXECUTE;
                end
                STATE_READ: begin
                    state <= STATE_EXECUTE;
                end
                STATE_EXECUTE: begin
                    if (core_enter) begin
                        state <= STATE_CORE;
                    end else if (memory_enter) begin
                        state <= STATE_MEMORY;
                    end
                end
                STATE_MEMORY: begin
                    memory_stage <= memory_stage + 2'd1;
                end
                STATE_RESPOND: begin
                    if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
                        axi_bvalid <= 1'b0;
                        axi_rvalid <= 1'b0;
                        state      <= STATE_IDLE;
                    end
                end
                default: begin
                end
            endcase

            if (respond) begin
                axi_bvalid     <= transfer_write;
                axi_rvalid     <= ~transfer_write;
                response_error <= respond_error;
                memory_stage   <= 2'd0;
                state          <= STATE_RESPOND;
            end
        end
    end

    assign axi_bresp = {response_error, 1'b0};
    assign axi_rresp = {response_error, 1'b0};

    // Read data
    wire read_clk;

    awg_clock_gate u_read_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk or negedge reset_n) begin
        if (!reset_n) begin
            axi_rdata <= 32'd0;
        end else begin
            axi_rdata <= read_value;
        end
    end

    // ---------------------------------------------------------------
    // Requests to the core domain
    // ---------------------------------------------------------------
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            seq_request     <= 1'b0;
            segment_request <= 1'b0;
        end else if (core_enter) begin
            seq_request     <= seq_target;
            segment_request <= segment_space;
        end else if (core_done) begin
            seq_request     <= 1'b0;
            segment_request <= 1'b0;
        end
    end

    // Calibration port A, one access per transaction
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cal_enable <= 1'b0;
            cal_write  <= 1'b0;
        end else begin
            cal_enable <= memory_enter;
            cal_write  <= memory_enter & transfer_write;
        end
    end

    // Set switch request, held until acknowledged
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            cal_switch_request <= 1'b0;
            cal_switch_set     <= 3'd0;
        end else if (switch_enter) begin
            cal_switch_request <= 1'b1;
            cal_switch_set     <= write_data[2:0];
        end else if (cal_switch_acknowledge) begin
            cal_switch_request <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // Read-write registers and interrupt
    // ---------------------------------------------------------------
    wire [1:0] irq_clear = (register_write & is_irq_status & write_strobe[0]) ? write_data[1:0] : 2'd0;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            irq_status     <= 2'd0;
            irq_enable     <= 2'd0;
            push_start_low <= 32'd0;
            irq            <= 1'b0;
        end else begin
            irq_status <= {skip_event, early_event} | (irq_status & ~irq_clear);
            irq        <= |(irq_status & irq_enable);

            if (register_write && is_irq_enable && write_strobe[0]) begin
                irq_enable <= write_data[1:0];
            end

            if (register_write && is_push_start) begin
                if (write_strobe[0]) begin
                    push_start_low[7:0] <= write_data[7:0];
                end
                if (write_strobe[1]) begin
                    push_start_low[15:8] <= write_data[15:8];
                end
                if (write_strobe[2]) begin
                    push_start_low[23:16] <= write_data[23:16];
                end
                if (write_strobe[3]) begin
                    push_start_low[31:24] <= write_data[31:24];
                end
            end
        end
    end

endmodule
