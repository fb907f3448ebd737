// ---------------------------------------------------------------
// awg_tb.sv  self-checking top-level testbench of awg
// ---------------------------------------------------------------
`timescale 1ns/1ps
module awg_tb;

    // -----------------------------------------------------------
    // Vector encodings (model/scenario.py)
    // -----------------------------------------------------------
    localparam int OP_END        = 8'h00;
    localparam int OP_WRITE      = 8'h01;
    localparam int OP_READ       = 8'h02;
    localparam int OP_WAIT_FRAME = 8'h03;
    localparam int OP_WAIT_CYCLES = 8'h04;
    localparam int OP_SIGNAL     = 8'h05;
    localparam int OP_WAIT_RESET = 8'h06;
    localparam int OP_CONFIG     = 8'h07;
    localparam int OP_SWEEP      = 8'h08;
    localparam int OP_PAIR       = 8'h09;
    localparam int OP_IRQ_CHECK  = 8'h0A;
    localparam int OP_IRQ_SYNC   = 8'h0B;
    localparam int OP_REPEAT     = 8'h0C;

    localparam int FLAG_OKAY     = 1;
    localparam int FLAG_SLVERR   = 2;
    localparam int FLAG_ABORT    = 4;
    localparam int FLAG_FAST     = 8;
    localparam int FLAG_MEMORY   = 16;
    localparam int FLAG_STALL    = 32;
    localparam int FLAG_PROCEED  = 64;

    localparam int FRAME_STROBE  = 1;
    localparam int FRAME_RESET   = 2;
    localparam int FRAME_MODE    = 3;
    localparam int FRAME_REPEAT  = 4;
    localparam int F_TOKEN       = 8'h01;
    localparam int F_ACCEPTED    = 8'h02;
    localparam int F_SUSTAINED   = 8'h04;
    localparam int F_SKIP        = 8'h08;
    localparam int F_EARLY       = 8'h10;

    localparam int PROG_DEPTH    = 4096;
    localparam int FRAME_DEPTH   = 1024;
    localparam int CODE_DEPTH    = 1024;
    localparam int TOKEN_DEPTH   = 4096;

    localparam int FAST_BOUND    = 4;
    localparam int MEMORY_BOUND  = 8;
    localparam int SLOW_BOUND    = 16;
    localparam int RESET_GRACE   = 8;
    localparam int IRQ_SETTLE    = 16;

    localparam logic [15:0] REG_CONFIG      = 16'h0004;
    localparam logic [15:0] REG_IRQ_STATUS  = 16'h0008;
    localparam logic [15:0] REG_IRQ_ENABLE  = 16'h000C;
    localparam logic [15:0] REG_QUEUE_STATUS = 16'h001C;
    localparam logic [15:0] REG_PUSH_START_LO = 16'h0024;
    localparam logic [15:0] REG_PUSH        = 16'h0028;

    // -----------------------------------------------------------
    // Design under test
    // -----------------------------------------------------------
    logic        clk_core;
    logic        clk_axi;
    logic        rst_core_n;
    logic        rst_axi_n;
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
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;

    awg dut (
        .clk_core      (clk_core),
        .clk_axi       (clk_axi),
        .rst_core_n    (rst_core_n),
        .rst_axi_n     (rst_axi_n),
        .ts_value      (ts_value),
        .ts_strobe     (ts_strobe),
        .evt_in_data   (evt_in_data),
        .evt_in_valid  (evt_in_valid),
        .evt_out_data  (evt_out_data),
        .evt_out_valid (evt_out_valid),
        .dac_code      (dac_code),
        .dac_channel   (dac_channel),
        .dac_valid     (dac_valid),
        .axi_awaddr    (axi_awaddr),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_bresp     (axi_bresp),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_araddr    (axi_araddr),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .irq           (irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // -----------------------------------------------------------
    // Vectors
    // -----------------------------------------------------------
    logic [191:0] prog    [0:PROG_DEPTH-1];
    logic [95:0]  frames  [0:FRAME_DEPTH-1];
    logic [511:0] codes_a [0:CODE_DEPTH-1];
    logic [511:0] codes_b [0:CODE_DEPTH-1];

    string  test_name;
    int     seed;
    int     modes;
    int     latency;
    int     code_count;
    int     watchdog;
    bit     measure_only;
    bit     trace_dac;
    bit     trace_axi;

    // -----------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------
    real    period_ns;
    int     cycle;

    initial begin
        clk_core = 1'b0;
        clk_axi  = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.68;
        // clk_axi toggles on every clk_core rising edge, so its rising
        // edges coincide with every other clk_core rising edge
        forever begin
            #(period_ns / 2.0);
            clk_core = ~clk_core;
            if (clk_core)
                clk_axi = ~clk_axi;
        end
    end

    always @(posedge clk_core)
        cycle <= cycle + 1;

    // -----------------------------------------------------------
    // Failure
    // -----------------------------------------------------------
    task automatic fail(input string what);
        $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, what);
        $error("%s", what);
        $finish;
    endtask

    // -----------------------------------------------------------
    // Reset ports and the domains' reset state
    // -----------------------------------------------------------
    int core_fall;
    int core_rise;
    int axi_fall;
    int axi_rise;
    int core_release_at;
    int axi_release_at;
    bit core_armed;
    bit axi_armed;
    bit core_bypass;
    bit axi_bypass;
    int axi_first_edge;

    task automatic core_reset_on(input int length);
        rst_core_n      = 1'b0;
        core_fall       = cycle;
        core_release_at = cycle + length;
        core_bypass     = test_mode;
    endtask

    // In test mode the AXI reset is checked against irq, which must be
    // high when the reset starts for the check to mean anything.
    task automatic axi_reset_on(input int length);
        if (test_mode && irq !== 1'b1)
            fail("an AXI reset in test mode needs irq high");
        rst_axi_n      = 1'b0;
        axi_fall       = cycle;
        axi_release_at = cycle + length;
        axi_bypass     = test_mode;
        // clk_axi rises with the odd clk_core edges
        axi_first_edge = (cycle + 1) | 1;
    endtask

    task automatic release_resets();
        if (!rst_core_n && cycle == core_release_at) begin
            rst_core_n = 1'b1;
            core_rise  = cycle;
        end
        if (!rst_axi_n && cycle == axi_release_at) begin
            rst_axi_n = 1'b1;
            axi_rise  = cycle;
        end
    endtask

    // 0 running, 1 either side of a reset edge, 2 held in reset. In test
    // mode the reset port reaches the registers directly, so there is no
    // window: outputs are cleared from the first edge with the port low,
    // and the first edge with it high still loads the cleared stage before.
    function automatic int core_state(input int at);
        if (core_bypass)
            return (!rst_core_n || (core_rise >= 0 && at <= core_rise + 1)) ? 2 : 0;
        if (!rst_core_n)
            return (at <= core_fall + 4) ? 1 : 2;
        if (core_rise >= 0 && at <= core_rise + 5)
            return 1;
        return 0;
    endfunction

    function automatic int axi_state(input int at);
        if (axi_bypass && !rst_axi_n)
            return 2;
        if (!rst_axi_n)
            return (at <= axi_fall + 6) ? 1 : 2;
        if (axi_rise >= 0 && at <= axi_rise + 6)
            return 1;
        return 0;
    endfunction

    // -----------------------------------------------------------
    // Frame thread
    // -----------------------------------------------------------
    int frame_index;
    bit frame_timed;
    int frame_time   [0:FRAME_DEPTH-1];
    bit frame_known  [0:FRAME_DEPTH-1];
    int previous_time;
    int tokens_given;
    int tokens_used;
    int token_time   [0:TOKEN_DEPTH-1];
    bit frames_done;
    int accepted_issued;
    int accepted_total;
    int frame_loop_first;
    int frame_loop_last;
    int frame_loop_left;
    int frame_loop_codes;

    function automatic int entry_kind(input int index);
        return int'(frames[index][95:88]);
    endfunction

    function automatic int entry_flags(input int index);
        return int'(frames[index][87:80]);
    endfunction

    // A repeated body is played again with the same code lines, so the
    // code index goes back to where the body started.
    task automatic enter_frame_loop();
        if (frame_loop_left > 0)
            fail("frame entry repeats nest");
        frame_loop_first = frame_index + 1;
        frame_loop_last  = frame_index + int'(frames[frame_index][23:0]);
        frame_loop_left  = int'(frames[frame_index][47:24]);
        frame_loop_codes = accepted_issued;
        frame_index++;
    endtask

    // time of the current entry, once its token has come
    task automatic time_entry();
        int gap;
        if (frame_timed || frames_done)
            return;
        if (entry_kind(frame_index) == FRAME_REPEAT)
            enter_frame_loop();
        if (entry_kind(frame_index) == 0) begin
            frames_done = 1'b1;
            return;
        end
        gap = int'(frames[frame_index][79:64]);
        if (entry_flags(frame_index) & F_TOKEN) begin
            if (tokens_given <= tokens_used)
                return;
            frame_time[frame_index] = token_time[tokens_used] + gap;
            if (frame_time[frame_index] < previous_time + 1)
                frame_time[frame_index] = previous_time + 1;
            tokens_used++;
        end else begin
            frame_time[frame_index] = previous_time + gap;
        end
        if (frame_time[frame_index] < 1)
            frame_time[frame_index] = 1;
        frame_known[frame_index] = 1'b1;
        frame_timed = 1'b1;
    endtask

    task automatic next_entry();
        previous_time = frame_time[frame_index];
        frame_index++;
        if (frame_loop_left > 0 && frame_index > frame_loop_last) begin
            frame_loop_left--;
            if (frame_loop_left > 0) begin
                frame_index     = frame_loop_first;
                accepted_issued = frame_loop_codes;
            end
        end
        frame_timed = 1'b0;
        time_entry();
    endtask

    // resets are driven before the AXI thread acts in the same cycle
    task automatic frame_resets();
        int core_length;
        int axi_length;
        time_entry();
        if (!frame_timed || (entry_kind(frame_index) != FRAME_RESET
                             && entry_kind(frame_index) != FRAME_MODE))
            return;
        if (frame_time[frame_index] <= cycle)
            fail($sformatf("frame entry %0d missed its time %0d",
                           frame_index, frame_time[frame_index]));
        if (frame_time[frame_index] != cycle + 1)
            return;
        if (entry_kind(frame_index) == FRAME_MODE) begin
            if (!rst_core_n || !rst_axi_n)
                fail("test_mode changes during a reset");
            test_mode = frames[frame_index][0];
            next_entry();
            return;
        end
        core_length = int'(frames[frame_index][63:56]);
        axi_length  = int'(frames[frame_index][55:48]);
        if (core_length != 0)
            core_reset_on(core_length);
        if (axi_length != 0)
            axi_reset_on(axi_length);
        next_entry();
    endtask

    task automatic frame_strobes();
        int flags;
        time_entry();
        if (!frame_timed || entry_kind(frame_index) != FRAME_STROBE)
            return;
        if (frame_time[frame_index] <= cycle)
            fail($sformatf("frame entry %0d missed its time %0d",
                           frame_index, frame_time[frame_index]));
        if (frame_time[frame_index] != cycle + 1)
            return;
        flags     = entry_flags(frame_index);
        ts_strobe = 1'b1;
        ts_value  = frames[frame_index][47:0];
        if (flags & F_ACCEPTED) begin
            expect_frame(frame_time[frame_index], flags);
        end
        if (flags & F_EARLY)
            irq_event(0, frame_time[frame_index]);
        if (flags & F_SKIP)
            irq_event(1, frame_time[frame_index] + 2);
        next_entry();
    endtask

    // -----------------------------------------------------------
    // DAC bus checks
    // -----------------------------------------------------------
    int  dac_edge   [0:7];
    int  dac_index  [0:7];
    bit  dac_match_a [0:7];
    bit  dac_match_b [0:7];
    int  dac_head;
    int  dac_tail;
    int  measure_edge [0:7];
    int  measure_head;
    int  measure_tail;
    logic [15:0] last_code;
    logic [4:0]  last_channel;
    int  latency_min;
    int  latency_max;
    int  latency_count;
    int  sustained_start;
    int  sustained_end;
    int  sustained_codes;
    int  dac_misses;
    bit  core_flushed;
    int  codes_checked;
    int  accesses_checked;
    int  events_checked;

    task automatic expect_frame(input int edge0, input int flags);
        if (accepted_issued >= code_count)
            fail("more accepted frames than expected codes");
        dac_edge[dac_tail % 8]    = edge0;
        dac_index[dac_tail % 8]   = accepted_issued;
        dac_match_a[dac_tail % 8] = 1'b1;
        dac_match_b[dac_tail % 8] = 1'b1;
        dac_tail++;
        measure_edge[measure_tail % 8] = edge0;
        measure_tail++;
        accepted_issued++;
        accepted_total++;
        if (flags & F_SUSTAINED) begin
            if (sustained_start < 0)
                sustained_start = edge0 + latency;
            sustained_end = edge0 + latency + 31;
        end
    endtask

    function automatic logic [15:0] code_of(input logic [511:0] line, input int electrode);
        return line[16 * electrode +: 16];
    endfunction

    task automatic dac_mismatch(input string what);
        dac_misses++;
        if (!measure_only)
            fail(what);
        else if (dac_misses <= 40)
            $display("note: %s", what);
    endtask

    task automatic check_dac();
        int state;
        int slot;
        int electrode;
        logic [15:0] code_a;
        logic [15:0] code_b;
        bit ok;
        bit reset_values;
        state = core_state(cycle);

        // latency of every accepted strobe, measured on its own
        if (measure_head != measure_tail && dac_valid === 1'b1 && dac_channel === 5'd0
            && cycle > measure_edge[measure_head % 8]) begin
            record_latency(cycle - measure_edge[measure_head % 8]);
            measure_head++;
        end

        if (sustained_start >= 0 && cycle >= sustained_start && cycle <= sustained_end
            && dac_valid === 1'b1)
            sustained_codes++;

        // a core reset drops the frames in flight
        if (state == 2 && !core_flushed) begin
            dac_head     = dac_tail;
            measure_head = measure_tail;
            last_code    = 16'h0;
            last_channel = 5'h0;
            core_flushed = 1'b1;
        end
        if (state == 0)
            core_flushed = 1'b0;
        if (!core_armed)
            return;

        while (dac_head != dac_tail && cycle > dac_edge[dac_head % 8] + latency + 31)
            dac_head++;
        slot = dac_head % 8;
        reset_values = dac_valid === 1'b0 && dac_code === 16'h0 && dac_channel === 5'h0;
        if (dac_head != dac_tail && cycle >= dac_edge[slot] + latency) begin
            electrode = cycle - dac_edge[slot] - latency;
            code_a = code_of(codes_a[dac_index[slot]], electrode);
            code_b = code_of(codes_b[dac_index[slot]], electrode);
            if (dac_code !== code_a)
                dac_match_a[slot] = 1'b0;
            if (dac_code !== code_b)
                dac_match_b[slot] = 1'b0;
            ok = dac_valid === 1'b1 && dac_channel === electrode[4:0]
                 && (dac_match_a[slot] || dac_match_b[slot]);
            codes_checked++;
            if (!ok && !(state == 1 && reset_values)) begin
                dac_mismatch($sformatf("frame %0d (strobe at %0d) electrode %0d: expected valid 1 channel %0d code %04h%s, seen valid %b channel %0d code %04h",
                    dac_index[slot], dac_edge[slot], electrode, electrode, code_a,
                    code_a == code_b ? "" : $sformatf(" or %04h", code_b),
                    dac_valid, dac_channel, dac_code));
            end
            last_code    = ok ? dac_code : code_a;
            last_channel = electrode[4:0];
        end else if (state == 2) begin
            if (!reset_values)
                dac_mismatch($sformatf("in core reset: expected valid 0 code 0000 channel 0, seen valid %b code %04h channel %0d",
                    dac_valid, dac_code, dac_channel));
        end else begin
            ok = dac_valid === 1'b0 && dac_code === last_code && dac_channel === last_channel;
            if (!ok && !(state == 1 && reset_values))
                dac_mismatch($sformatf("between frames: expected valid 0 holding code %04h channel %0d, seen valid %b code %04h channel %0d",
                    last_code, last_channel, dac_valid, dac_code, dac_channel));
            if (state == 1 && reset_values) begin
                last_code    = 16'h0;
                last_channel = 5'h0;
            end
        end
    endtask

    task automatic record_latency(input int value);
        $display("LATENCY frame=%0d cycles=%0d", latency_count, value);
        if (latency_count == 0 || value < latency_min)
            latency_min = value;
        if (latency_count == 0 || value > latency_max)
            latency_max = value;
        latency_count++;
    endtask

    // -----------------------------------------------------------
    // Event bus checks
    // -----------------------------------------------------------
    logic [96:0] event_sent [0:1];

    task automatic check_event();
        int state;
        logic [96:0] seen;
        state = core_state(cycle);
        seen  = {evt_out_valid, evt_out_data};
        if (core_armed) begin
            if (state == 0)
                events_checked++;
            if (state == 0 && seen !== event_sent[1])
                fail($sformatf("event bus: expected %025h two cycles after input, seen %025h",
                               event_sent[1], seen));
            if (state == 2 && seen !== 97'h0)
                fail($sformatf("event bus in core reset: expected 0, seen %025h", seen));
            if (state == 1 && seen !== 97'h0 && seen !== event_sent[1])
                fail($sformatf("event bus at a core reset edge: expected 0 or %025h, seen %025h",
                               event_sent[1], seen));
        end
        event_sent[1] = event_sent[0];
    endtask

    task automatic drive_event();
        logic [96:0] value;
        value = {$urandom_range(0, 3) != 0, $urandom, $urandom, $urandom};
        evt_in_valid  = value[96];
        evt_in_data   = value[95:0];
        event_sent[0] = value;
    endtask

    // -----------------------------------------------------------
    // Interrupt checks
    // -----------------------------------------------------------
    logic [1:0] irq_status;
    logic [1:0] irq_enable;
    int  irq_settle;
    bit  irq_expected;
    bit  irq_checking;
    int  irq_pending_at [0:1];
    logic [31:0] last_status_read;

    task automatic irq_event(input int bit_index, input int at);
        irq_pending_at[bit_index] = at;
    endtask

    task automatic check_irq();
        bit expected;
        for (int b = 0; b < 2; b++) begin
            if (irq_pending_at[b] >= 0 && cycle >= irq_pending_at[b]) begin
                irq_status[b]     = 1'b1;
                irq_pending_at[b] = -1;
            end
        end
        if (!rst_axi_n) begin
            irq_status = 2'b0;
            irq_enable = 2'b0;
            irq_settle = IRQ_SETTLE;
            if (axi_bypass && cycle >= axi_first_edge && irq !== 1'b0)
                fail($sformatf("irq: %b after the first clk_axi edge of an AXI reset in test mode",
                               irq));
        end
        expected = |(irq_status & irq_enable);
        if (expected != irq_expected) begin
            irq_expected = expected;
            irq_settle   = IRQ_SETTLE;
        end
        if (irq_settle > 0) begin
            irq_settle--;
            return;
        end
        if (axi_armed && irq_checking && irq !== irq_expected)
            fail($sformatf("irq: expected %b (status %b, enable %b), seen %b",
                           irq_expected, irq_status, irq_enable, irq));
    endtask

    // -----------------------------------------------------------
    // AXI protocol checks, at the sample point before each clk_axi edge
    // -----------------------------------------------------------
    bit   write_outstanding;
    bit   read_outstanding;
    bit   hold_b;
    bit   hold_r;
    logic [1:0]  held_bresp;
    logic [1:0]  held_rresp;
    logic [31:0] held_rdata;

    task automatic check_protocol();
        int state;
        bit judge;
        state = axi_state(cycle);
        if (state == 2) begin
            write_outstanding = 1'b0;
            read_outstanding  = 1'b0;
            hold_b = 1'b0;
            hold_r = 1'b0;
            if (axi_armed
                && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0
                    || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0))
                fail($sformatf("in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                               axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
            return;
        end
        judge = axi_armed && state == 0;
        if (judge) begin
            if (axi_awready !== axi_wready)
                fail($sformatf("awready %b and wready %b differ", axi_awready, axi_wready));
            if (axi_awready === 1'b1 && !(axi_awvalid && axi_wvalid))
                fail("awready high without a write offered");
            if (axi_arready === 1'b1 && !axi_arvalid)
                fail("arready high without a read offered");
            if ((write_outstanding || read_outstanding)
                && (axi_awready !== 1'b0 || axi_arready !== 1'b0))
                fail("a transfer accepted before the last response was taken");
            if (axi_awvalid && axi_wvalid && axi_arvalid && axi_arready === 1'b1
                && axi_awready !== 1'b1)
                fail("a read served before a write offered with it");
            if (axi_bvalid === 1'b1 && !write_outstanding)
                fail("bvalid without a write accepted");
            if (axi_rvalid === 1'b1 && !read_outstanding)
                fail("rvalid without a read accepted");
            if (axi_bvalid !== 1'b1 && axi_bvalid !== 1'b0)
                fail("bvalid unknown");
            if (axi_rvalid !== 1'b1 && axi_rvalid !== 1'b0)
                fail("rvalid unknown");
            if (hold_b && (axi_bvalid !== 1'b1 || axi_bresp !== held_bresp))
                fail("write response dropped or changed before bready");
            if (hold_r && (axi_rvalid !== 1'b1 || axi_rresp !== held_rresp
                           || axi_rdata !== held_rdata))
                fail("read response dropped or changed before rready");
        end
        hold_b = axi_bvalid === 1'b1 && !axi_bready;
        hold_r = axi_rvalid === 1'b1 && !axi_rready;
        held_bresp = axi_bresp;
        held_rresp = axi_rresp;
        held_rdata = axi_rdata;
        if (axi_awvalid && axi_wvalid && axi_awready === 1'b1)
            write_outstanding = 1'b1;
        if (axi_arvalid && axi_arready === 1'b1)
            read_outstanding = 1'b1;
        if (axi_bvalid === 1'b1 && axi_bready)
            write_outstanding = 1'b0;
        if (axi_rvalid === 1'b1 && axi_rready)
            read_outstanding = 1'b0;
    endtask

    // -----------------------------------------------------------
    // AXI master
    // -----------------------------------------------------------
    typedef enum int {M_IDLE, M_BUSY, M_DONE, M_SWEEP} master_state_t;
    master_state_t master;
    int   pc;
    int   loop_first;
    int   loop_last;
    int   loop_left;
    int   wait_until;
    bit   waiting;
    int   op_code;
    int   op_flags;
    int   op_delay;
    logic [15:0] op_address;
    logic [15:0] op_second;
    logic [31:0] op_data;
    logic [3:0]  op_strobe;
    logic [31:0] op_mask;
    logic [31:0] op_expect_a;
    logic [31:0] op_expect_b;
    int   op_issue;
    int   op_bound;
    bit   op_core_reset;
    bit   write_sent;
    bit   read_sent;
    bit   write_answered;
    bit   read_answered;
    bit   need_write;
    bit   need_read;
    int   hold_count;
    logic [1:0]  got_bresp;
    logic [1:0]  got_rresp;
    logic [31:0] got_rdata;
    bit   sweep_start;
    bit   sweep_done;

    task automatic idle_bus();
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        axi_awaddr  = 16'($urandom);
        axi_wdata   = $urandom;
        axi_wstrb   = 4'($urandom);
        axi_araddr  = 16'($urandom);
    endtask

    function automatic bit recent_release(input int at);
        return (core_rise >= 0 && at - core_rise < RESET_GRACE)
            || (axi_rise >= 0 && at - axi_rise < RESET_GRACE);
    endfunction

    task automatic issue_op(input logic [191:0] line);
        op_code     = int'(line[191:184]);
        op_flags    = int'(line[183:176]);
        op_strobe   = line[175:172];
        op_delay    = int'(line[171:168]);
        op_address  = line[167:152];
        op_data     = line[151:120];
        op_mask     = line[119:88];
        op_expect_a = line[87:56];
        op_expect_b = line[55:24];
        op_second   = line[15:0];
        op_issue    = cycle;
        op_bound    = (op_flags & FLAG_FAST) ? FAST_BOUND
                    : (op_flags & FLAG_MEMORY) ? MEMORY_BOUND : SLOW_BOUND;
        if (op_code == OP_PAIR)
            op_bound = 2 * op_bound;
        if (recent_release(cycle))
            op_bound += FAST_BOUND;
        op_core_reset  = !rst_core_n;
        if ((op_flags & (FLAG_STALL | FLAG_PROCEED)) && rst_core_n)
            fail($sformatf("access %0d to %04h should start in a core reset", pc, op_address));
        need_write     = op_code == OP_WRITE || op_code == OP_PAIR;
        need_read      = op_code == OP_READ  || op_code == OP_PAIR;
        write_sent     = 1'b0;
        read_sent      = 1'b0;
        write_answered = 1'b0;
        read_answered  = 1'b0;
        hold_count     = op_delay;
        if (need_write) begin
            axi_awaddr  = op_address;
            axi_wdata   = op_data;
            axi_wstrb   = op_strobe;
            axi_awvalid = 1'b1;
            axi_wvalid  = 1'b1;
        end
        if (need_read) begin
            axi_araddr  = (op_code == OP_PAIR) ? op_second : op_address;
            axi_arvalid = 1'b1;
        end
        axi_bready = op_delay == 0;
        axi_rready = op_delay == 0;
        master = M_BUSY;
    endtask

    // response checks of the finished access
    task automatic check_response();
        logic [1:0] response;
        logic [31:0] data;
        string where;
        where = $sformatf("access %0d to %04h", pc, op_address);
        accesses_checked++;
        response = need_read ? got_rresp : got_bresp;
        if (need_write && need_read && got_bresp !== got_rresp)
            fail($sformatf("%s: paired responses %0d and %0d differ", where, got_bresp, got_rresp));
        if (response === 2'b00) begin
            if (!(op_flags & FLAG_OKAY))
                fail($sformatf("%s: expected SLVERR, seen OKAY", where));
        end else if (response === 2'b10) begin
            if (!(op_flags & FLAG_SLVERR))
                fail($sformatf("%s: expected OKAY, seen SLVERR", where));
        end else begin
            fail($sformatf("%s: response %b is neither OKAY nor SLVERR", where, response));
        end
        if (need_read && (response === 2'b00 || !(op_flags & FLAG_OKAY))) begin
            data = got_rdata & op_mask;
            if (data !== op_expect_a && data !== op_expect_b) begin
                if (op_address == REG_CONFIG)
                    fail($sformatf("CONFIG reads %08h, but the vectors are for MODES=%0d (%08h)",
                                   got_rdata, modes, op_expect_a));
                fail($sformatf("%s: read %08h under mask %08h, expected %08h%s",
                               where, got_rdata, op_mask, op_expect_a,
                               op_expect_a == op_expect_b ? "" : $sformatf(" or %08h", op_expect_b)));
            end
            if ((op_code == OP_READ) && (op_address & 16'hFFFC) == REG_IRQ_STATUS)
                last_status_read = got_rdata;
        end
        if (need_write && response === 2'b00) begin
            if ((op_address & 16'hFFFC) == REG_IRQ_STATUS && op_strobe[0])
                irq_status = irq_status & ~op_data[1:0];
            if ((op_address & 16'hFFFC) == REG_IRQ_ENABLE && op_strobe[0])
                irq_enable = op_data[1:0];
        end
    endtask

    // sample point: handshakes at the coming clk_axi edge
    task automatic master_sample();
        int spent;
        if (master != M_BUSY)
            return;
        if (!rst_core_n)
            op_core_reset = 1'b1;
        if (need_write && !write_sent && axi_awvalid && axi_awready === 1'b1 && axi_wready === 1'b1)
            write_sent = 1'b1;
        if (need_read && !read_sent && axi_arvalid && axi_arready === 1'b1)
            read_sent = 1'b1;
        // a held response is taken after op_delay sample points
        if ((axi_bvalid === 1'b1 || axi_rvalid === 1'b1) && hold_count > 0) begin
            hold_count--;
            if (hold_count == 0) begin
                axi_bready = 1'b1;
                axi_rready = 1'b1;
            end
        end
        if (need_write && write_sent && !write_answered && axi_bvalid === 1'b1
            && axi_bready) begin
            write_answered = 1'b1;
            got_bresp = axi_bresp;
        end
        if (need_read && read_sent && !read_answered && axi_rvalid === 1'b1
            && axi_rready) begin
            read_answered = 1'b1;
            got_rresp = axi_rresp;
            got_rdata = axi_rdata;
        end
        spent = (cycle - 1 - (op_issue + 2)) / 2 - op_delay;
        if ((!need_write || write_answered) && (!need_read || read_answered)) begin
            if ((op_flags & FLAG_STALL) && (!rst_core_n || cycle <= core_rise + 2))
                fail($sformatf("access %0d to %04h answered while the core is in reset",
                               pc, op_address));
            if ((op_flags & FLAG_PROCEED) && rst_core_n)
                fail($sformatf("access %0d to %04h waited for the core reset to end",
                               pc, op_address));
            if (spent > op_bound && !(op_core_reset && !(op_flags & FLAG_FAST)))
                fail($sformatf("access %0d to %04h answered after %0d clk_axi cycles, over %0d",
                               pc, op_address, spent, op_bound));
            check_response();
            master = M_DONE;
        end else if (spent > op_bound + 2 && !(op_core_reset && !(op_flags & FLAG_FAST))) begin
            fail($sformatf("access %0d to %04h unanswered after %0d clk_axi cycles",
                           pc, op_address, spent));
        end
    endtask

    // drive point, just after a clk_axi edge
    task automatic master_drive();
        logic [191:0] line;
        int opcode;
        int target;
        if (master == M_BUSY) begin
            if (write_sent) begin
                axi_awvalid = 1'b0;
                axi_wvalid  = 1'b0;
            end
            if (read_sent)
                axi_arvalid = 1'b0;
            return;
        end
        if (master == M_SWEEP) begin
            if (sweep_done) begin
                sweep_done = 1'b0;
                master = M_IDLE;
                advance_pc();
            end else begin
                return;
            end
        end
        if (master == M_DONE) begin
            idle_bus();
            axi_bready = 1'b1;
            axi_rready = 1'b1;
            master = M_IDLE;
            advance_pc();
        end
        if (master != M_IDLE)
            return;
        idle_bus();
        forever begin
            line   = prog[pc];
            opcode = int'(line[191:184]);
            case (opcode)
                OP_END: begin
                    return;
                end
                OP_WAIT_FRAME: begin
                    target = int'(line[151:120]);
                    if (!frame_known[target] || cycle < frame_time[target] + int'(line[23:0]))
                        return;
                    advance_pc();
                end
                OP_WAIT_CYCLES: begin
                    if (!waiting) begin
                        wait_until = cycle + int'(line[23:0]);
                        waiting = 1'b1;
                    end
                    if (cycle < wait_until)
                        return;
                    waiting = 1'b0;
                    advance_pc();
                end
                OP_WAIT_RESET: begin
                    target = int'(line[151:120]);
                    if (!frame_known[target] || frame_index <= target)
                        return;
                    if (cycle < frame_time[target] - 1
                                + max2(int'(frames[target][63:56]), int'(frames[target][55:48])))
                        return;
                    advance_pc();
                end
                OP_SIGNAL: begin
                    if (tokens_given >= TOKEN_DEPTH)
                        fail("more tokens than the bench holds");
                    token_time[tokens_given] = cycle;
                    tokens_given++;
                    advance_pc();
                end
                OP_IRQ_CHECK: begin
                    irq_checking = line[0];
                    irq_settle   = IRQ_SETTLE;
                    advance_pc();
                end
                OP_IRQ_SYNC: begin
                    irq_status = last_status_read[1:0];
                    irq_settle = IRQ_SETTLE;
                    advance_pc();
                end
                OP_REPEAT: begin
                    if (loop_left > 0)
                        fail("command repeats nest");
                    loop_first = pc + 1;
                    loop_last  = pc + int'(line[151:120]);
                    loop_left  = int'(line[23:0]);
                    pc++;
                end
                OP_SWEEP: begin
                    master = M_SWEEP;
                    sweep_start = 1'b1;
                    return;
                end
                OP_WRITE, OP_READ, OP_PAIR: begin
                    if (!rst_axi_n)
                        return;
                    issue_op(line);
                    return;
                end
                default: begin
                    fail($sformatf("unknown opcode %0h at line %0d", opcode, pc));
                end
            endcase
        end
    endtask

    // A repeated body runs again from its first line until its count is
    // used up.
    task automatic advance_pc();
        pc++;
        if (loop_left > 0 && pc > loop_last) begin
            loop_left--;
            if (loop_left > 0)
                pc = loop_first;
        end
    endtask

    function automatic int max2(input int a, input int b);
        return a > b ? a : b;
    endfunction

    // an AXI reset ends the access in flight without a response
    task automatic master_reset();
        if (rst_axi_n)
            return;
        if (master == M_BUSY) begin
            if (!(op_flags & FLAG_ABORT))
                fail($sformatf("access %0d to %04h cut by an AXI reset", pc, op_address));
            master = M_DONE;
        end
        if (master != M_SWEEP)
            idle_bus();
    endtask

    // -----------------------------------------------------------
    // Directed sweep of a reset over every cycle of one transfer
    // -----------------------------------------------------------
    task automatic wait_odd();
        @(negedge clk_core);
        while (!(cycle & 1))
            @(negedge clk_core);
    endtask

    // one access; aborted when an AXI reset cuts it
    task automatic sweep_access(input bit write, input logic [15:0] address,
                                input logic [31:0] data, output logic [1:0] response,
                                output logic [31:0] read_data, output bit aborted,
                                output int issued, output int took);
        bit sent;
        int start;
        wait_odd();
        while (!rst_axi_n)
            wait_odd();
        sent = 1'b0;
        aborted = 1'b0;
        issued = cycle;
        start = cycle;
        axi_bready = 1'b1;
        axi_rready = 1'b1;
        if (write) begin
            axi_awaddr  = address;
            axi_wdata   = data;
            axi_wstrb   = 4'hF;
            axi_awvalid = 1'b1;
            axi_wvalid  = 1'b1;
        end else begin
            axi_araddr  = address;
            axi_arvalid = 1'b1;
        end
        forever begin
            @(negedge clk_core);
            if (!rst_axi_n) begin
                aborted = 1'b1;
                idle_bus();
                took = cycle - start;
                return;
            end
            if (cycle & 1) begin
                if (sent)
                    idle_bus();
                continue;
            end
            if (!sent && write && axi_awready === 1'b1 && axi_wready === 1'b1)
                sent = 1'b1;
            if (!sent && !write && axi_arready === 1'b1)
                sent = 1'b1;
            if (sent && write && axi_bvalid === 1'b1) begin
                response = axi_bresp;
                took = cycle - start;
                @(negedge clk_core);
                idle_bus();
                return;
            end
            if (sent && !write && axi_rvalid === 1'b1) begin
                response = axi_rresp;
                read_data = axi_rdata;
                took = cycle - start;
                @(negedge clk_core);
                idle_bus();
                return;
            end
            if (cycle - start > 600)
                fail($sformatf("sweep access to %04h hangs", address));
        end
    endtask

    task automatic sweep_reset(input int kind);
        if (kind & 1)
            core_reset_on(8);
        if (kind & 2)
            axi_reset_on(16);
    endtask

    task automatic wait_resets_done();
        while (!rst_core_n || !rst_axi_n)
            @(negedge clk_core);
    endtask

    task automatic sweep_clean(input bit write, input logic [15:0] address,
                               input logic [31:0] data, output logic [31:0] read_data);
        logic [1:0] response;
        bit aborted;
        int issued;
        int took;
        sweep_access(write, address, data, response, read_data, aborted, issued, took);
        if (aborted || response !== 2'b00)
            fail($sformatf("sweep: clean access to %04h answered %b", address, response));
    endtask

    task automatic run_sweep(input logic [191:0] line);
        int access;
        int kind;
        int limit;
        int length;
        logic [15:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] read_data;
        logic [31:0] entries;
        logic [1:0] response;
        bit aborted;
        int issued;
        int took;
        bit okay;
        int count_okay;
        int count_error;
        int count_cut;
        int count_new;
        access    = int'(line[87:56]);
        kind      = int'(line[55:24]);
        limit     = int'(line[23:0]);
        address   = line[167:152];
        new_value = line[151:120];
        old_value = line[119:88];

        // length of an undisturbed transfer
        if (access == 2)
            sweep_clean(1'b1, REG_PUSH_START_LO, 32'h1000, read_data);
        else
            sweep_clean(1'b1, address, old_value, read_data);
        sweep_access(1'b1, address, new_value, response, read_data, aborted, issued, length);
        if (aborted || response !== 2'b00)
            fail("sweep: undisturbed transfer failed");
        if (access == 2) begin
            core_reset_on(8);
            wait_resets_done();
        end
        length = length + 2;
        if (length > limit)
            length = limit;

        count_okay  = 0;
        count_error = 0;
        count_cut   = 0;
        count_new   = 0;
        for (int offset = 0; offset <= length; offset++) begin
            if (access == 2)
                sweep_clean(1'b1, REG_PUSH_START_LO, 32'h1000, read_data);
            else
                sweep_clean(1'b1, address, old_value, read_data);

            // the transfer, with the reset starting offset cycles after it
            fork
                sweep_access(1'b1, address, new_value, response, read_data,
                             aborted, issued, took);
                begin
                    @(negedge clk_core);
                    while (!(cycle & 1))
                        @(negedge clk_core);
                    repeat (offset) @(negedge clk_core);
                    sweep_reset(kind);
                end
            join
            wait_resets_done();

            // read back in the first clk_axi cycle after the resets end
            if (access == 2)
                sweep_clean(1'b0, REG_QUEUE_STATUS, 0, entries);
            else
                sweep_clean(1'b0, address, 0, read_data);
            if (!aborted && response !== 2'b00 && response !== 2'b10)
                fail($sformatf("sweep offset %0d: response %b", offset, response));
            if (kind == 2 && !aborted && response !== 2'b00)
                fail($sformatf("sweep offset %0d: SLVERR without a core reset", offset));
            okay = !aborted && response === 2'b00;
            count_okay  += okay;
            count_error += !aborted && response === 2'b10;
            count_cut   += aborted;
            count_new   += (access == 2) ? int'(entries[3:0]) : int'(read_data === new_value);
            if (access != 2) begin
                if (okay && read_data !== new_value)
                    fail($sformatf("sweep offset %0d: answered OKAY but reads %08h, not %08h",
                                   offset, read_data, new_value));
                if (!okay && read_data !== new_value && read_data !== old_value)
                    fail($sformatf("sweep offset %0d: reads %08h, neither old %08h nor new %08h",
                                   offset, read_data, old_value, new_value));
            end else begin
                if (entries[31:8] !== 24'h0 || entries[7:4] !== 4'h0 || entries[3:0] > 4'h1)
                    fail($sformatf("sweep offset %0d: queue status %08h after one push",
                                   offset, entries));
                if (kind == 3 && entries[3:0] !== 4'h0)
                    fail($sformatf("sweep offset %0d: push kept through a core reset", offset));
                if (kind == 1 && !okay && entries[3:0] !== 4'h0)
                    fail($sformatf("sweep offset %0d: push answered SLVERR but kept", offset));
                if (kind == 2 && okay && entries[3:0] !== 4'h1)
                    fail($sformatf("sweep offset %0d: push answered OKAY but lost", offset));
                if (entries[3:0] !== 4'h0) begin
                    core_reset_on(8);
                    wait_resets_done();
                end
            end
        end

        $display("sweep access %0d reset %0d: offsets 0 to %0d, %0d OKAY, %0d SLVERR, %0d cut, %0d took effect",
                 access, kind, length, count_okay, count_error, count_cut, count_new);

        // final value, then both resets at their minimum lengths
        if (access != 2)
            sweep_clean(1'b1, address, new_value, read_data);
        @(negedge clk_core);
        core_reset_on(8);
        axi_reset_on(16);
        wait_resets_done();
        repeat (6) @(negedge clk_core);
    endtask

    initial begin
        sweep_done = 1'b0;
        forever begin
            @(negedge clk_core);
            if (sweep_start) begin
                sweep_start = 1'b0;
                run_sweep(prog[pc]);
                sweep_done = 1'b1;
            end
        end
    end

    // -----------------------------------------------------------
    // Every clk_core cycle
    // -----------------------------------------------------------
    bit finished;
    int end_at;

    task automatic step();
        bit sample_point;
        sample_point = !(cycle & 1);
        if (trace_dac)
            $display("dac %0d %b %02h %04h strobe %b evt %b", cycle, dac_valid, dac_channel, dac_code,
                     ts_strobe, evt_out_valid);
        if (trace_axi)
            $display("trace %0d rst %b%b aw %b%b w %b b %b%b/%0d ar %b%b r %b%b/%0d %08h",
                cycle, rst_core_n, rst_axi_n, axi_awvalid, axi_awready, axi_wready, axi_bvalid,
                axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_rvalid, axi_rready,
                axi_rresp, axi_rdata);

        // outputs launched at the last edge
        if (cycle > 0) begin
            if (!core_armed && rst_core_n && core_rise >= 0 && cycle > core_rise + 5)
                core_armed = 1'b1;
            if (!axi_armed && rst_axi_n && axi_rise >= 0 && cycle > axi_rise + 6)
                axi_armed = 1'b1;
            check_dac();
            check_event();
            check_irq();
            if (sample_point) begin
                if (master != M_SWEEP)
                    master_sample();
                check_protocol();
            end
        end

        // resets, AXI thread, then strobes
        release_resets();
        frame_resets();
        master_reset();
        if (!sample_point)
            master_drive();
        ts_strobe = 1'b0;
        ts_value  = {16'($urandom), $urandom};
        frame_strobes();
        drive_event();

        if (cycle > watchdog)
            fail("watchdog: the test did not finish");
        if (!finished && frames_done && master == M_IDLE
            && int'(prog[pc][191:184]) == OP_END && dac_head == dac_tail) begin
            finished = 1'b1;
            end_at = cycle + 40;
        end
        if (finished && cycle >= end_at)
            finish_test();
    endtask

    task automatic finish_test();
        if (accepted_issued != code_count)
            fail($sformatf("accepted frames reached %0d code lines, %0d expected",
                           accepted_issued, code_count));
        if (loop_left > 0 || frame_loop_left > 0)
            fail("a repeated body did not finish");
        if (measure_head != measure_tail)
            fail("a frame's first code never came");
        if (latency_count > 0) begin
            $display("LATENCY summary frames=%0d min=%0d max=%0d", latency_count,
                     latency_min, latency_max);
            $display("FIGURE strobe_to_dac_cycles %0d", latency_max);
            $display("FIGURE strobe_to_dac_spread %0d", latency_max - latency_min);
            if (!measure_only && (latency_min != latency || latency_max != latency))
                fail($sformatf("latency %0d to %0d cycles, expected %0d",
                               latency_min, latency_max, latency));
        end
        if (sustained_start >= 0)
            $display("FIGURE dac_codes_per_cycle %0.4f",
                     real'(sustained_codes) / real'(sustained_end - sustained_start + 1));
        if (dac_misses > 0)
            fail($sformatf("%0d DAC codes differ from the model", dac_misses));
        $display("checked %0d frames, %0d codes, %0d accesses, %0d event bus cycles in %0d cycles",
                 accepted_total, codes_checked, accesses_checked, events_checked, cycle);
        $display("BENCH PASS");
        $finish;
    endtask

    // -----------------------------------------------------------
    // Start
    // -----------------------------------------------------------
    initial begin
        logic [191:0] header;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        measure_only = $test$plusargs("measure_only");
        trace_dac    = $test$plusargs("trace_dac");
        trace_axi    = $test$plusargs("trace_axi");
        void'($urandom(seed));
        $readmemh({"tests/cases/", test_name, ".prog"}, prog);
        $readmemh({"tests/cases/", test_name, ".frames"}, frames);
        $readmemh({"tests/cases/", test_name, ".codes_a"}, codes_a);
        $readmemh({"tests/cases/", test_name, ".codes_b"}, codes_b);
        header = prog[0];
        if (header[191:184] !== OP_CONFIG) begin
            $display("BENCH FAIL %s: no vectors in tests/cases for this test", test_name);
            $error("no vectors");
            $finish;
        end
        modes      = int'(header[151:120]);
        code_count = int'(header[167:152]);
        watchdog   = int'(header[23:0]);
        latency    = 13 + modes;
        $display("test %s seed %0d MODES %0d latency %0d frames %0d", test_name, seed,
                 modes, latency, code_count);

        cycle = 0;
        pc = 1;
        loop_left = 0;
        frame_loop_left = 0;
        accepted_total = 0;
        master = M_IDLE;
        waiting = 1'b0;
        sweep_start = 1'b0;
        frame_index = 0;
        frame_timed = 1'b0;
        frames_done = 1'b0;
        previous_time = 0;
        tokens_given = 0;
        tokens_used = 0;
        accepted_issued = 0;
        for (int i = 0; i < FRAME_DEPTH; i++)
            frame_known[i] = 1'b0;
        dac_head = 0;
        dac_tail = 0;
        measure_head = 0;
        measure_tail = 0;
        last_code = 16'h0;
        last_channel = 5'h0;
        latency_count = 0;
        latency_min = 0;
        latency_max = 0;
        sustained_start = -1;
        sustained_end = -1;
        sustained_codes = 0;
        dac_misses = 0;
        core_flushed = 1'b0;
        codes_checked = 0;
        accesses_checked = 0;
        events_checked = 0;
        core_fall = -100;
        core_rise = -1;
        axi_fall = -100;
        axi_rise = -1;
        core_release_at = -1;
        axi_release_at = -1;
        core_armed = 1'b0;
        axi_armed = 1'b0;
        core_bypass = 1'b0;
        axi_bypass = 1'b0;
        axi_first_edge = -1;
        irq_status = 2'b0;
        irq_enable = 2'b0;
        irq_settle = IRQ_SETTLE;
        irq_expected = 1'b0;
        irq_checking = 1'b1;
        irq_pending_at[0] = -1;
        irq_pending_at[1] = -1;
        last_status_read = 32'h0;
        write_outstanding = 1'b0;
        read_outstanding = 1'b0;
        hold_b = 1'b0;
        hold_r = 1'b0;
        finished = 1'b0;
        event_sent[0] = 97'h0;
        event_sent[1] = 97'h0;

        rst_core_n  = 1'b1;
        rst_axi_n   = 1'b1;
        ts_strobe   = 1'b0;
        ts_value    = 48'h0;
        scan_en     = 1'b0;
        test_mode   = 1'b0;
        scan_in     = 8'h0;
        axi_bready  = 1'b1;
        axi_rready  = 1'b1;
        idle_bus();
        drive_event();

        // entries due at the first edge act at time 0
        frame_resets();
        forever begin
            @(negedge clk_core);
            step();
        end
    end

endmodule
