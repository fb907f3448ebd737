// ---------------------------------------------------------------
// awg_capture_rtl_tb.sv  RTL prediction of the scan capture unloads
// ---------------------------------------------------------------
`timescale 1ns/1ps
module awg_capture_rtl_tb;

    // PATTERNS, STATE_BITS and MODES of the run
    `include "capture_setup.svh"

    localparam int  PORT_BITS   = 219;
    localparam int  OUTPUT_BITS = 169;
    localparam real PERIOD      = 40.0;

    logic [STATE_BITS-1:0] states      [PATTERNS];
    logic [PORT_BITS-1:0]  port_values [PATTERNS];
    logic [3:0]            edge_counts [PATTERNS];

    initial begin
        $readmemb("state.mem", states);
        $readmemb("ports.mem", port_values);
        $readmemh("edges.mem", edge_counts);
        $display("PREDICT setup %0d %0d %0d", PORT_BITS, STATE_BITS, OUTPUT_BITS);
    end

    // -----------------------------------------------------------
    // One block per pattern
    // -----------------------------------------------------------
    // Each pattern has a block of its own that starts from X, so that
    // whatever the load does not set (SRAM words and outputs, registers
    // off the chains) stays unknown.
    for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : g_pattern
        logic        clk_core   = 1'b0;
        logic        clk_axi    = 1'b0;
        logic        rst_core_n = 1'b1;
        logic        rst_axi_n  = 1'b1;
        logic        scan_en    = 1'b0;
        logic        test_mode  = 1'b1;
        logic [7:0]  scan_in    = '0;
        wire  [7:0]  scan_out;

        logic [47:0] ts_value;
        logic        ts_strobe;
        logic [95:0] evt_in_data;
        logic        evt_in_valid;
        wire  [95:0] evt_out_data;
        wire         evt_out_valid;
        wire  [15:0] dac_code;
        wire  [4:0]  dac_channel;
        wire         dac_valid;

        logic [15:0] axi_awaddr;
        logic        axi_awvalid;
        wire         axi_awready;
        logic [31:0] axi_wdata;
        logic [3:0]  axi_wstrb;
        logic        axi_wvalid;
        wire         axi_wready;
        wire  [1:0]  axi_bresp;
        wire         axi_bvalid;
        logic        axi_bready;
        logic [15:0] axi_araddr;
        logic        axi_arvalid;
        wire         axi_arready;
        wire  [31:0] axi_rdata;
        wire  [1:0]  axi_rresp;
        wire         axi_rvalid;
        logic        axi_rready;
        wire         irq;

        logic [STATE_BITS-1:0] state;

        awg #(.MODES(MODES)) dut (.*);

        wire [OUTPUT_BITS-1:0] outputs = {evt_out_data, evt_out_valid, dac_code, dac_channel, dac_valid,
                                          axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready,
                                          axi_rdata, axi_rresp, axi_rvalid, irq, scan_out};

        // deposit() and read_back(), one line per chain flop
        `include "capture_state.svh"

        initial begin
            {ts_value, ts_strobe, evt_in_data, evt_in_valid, axi_awaddr, axi_awvalid, axi_wdata,
             axi_wstrb, axi_wvalid, axi_bready, axi_araddr, axi_arvalid, axi_rready} = '0;

            // Loaded state and port values, with both clocks low
            #1;
            deposit(states[pattern]);
            {ts_value, ts_strobe, evt_in_data, evt_in_valid, axi_awaddr, axi_awvalid, axi_wdata,
             axi_wstrb, axi_wvalid, axi_bready, axi_araddr, axi_arvalid, axi_rready} = port_values[pattern];
            #1;
            read_back(state);
            $display("PREDICT deposit %0d %b", pattern, state);

            // Capture edges, both clocks together. The outputs are read
            // before each edge, and the state between two edges, from
            // which the driver predicts scan_out.
            #(PERIOD / 2 - 2);
            for (int edge_number = 0; edge_number < edge_counts[pattern]; edge_number++) begin
                if (edge_number > 0) begin
                    read_back(state);
                    $display("PREDICT between %0d %0d %b", pattern, edge_number, state);
                end
                $display("PREDICT outputs %0d %0d %b", pattern, edge_number, outputs);
                clk_core = 1'b1;
                clk_axi  = 1'b1;
                #(PERIOD / 2);
                clk_core = 1'b0;
                clk_axi  = 1'b0;
                #(PERIOD / 2);
            end

            read_back(state);
            $display("PREDICT state %0d %b", pattern, state);
        end
    end

    initial begin
        #(20 * PERIOD);
        $display("PREDICT done %0d", PATTERNS);
        $finish;
    end

endmodule
