=======================================
r07: release 1.1 at the grade's clocks
=======================================

The routed 1.1 layout was timed at clk_core 6.944 ns and clk_axi 13.888 ns
(constraints/awg144_func.sdc), with the 1.1 views' own extraction, one corner
per session. This run sets the budgets of the 144 MHz grade in the awg
specification, section 11. It was made by make grade-budget at the commit
that adds this record, in 25 s. scripts/grade_budget.tcl writes the worst
path of each class and the mean clock arrivals at its launching and
capturing pins, and stops on a class that matches nothing or a report it
can't read.

1. Setup at the slow corner
===========================

The table is an excerpt of build/g144/budget/awg_1p1_slow.txt. A dash
marks a port.

==================  ==========  ==========  ===========  ===============================================
Class               Slack (ns)  Launch      Capture      Endpoint
==================  ==========  ==========  ===========  ===============================================
seg_read            +0.002      0.847       1.224        u_interp.u_seg0.read_data[30]
seg_inputs          +0.075      1.467       0.766        u_interp.u_seg0.u_macro (A_MEN)
desc_read           +0.423      1.329       1.340        u_seq.u_desc.read_data[0]
desc_inputs         +1.324      1.452       1.202        u_seq.u_desc.u_macro
cal_read_b          -0.077      1.399       1.283        u_calib.g_cal3.u_cal3.b_read_data[13]
cal_inputs_b        +0.534      1.406       1.245        u_calib.g_cal1.u_cal1.u_macro
cal_read_a          +6.283      0.934       0.857        u_calib.g_cal3.u_cal3.a_read_data[20]
ts_in               +0.476      \-          0.759        u_seq.u_timestamp_gate.u_cell
evt_in              +0.575      \-          1.257        u_event.stage1_data[43]
evt_out             +1.836      1.388       \-           evt_out_data[94]
dac_out             +2.156      1.460       \-           dac_code[4]
axi_in              +3.224      \-          0.860        u_axi.state[2]
axi_out             +4.545      0.959       \-           axi_rdata[19]
axi_to_core         +1.405      0.940       1.245        u_calib.g_cal1.u_cal1.u_macro
core_to_axi         +1.495      1.405       0.860        u_axi.state[2]
interp_stage2       +0.032      1.434       1.315        u_interp.stage2_acc[19]
interp_stage5       +1.028      1.470       1.335        u_interp.stage5_sum[19]
calib_stage3        +0.072      1.428       1.305        u_calib.stage3_code[5]
sequencer           -0.175      1.434       1.274        u_seq.due[5]
recovery            +1.388      1.405       1.292        u_calib.stage1_carry[201]
==================  ==========  ==========  ===========  ===============================================

The report gives a clock network delay for a port's side too, the mean
arrival from which its budget counts. The table shows a dash there.

2. Hold at the fast corner
==========================

Every class holds 0.136 ns or more, as in 1.1 at 8.680 ns, because hold
does not depend on the period. The segment reads hold 1.975 ns and their
inputs 0.154 ns.

3. What it decided
==================

The segment read leaves 0.002 ns with its clock 0.38 ns ahead of the
capture flops, and the calibration read misses by 0.077 ns with its clock
0.12 ns behind them, over a 0.62 ns wire from u_cal3's B_DOUT to its
register. The longest logic paths (the 48-bit due compare in u_seq, Horner
stage 2 and calibration stage 3) were synthesized for 8.680 ns. The plan
therefore synthesizes again at the grade's clock, advances the segment
clocks to 0.75 ns and the calibration B clocks to 0.35 ns, and keeps the
floorplan.
