// ---------------------------------------------------------------
// awg_view_tb.sv  tester sequence of a pattern view on the netlist
// ---------------------------------------------------------------
`timescale 1ns/1ps
module awg_view_tb;

    // PATTERNS and LENGTH of the view
    `include "view_setup.svh"

    localparam int  CHAINS      = 8;
    localparam int  PORT_BITS   = 219;
    localparam int  OUTPUT_BITS = 169;
    localparam real PERIOD      = 40.0;

    // -----------------------------------------------------------
    // Ports
    // -----------------------------------------------------------
    logic        clk_core   = 1'b0;
    logic        clk_axi    = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_axi_n  = 1'b0;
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
    // View
    // -----------------------------------------------------------
    // Row CHAINS * p + k is chain k's load of pattern p, bit t shifted in
    // cycle t. The rows after the last pattern are 0 for the last unload.
    // A kind is 4 for a clock pattern, or the reset values {C, A}.
    logic [LENGTH-1:0]    load_bits   [CHAINS*(PATTERNS+1)];
    logic [PORT_BITS-1:0] port_values [PATTERNS];
    logic [2:0]           kinds       [PATTERNS];
    logic [LENGTH-1:0]    unload      [CHAINS];

    task automatic drive_ports(input logic [PORT_BITS-1:0] value);
        {ts_value, ts_strobe, evt_in_data, evt_in_valid, axi_awaddr, axi_awvalid, axi_wdata,
         axi_wstrb, axi_wvalid, axi_bready, axi_araddr, axi_arvalid, axi_rready} = value;
    endtask

    // -----------------------------------------------------------
    // Tester cycle
    // -----------------------------------------------------------
    // The inputs of a cycle are set at its start, 10 ns after the rising
    // edge of the cycle before, while that edge's high phase runs out.
    // Outputs are strobed 5 ns before the cycle's own rising edge, which
    // a cycle without a clock pulse leaves out.
    localparam real FALL   = 10.0;
    localparam real STROBE = 25.0;
    localparam real RISE   = 30.0;

    task automatic finish_cycle(input bit pulse);
        #(RISE - STROBE);
        if (pulse) begin
            clk_core = 1'b1;
            clk_axi  = 1'b1;
        end
        #(PERIOD - RISE);
    endtask

    task automatic begin_cycle();
        #(FALL);
        clk_core = 1'b0;
        clk_axi  = 1'b0;
        #(STROBE - FALL);
    endtask

    // -----------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------
    initial begin
        drive_ports('0);
        $readmemb("view_load.mem", load_bits);
        $readmemb("view_ports.mem", port_values);
        $readmemb("view_kinds.mem", kinds);
        $display("VIEW setup %0d %0d %0d %0d", PORT_BITS, OUTPUT_BITS, LENGTH, PATTERNS);

        // Reset cycle
        begin_cycle();
        finish_cycle(1'b0);

        for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
            // Load, with the unload of the pattern before
            for (int cycle = 0; cycle < LENGTH; cycle++) begin
                scan_en    = 1'b1;
                rst_core_n = 1'b1;
                rst_axi_n  = 1'b1;
                drive_ports('0);
                for (int chain = 0; chain < CHAINS; chain++)
                    scan_in[chain] = load_bits[CHAINS * pattern + chain][cycle];
                begin_cycle();
                for (int chain = 0; chain < CHAINS; chain++)
                    unload[chain][cycle] = scan_out[chain];
                finish_cycle(1'b1);
            end
            if (pattern > 0) begin
                for (int chain = 0; chain < CHAINS; chain++)
                    $display("VIEW unload %0d %0d %b", pattern - 1, chain, unload[chain]);
            end
            if (pattern == PATTERNS)
                break;

            // Capture cycle, or a reset pulse in its place
            if ($isunknown(kinds[pattern]) || kinds[pattern] > 4) begin
                $display("VIEW error pattern %0d has kind %b", pattern, kinds[pattern]);
                $finish;
            end
            scan_en = 1'b0;
            scan_in = '0;
            drive_ports(port_values[pattern]);
            if (!kinds[pattern][2]) begin
                rst_core_n = kinds[pattern][1];
                rst_axi_n  = kinds[pattern][0];
            end
            begin_cycle();
            $display("VIEW strobe %0d %b", pattern, outputs);
            finish_cycle(kinds[pattern][2]);
        end
        $display("VIEW done %0d", PATTERNS);
        $finish;
    end

endmodule
