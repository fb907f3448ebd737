// ---------------------------------------------------------------
// awg_capture_tb.sv  scan load, capture and unload on the netlist
// ---------------------------------------------------------------
`timescale 1ns/1ps
module awg_capture_tb;

    localparam int  CHAINS       = 8;
    localparam int  MAX_PATTERNS = 256;
    localparam int  MAX_LENGTH   = 1024;
    localparam int  PORT_BITS    = 219;
    localparam int  OUTPUT_BITS  = 169;
    localparam real PERIOD       = 40.0;

    // -----------------------------------------------------------
    // Ports
    // -----------------------------------------------------------
    logic        clk_core   = 1'b0;
    logic        clk_axi    = 1'b0;
    logic        rst_core_n = 1'b1;
    logic        rst_axi_n  = 1'b1;
    logic        scan_en    = 1'b1;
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

    awg dut (.*);

    wire [OUTPUT_BITS-1:0] outputs = {evt_out_data, evt_out_valid, dac_code, dac_channel, dac_valid,
                                      axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready,
                                      axi_rdata, axi_rresp, axi_rvalid, irq, scan_out};

    // -----------------------------------------------------------
    // Patterns
    // -----------------------------------------------------------
    // Row CHAINS * p + k of the shift bits is chain k's load of pattern
    // p, bit t shifted at cycle t. The rows after the last pattern flush
    // its unload.
    logic [MAX_LENGTH-1:0] shift_bits  [CHAINS*(MAX_PATTERNS+1)];
    logic [PORT_BITS-1:0]  port_values [MAX_PATTERNS];
    logic [3:0]            edge_counts [MAX_PATTERNS];
    logic [MAX_LENGTH-1:0] unload      [CHAINS];
    int patterns;
    int length;

    task automatic drive_ports(input logic [PORT_BITS-1:0] value);
        {ts_value, ts_strobe, evt_in_data, evt_in_valid, axi_awaddr, axi_awvalid, axi_wdata,
         axi_wstrb, axi_wvalid, axi_bready, axi_araddr, axi_arvalid, axi_rready} = value;
    endtask

    // -----------------------------------------------------------
    // Clocks, aligned, at the tester's period
    // -----------------------------------------------------------
    always #(PERIOD / 2) clk_core = ~clk_core;
    always #(PERIOD / 2) clk_axi  = ~clk_axi;

    // The tester drives its inputs 10 ns after a rising edge, inside its
    // 0 to 16 ns window, and strobes the scan outputs 5 ns before the next.
    localparam real DRIVE  = 10.0;
    localparam real STROBE = PERIOD - DRIVE - 5.0;

    task automatic next_edge();
        @(posedge clk_core);
        #(DRIVE);
    endtask

    // -----------------------------------------------------------
    // Protocol
    // -----------------------------------------------------------
    initial begin
        drive_ports('0);
        if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("length=%d", length)) begin
            $display("CAPTURE error no +patterns or +length");
            $finish;
        end
        if (patterns > MAX_PATTERNS || length > MAX_LENGTH) begin
            $display("CAPTURE error %0d patterns of %0d bits exceed the bench", patterns, length);
            $finish;
        end
        $readmemb("shift.mem", shift_bits, 0, CHAINS * (patterns + 1) - 1);
        $readmemb("ports.mem", port_values, 0, patterns - 1);
        $readmemh("edges.mem", edge_counts, 0, patterns - 1);
        $display("CAPTURE ports %0d %0d", PORT_BITS, OUTPUT_BITS);

        // Reset pulse, in shift
        next_edge();
        rst_core_n = 1'b0;
        rst_axi_n  = 1'b0;
        next_edge();
        next_edge();
        rst_core_n = 1'b1;
        rst_axi_n  = 1'b1;
        next_edge();

        for (int pattern = 0; pattern <= patterns; pattern++) begin
            // Load, with the unload of the pattern before
            for (int bit_index = 0; bit_index < length; bit_index++) begin
                scan_en = 1'b1;
                drive_ports('0);
                for (int chain = 0; chain < CHAINS; chain++)
                    scan_in[chain] = shift_bits[CHAINS * pattern + chain][bit_index];
                #(STROBE);
                for (int chain = 0; chain < CHAINS; chain++)
                    unload[chain][bit_index] = scan_out[chain];
                next_edge();
            end
            if (pattern > 0) begin
                for (int chain = 0; chain < CHAINS; chain++)
                    $display("CAPTURE unload %0d %0d %b", pattern - 1, chain, unload[chain]);
            end
            if (pattern == patterns)
                break;

            // Capture, with the outputs strobed before each edge
            scan_en = 1'b0;
            scan_in = '0;
            drive_ports(port_values[pattern]);
            for (int edge_number = 0; edge_number < edge_counts[pattern]; edge_number++) begin
                #(STROBE);
                $display("CAPTURE strobe %0d %0d %b", pattern, edge_number, outputs);
                next_edge();
            end
        end
        $display("CAPTURE done %0d", patterns);
        $finish;
    end

endmodule
