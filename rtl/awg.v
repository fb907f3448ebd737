// ---------------------------------------------------------------
// awg.v  electrode waveform engine, block top
// ---------------------------------------------------------------
module awg #(
    parameter MODES = 7
) (
    input  wire        clk_core,
    input  wire        clk_axi,
    input  wire        rst_core_n,
    input  wire        rst_axi_n,

    // timestamp
    input  wire [47:0] ts_value,
    input  wire        ts_strobe,

    // event bus
    input  wire [95:0] evt_in_data,
    input  wire        evt_in_valid,
    output wire [95:0] evt_out_data,
    output wire        evt_out_valid,

    // DAC bus
    output wire [15:0] dac_code,
    output wire [4:0]  dac_channel,
    output wire        dac_valid,

    // AXI4-Lite slave
    input  wire [15:0] axi_awaddr,
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    output wire [1:0]  axi_bresp,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    input  wire [15:0] axi_araddr,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output wire        axi_rvalid,
    input  wire        axi_rready,
    output wire        irq,

    // test
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam CAL_MACROS = (MODES + 1) / 2;

    // ---------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------
    wire core_reset_n;
    wire axi_reset_n;

    awg_reset_sync u_core_reset (
        .clk         (clk_core),
        .reset_in_n  (rst_core_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    awg_reset_sync u_axi_reset (
        .clk         (clk_axi),
        .reset_in_n  (rst_axi_n),
        .test_mode   (test_mode),
        .reset_out_n (axi_reset_n)
    );

    // ---------------------------------------------------------------
    // Unit connections
    // ---------------------------------------------------------------
    wire                    seq_request;
    wire [1:0]              seq_operation;
    wire [7:0]              seq_index;
    wire [31:0]             seq_write_data;
    wire [3:0]              seq_write_strobe;
    wire [31:0]             seq_start_low;
    wire                    seq_acknowledge;
    wire [31:0]             seq_read_data;
    wire                    seq_error;

    wire                    segment_request;
    wire                    segment_write;
    wire [10:0]             segment_index;
    wire [31:0]             segment_write_data;
    wire [3:0]              segment_write_strobe;
    wire                    segment_acknowledge;
    wire [31:0]             segment_read_data;

    wire                    cal_enable;
    wire                    cal_write;
    wire [1:0]              cal_macro;
    wire [7:0]              cal_address;
    wire [31:0]             cal_write_data;
    wire [3:0]              cal_write_strobe;
    wire [CAL_MACROS*32-1:0] cal_read_data;
    wire                    cal_switch_request;
    wire [2:0]              cal_switch_set;
    wire                    cal_switch_acknowledge;
    wire [2:0]              cal_active_set;

    wire [15:0]             early_count;
    wire [15:0]             skip_count;
    wire [31:0]             queue_status;
    wire [7:0]              zone_status;
    wire                    early_event;
    wire                    skip_event;

    wire                    frame_start;
    wire                    zone_update;
    wire [1:0]              zone_index;
    wire [9:0]              zone_base;
    wire [5:0]              zone_segment;
    wire [15:0]             zone_time;
    wire                    zone_loaded;

    wire                    mode_valid;
    wire [1:0]              mode_zone;
    wire [2:0]              mode_index;
    wire [15:0]             mode_value;
    wire                    mode_loaded;

    // ---------------------------------------------------------------
    // AXI4-Lite slave and registers
    // ---------------------------------------------------------------
    awg_axi #(
        .MODES (MODES)
    ) u_axi (
        .clk                  (clk_axi),
        .reset_n              (axi_reset_n),
        .core_reset_n         (core_reset_n),
        .axi_awaddr           (axi_awaddr),
        .axi_awvalid          (axi_awvalid),
        .axi_awready          (axi_awready),
        .axi_wdata            (axi_wdata),
        .axi_wstrb            (axi_wstrb),
        .axi_wvalid           (axi_wvalid),
        .axi_wready           (axi_wready),
        .axi_bresp            (axi_bresp),
        .axi_bvalid           (axi_bvalid),
        .axi_bready           (axi_bready),
        .axi_araddr           (axi_araddr),
        .axi_arvalid          (axi_arvalid),
        .axi_arready          (axi_arready),
        .axi_rdata            (axi_rdata),
        .axi_rresp            (axi_rresp),
        .axi_rvalid           (axi_rvalid),
        .axi_rready           (axi_rready),
        .irq                  (irq),
        .scan_en              (scan_en),
        .seq_request          (seq_request),
        .seq_operation        (seq_operation),
        .seq_index            (seq_index),
        .seq_write_data       (seq_write_data),
        .seq_write_strobe     (seq_write_strobe),
        .seq_start_low        (seq_start_low),
        .seq_acknowledge      (seq_acknowledge),
        .seq_read_data        (seq_read_data),
        .seq_error            (seq_error),
        .segment_request      (segment_request),
        .segment_write        (segment_write),
        .segment_index        (segment_index),
        .segment_write_data   (segment_write_data),
        .segment_write_strobe (segment_write_strobe),
        .segment_acknowledge  (segment_acknowledge),
        .segment_read_data    (segment_read_data),
        .cal_enable           (cal_enable),
        .cal_write            (cal_write),
        .cal_macro            (cal_macro),
        .cal_address          (cal_address),
        .cal_write_data       (cal_write_data),
        .cal_write_strobe     (cal_write_strobe),
        .cal_read_data        (cal_read_data),
        .cal_switch_request   (cal_switch_request),
        .cal_switch_set       (cal_switch_set),
        .cal_switch_acknowledge (cal_switch_acknowledge),
        .cal_active_set       (cal_active_set),
        .early_count          (early_count),
        .skip_count           (skip_count),
        .queue_status         (queue_status),
        .zone_status          (zone_status),
        .early_event          (early_event),
        .skip_event           (skip_event)
    );

    // ---------------------------------------------------------------
    // Sequencer
    // ---------------------------------------------------------------
    awg_sequencer #(
        .MODES (MODES)
    ) u_seq (
        .clk               (clk_core),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .ts_value          (ts_value),
        .ts_strobe         (ts_strobe),
        .seq_request       (seq_request),
        .seq_operation     (seq_operation),
        .seq_index         (seq_index),
        .seq_write_data    (seq_write_data),
        .seq_write_strobe  (seq_write_strobe),
        .seq_start_low     (seq_start_low),
        .seq_acknowledge   (seq_acknowledge),
        .seq_read_data     (seq_read_data),
        .seq_error         (seq_error),
        .early_count       (early_count),
        .skip_count        (skip_count),
        .queue_status      (queue_status),
        .zone_status       (zone_status),
        .early_event       (early_event),
        .skip_event        (skip_event),
        .frame_start       (frame_start),
        .zone_update       (zone_update),
        .zone_index        (zone_index),
        .zone_base         (zone_base),
        .zone_segment      (zone_segment),
        .zone_time         (zone_time),
        .zone_loaded       (zone_loaded)
    );

    // ---------------------------------------------------------------
    // Interpolator
    // ---------------------------------------------------------------
    awg_interp #(
        .MODES (MODES)
    ) u_interp (
        .clk                  (clk_core),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .frame_start          (frame_start),
        .zone_update          (zone_update),
        .zone_index           (zone_index),
        .zone_base            (zone_base),
        .zone_segment         (zone_segment),
        .zone_time            (zone_time),
        .zone_loaded          (zone_loaded),
        .segment_request      (segment_request),
        .segment_write        (segment_write),
        .segment_index        (segment_index),
        .segment_write_data   (segment_write_data),
        .segment_write_strobe (segment_write_strobe),
        .segment_acknowledge  (segment_acknowledge),
        .segment_read_data    (segment_read_data),
        .mode_valid           (mode_valid),
        .mode_zone            (mode_zone),
        .mode_index           (mode_index),
        .mode_value           (mode_value),
        .mode_loaded          (mode_loaded)
    );

    // ---------------------------------------------------------------
    // Calibration and DAC output
    // ---------------------------------------------------------------
    awg_calib #(
        .MODES (MODES)
    ) u_calib (
        .clk_core         (clk_core),
        .clk_axi          (clk_axi),
        .core_reset_n     (core_reset_n),
        .axi_reset_n      (axi_reset_n),
        .scan_en          (scan_en),
        .frame_start      (frame_start),
        .mode_valid       (mode_valid),
        .mode_zone        (mode_zone),
        .mode_index       (mode_index),
        .mode_value       (mode_value),
        .mode_loaded      (mode_loaded),
        .cal_enable       (cal_enable),
        .cal_write        (cal_write),
        .cal_macro        (cal_macro),
        .cal_address      (cal_address),
        .cal_write_data   (cal_write_data),
        .cal_write_strobe (cal_write_strobe),
        .cal_read_data    (cal_read_data),
        .cal_switch_request     (cal_switch_request),
        .cal_switch_set         (cal_switch_set),
        .cal_switch_acknowledge (cal_switch_acknowledge),
        .cal_active_set         (cal_active_set),
        .dac_code         (dac_code),
        .dac_channel      (dac_channel),
        .dac_valid        (dac_valid)
    );

    // ---------------------------------------------------------------
    // Event bus pass-through
    // ---------------------------------------------------------------
    awg_event_pipe u_event (
        .clk           (clk_core),
        .reset_n       (core_reset_n),
        .evt_in_data   (evt_in_data),
        .evt_in_valid  (evt_in_valid),
        .evt_out_data  (evt_out_data),
        .evt_out_valid (evt_out_valid)
    );

    // Scan chains are stitched after placement, so the outputs stay
    // low in the RTL.
    assign scan_out = 8'b0;

endmodule
