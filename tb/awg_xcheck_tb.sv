// ---------------------------------------------------------------
// awg_xcheck_tb.sv  unknown control outputs of awg after reset
// ---------------------------------------------------------------
`timescale 1ns/1ps
module awg_xcheck_tb;

    localparam real CORE_PERIOD = 8.68;
    localparam int  CORE_RESET  = 8;     // clk_core cycles
    localparam int  AXI_RESET   = 8;     // clk_axi cycles
    localparam int  CYCLES      = 450;

    // Both synchronizers resample the assertion, so the core domain is in
    // reset from edge 1 and the AXI domain from clk_axi's second edge, which
    // is clk_core edge 2. Every cycle from there on is checked.
    localparam int  START       = 2;

    // -----------------------------------------------------------
    // Ports
    // -----------------------------------------------------------
    logic        clk_core = 1'b0;
    logic        clk_axi  = 1'b0;
    logic        rst_core_n;
    logic        rst_axi_n;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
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

    // -----------------------------------------------------------
    // Clocks with rising edges aligned
    // -----------------------------------------------------------
    initial begin
        #(CORE_PERIOD / 2);
        forever begin
            clk_core = 1'b1;
            #(CORE_PERIOD / 2);
            clk_core = 1'b0;
            #(CORE_PERIOD / 2);
        end
    end

    initial begin
        #(CORE_PERIOD / 2);
        forever begin
            clk_axi = 1'b1;
            #(CORE_PERIOD);
            clk_axi = 1'b0;
            #(CORE_PERIOD);
        end
    end

    // -----------------------------------------------------------
    // Control outputs
    // -----------------------------------------------------------
    localparam int SIGNALS = 11;
    localparam string NAMES [SIGNALS] = '{
        "dac_valid", "evt_out_valid", "axi_awready", "axi_wready", "axi_bvalid",
        "axi_arready", "axi_rvalid", "irq", "dac_channel", "axi_bresp", "axi_rresp"
    };

    wire [SIGNALS-1:0] unknown_now = {
        $isunknown(axi_rresp),  $isunknown(axi_bresp),  $isunknown(dac_channel),
        $isunknown(irq),        $isunknown(axi_rvalid), $isunknown(axi_arready),
        $isunknown(axi_bvalid), $isunknown(axi_wready), $isunknown(axi_awready),
        $isunknown(evt_out_valid), $isunknown(dac_valid)
    };

    // -----------------------------------------------------------
    // Samples, one in the middle of each clk_core cycle
    // -----------------------------------------------------------
    int cycle = -1;
    int unknown_count [SIGNALS];
    int first_unknown [SIGNALS];
    int last_unknown  [SIGNALS];
    int unknown_at_zero;

    always @(posedge clk_core)
        cycle <= cycle + 1;

    // Between samples too, so that an unknown value that lasts less than
    // a cycle is also counted
    int unknown_between = 0;

    always @(unknown_now)
        if (cycle >= START && |unknown_now)
            unknown_between++;

    initial begin
        for (int i = 0; i < SIGNALS; i++) begin
            unknown_count[i] = 0;
            first_unknown[i] = -1;
            last_unknown[i]  = -1;
        end
    end

    always @(negedge clk_core) begin
        if (cycle == 0)
            unknown_at_zero = $countones(unknown_now);
        for (int i = 0; i < SIGNALS; i++) begin
            if (unknown_now[i]) begin
                last_unknown[i] = cycle;
                if (cycle >= START) begin
                    unknown_count[i]++;
                    if (first_unknown[i] < 0)
                        first_unknown[i] = cycle;
                end
            end
        end
    end

    // -----------------------------------------------------------
    // Resets at their minimum lengths, then each alone
    // -----------------------------------------------------------
    task automatic wait_cycles(int count);
        repeat (count) @(negedge clk_core);
    endtask

    initial begin
        rst_core_n   = 1'b0;
        rst_axi_n    = 1'b0;
        scan_en      = 1'b0;
        test_mode    = 1'b0;
        scan_in      = '0;
        ts_value     = '0;
        ts_strobe    = 1'b0;
        evt_in_data  = '0;
        evt_in_valid = 1'b0;
        axi_awaddr   = '0;
        axi_awvalid  = 1'b0;
        axi_wdata    = '0;
        axi_wstrb    = '0;
        axi_wvalid   = 1'b0;
        axi_bready   = 1'b0;
        axi_araddr   = '0;
        axi_arvalid  = 1'b0;
        axi_rready   = 1'b0;

        // Both from time 0, released at falling edges of clk_core
        wait_cycles(CORE_RESET);
        rst_core_n = 1'b1;
        wait_cycles(2 * AXI_RESET - CORE_RESET);
        rst_axi_n = 1'b1;

        // Core reset alone from cycle 150
        wait_cycles(150 - 2 * AXI_RESET);
        rst_core_n = 1'b0;
        wait_cycles(CORE_RESET);
        rst_core_n = 1'b1;

        // AXI reset alone from cycle 300
        wait_cycles(150 - CORE_RESET);
        rst_axi_n = 1'b0;
        wait_cycles(2 * AXI_RESET);
        rst_axi_n = 1'b1;

        wait_cycles(CYCLES - 300 - 2 * AXI_RESET);
        #1;

        // -------------------------------------------------------
        // Verdict
        // -------------------------------------------------------
        for (int i = 0; i < SIGNALS; i++)
            $display("XCHECK signal %s unknown %0d first %0d last %0d",
                     NAMES[i], unknown_count[i], first_unknown[i], last_unknown[i]);
        $display("XCHECK between %0d", unknown_between);
        $display("XCHECK done cycles %0d start %0d unknown_at_zero %0d",
                 cycle + 1, START, unknown_at_zero);
        $finish;
    end

endmodule
