==================================
r09: sign-off of the 144 MHz grade
==================================

The grade's layout of run 14 (record r08) was signed off with
signoff/awg_144.toml at clk_core 6.944 ns, and the project's own checks ran
on it (make g144-signoff). This record sets its figures beside release 1.1
at 8.680 ns. Timing is sign-off's, from its extraction at each corner, and
the class table comes from make g144-layout-budget on the grade's own
views, which reads within 0.01 ns of it.

1. Grade against release 1.1
============================

The table gives the worst slack of each check. Both layouts were timed
with the same port budgets, uncertainty and OCV, at their own periods.

==============================  ======================  ======================
Figure                          1.1 at 8.680 ns         Grade at 6.944 ns
==============================  ======================  ======================
func setup, slow / fast         +1.640 / +3.406 ns      +0.128 / +1.734 ns
func hold, slow / fast          +0.386 / +0.137 ns      +0.365 / +0.125 ns
shift setup, slow / fast        +9.896 / +13.684 ns     +10.983 / +14.026 ns
shift hold, slow / fast         +0.386 / +0.137 ns      +0.365 / +0.125 ns
Power on the workload, typical  28.26 mW                35.32 mW
Static drop, each rail          0.10 %                  0.163 %
Stage spread, routed            0.997 ns                0.762 ns
Cells synthesized / placed      22,975 / 29,480         22,987 / 29,361
Utilization, routed             56.19 %                 56.13 %
clk_core latency, skew          1.387, 0.170 ns         1.324, 0.138 ns
DRC, LVS, router                0, pass, 0              0, pass, 0
==============================  ======================  ======================

Power came in at 35.32 mW against the plan's 37 mW, and the drop at 0.163 %
against the plan's 0.14 %, still far under the block's share of 1 %.

2. SRAM read paths
==================

The table gives the worst read path of each SRAM class at the slow corner,
with the clock arrival at the SRAM's clock pin (late) and at the capturing
register (early), and the planned advance of the SRAM clock against the
register mean. The planned advances landed within 0.033 ns of their
targets in the tree stage (record r08).

==================  ========  ==============  ===========  ===========  ==========
Class               Planned   Layout          SRAM clock   Capture      Slack (ns)
==================  ========  ==============  ===========  ===========  ==========
Segment read        0.50      1.1             0.847        1.224        +1.738
Segment read        0.65      grade           0.689        1.173        +0.125
Calibration read    none      1.1             1.399        1.283        +1.659
Calibration read    0.35      grade           0.988        1.220        +0.232
Descriptor read     none      grade           1.291        1.206        +0.588
==================  ========  ==============  ===========  ===========  ==========

The 1.1 slacks are those of record r07 at 6.944 ns (+0.002 and -0.077 ns)
plus the 1.736 ns by which 1.1's period is longer. The inputs of the advanced SRAMs kept +0.219 ns
(segment) and +1.582 ns (calibration B port) of setup, and +0.140 and
+0.122 ns of hold at the fast corner.

3. Worst endpoints by class
===========================

The worst setup path of each class at the slow corner on the grade's
routed layout (make g144-layout-budget) is given below.

================  ==========  ===============================================
Class             Slack (ns)  Endpoint
================  ==========  ===============================================
sequencer         +0.068      u_seq.due[6]
segment read      +0.125      u_interp.u_seg1.read_data[35]
segment inputs    +0.219      u_interp.u_seg0.u_macro
calibration read  +0.232      u_calib.g_cal2.u_cal2.b_read_data[22]
desc read         +0.588      u_seq.u_desc.read_data[0]
calib stage 2     +0.614      u_calib.stage2_low_carry
gate enables      +0.699      u_seq.u_timestamp_gate
ts inputs         +0.699      u_seq.u_timestamp_gate
interp stage 6    +0.757      u_interp.stage6_value[11]
evt inputs        +0.803      u_event.stage1_data[0]
clk_axi to core   +1.754      u_seq.request_data[30]
dac outputs       +2.109      dac_code[1]
axi inputs        +2.923      u_axi.state[0]
================  ==========  ===============================================

Sign-off's own extraction puts the due compare above the segment read, and
its worst endpoints at the slow corner are the segment reads (+0.128 ns).
At the fast corner the worst hold endpoints are u_desc's byte mask and a
scan link into its read register (+0.125 to +0.127 ns). In mode shift the
worst setup endpoints are resets into u_cal3's AXI read register
(+10.983 ns).

4. Frozen against 1.1
=====================

Ports, pins, pin order and outline show no change against the 1.1 DEF.
Placement and clock tree are the grade's own, so the frozen check counts
every cell: 5,873 added, 5,990 removed, 16,080 resized and 23,485 moved
against 1.1, none of which is judged.

5. Own checks
=============

===============================  =============================================================
Check                            Result
===============================  =============================================================
Latency, final netlist           20 cycles in each of 150 frames
Equivalence, routed database     equivalent to the 1.1 RTL in 10 s (make g144-routed-equivalence,
                                 added after the record run and run on the same layout)
Routed report, both modes        stage spread 0.762 ns, 0 router violations, 0 antennas
Scan shift, final netlist        8 chains pass; chain 3 swapped and cut each fail
Four-state reset                 final netlist passes
Views                            built, read back; 8 faulted copies fail
Model against flat               inputs within 1 ps a group; outputs 30 to 39 ps pessimistic
                                 slow, 13 to 16 ps fast; the faulted hold model fails
Pin access of the LEF            402 of 402 pins, 31 of 31 VDD and VSS straps; both faults fail
===============================  =============================================================

The stricter copy of the kit's antenna deck (record r04, section 2.6) was
run by hand on the grade's GDS, outside make. It found 0 markers in 31
categories in 14 minutes 11 seconds on one core, while sign-off and CI
shared the machine.
