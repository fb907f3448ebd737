// ---------------------------------------------------------------
// awg_scan_tb.sv  scan shift through every chain of awg
// ---------------------------------------------------------------
`timescale 1ns/1ps
module awg_scan_tb;

    localparam int  CHAINS = 8;
    localparam real PERIOD = 40.0;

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
    // Clocks, aligned, at the shift period
    // -----------------------------------------------------------
    always #(PERIOD / 2) clk_core = ~clk_core;
    always #(PERIOD / 2) clk_axi  = ~clk_axi;

    // -----------------------------------------------------------
    // Patterns
    // -----------------------------------------------------------
    int length [CHAINS];
    int pattern_bits;
    int cycles;
    logic [15:0] lfsr [CHAINS];
    logic        sent     [CHAINS][$];
    logic        received [CHAINS][$];

    // Each chain gets its own seed, so a chain swapped for another of the
    // same length still fails.
    function automatic logic [15:0] next_lfsr(logic [15:0] state);
        return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    // -----------------------------------------------------------
    // Shift
    // -----------------------------------------------------------
    initial begin
        rst_core_n   = 1'b1;
        rst_axi_n    = 1'b1;
        scan_en      = 1'b1;
        test_mode    = 1'b1;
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
        scan_in      = '0;

        if (!$value$plusargs("pattern=%d", pattern_bits))
            pattern_bits = 64;
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("SCAN error no length for chain %0d", chain);
                $finish;
            end
            if (length[chain] + pattern_bits > cycles)
                cycles = length[chain] + pattern_bits;
            lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
        end

        // Sample each scan output, then drive the next bit, half a period
        // ahead of the rising edge.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain].push_back(scan_out[chain]);
                lfsr[chain] = next_lfsr(lfsr[chain]);
                scan_in[chain] = lfsr[chain][0];
                sent[chain].push_back(lfsr[chain][0]);
            end
            #(PERIOD);
        end

        // -------------------------------------------------------
        // Verdict
        // -------------------------------------------------------
        // Every flop starts unknown, so a chain of length L shows its
        // first known bit in cycle L and bit n of the pattern in cycle
        // L + n.
        for (int chain = 0; chain < CHAINS; chain++) begin
            int first_known;
            int checked;
            int mismatches;
            first_known = -1;
            checked     = 0;
            mismatches  = 0;
            for (int cycle = 0; cycle < cycles; cycle++) begin
                if (first_known < 0 && !$isunknown(received[chain][cycle]))
                    first_known = cycle;
                if (cycle >= length[chain]) begin
                    checked++;
                    if (received[chain][cycle] !== sent[chain][cycle - length[chain]])
                        mismatches++;
                end
            end
            $display("SCAN chain %0d length %0d first_known %0d checked %0d mismatches %0d",
                     chain, length[chain], first_known, checked, mismatches);
        end
        $display("SCAN done cycles %0d", cycles);
        $finish;
    end

endmodule
