=========================================
r22: layout of the deep-memory derivative
=========================================

On trial A of record r21 with the 0.65 ns advance, the derivative was
laid out seven more times (runs 41 to 47 of the run list) to bring the
routed stage spread under 1.3 ns with margin, and once more on a second
placement seed of the same floorplan (run 48). Each run was made by the
stage rules of make deep-final at four or eight threads, the trials in
build folders of their own with their settings added.

1. Runs
=======

The table gives the flow's own timing: setup at the slow corner and hold
at the fast one, after global routing or after routing and the ECO stage
with the flow's extraction, and the stage spread of the routed report.

===  ==============================================  ========  =========  ========  ======  =====================
Run  Change                                          Setup     Hold fast  Stage     Spread  Tightest, loosest
===  ==============================================  ========  =========  ========  ======  =====================
41   repair after the tree to 1.9 ns                 +0.982    +0.150     global    1.183   interp 4, interp 5
42   and 2.0 ns synthesis margin on compound adds    +0.998    +0.150     global    1.081   calib 2, interp 5
43   run 42 routed                                   +1.004    +0.141     routed    1.315   calib 2, interp 5
44   run 42, repair after the tree to 2.3 ns         +1.012    +0.141     routed    1.244   calib 2, interp 5
45   run 42, repair after the tree to 2.6 ns         +1.007    +0.143     routed    1.140   calib 2, interp 5
46   run 42, margin on calibration stage 2 too       +1.051    +0.138     routed    0.758   interp 1, interp 5
47   run 46, repair after the tree to 2.3 ns         +1.054    +0.140     routed    1.081   interp 1, interp 5
48   run 46 on placement seed 2                      +0.986    +0.141     routed    0.921   calib 3, interp 2
===  ==============================================  ========  =========  ========  ======  =====================

Run 46 is the layout of the derivative (deep/settings.tcl), and run 48 is
make deep-second-placement.

2. Stage spread
===============

At the first global routing (run 39) u_interp stages 2 and 4, the
compound adds, were the tightest at 1.544 and 1.601 ns, against stage 5
at 2.768 ns, a spread of 1.224 ns. Repair after the tree aimed at 1.9 ns
(run 41) lifted the carry-save stages but left stage 4 at 1.603 ns, since
repair does not restructure the forty-cell add. Synthesis then gave the
compound adds 2.0 ns of margin, as in the four-mode derivative (run 42).

Routed, run 42 had calibration stage 2 at 1.984 ns against u_interp stage
5 at 3.299 ns, 1.315 ns apart. Its worst path, from stage1_sum[1] to
stage2_low_carry, is the 14-bit low add of the calibration sum, built by
synthesis as a ripple chain of about twenty a21oi and nand2b cells, since
it saw slack there.

    _21349_/Y (sg13g2_nand2b_1)   0.231   5.073
    ...
    _39205_/Y (sg13g2_o21ai_1)    0.154   7.524
    data required time                    9.508
    slack (MET)                           1.984

Repair aimed at 2.3 and 2.6 ns (runs 44 and 45) left that stage at 2.19
and 1.98 ns. With the carry and tie registers of calibration stage 2 in
the synthesis margin (synth_margin_stages, run 46), the stage came to
2.564 ns and the stages lie from 2.513 to 3.271 ns. Run 47 shows that a
higher repair aim adds nothing but cells.

===========  ========  ========  ========  ========
Stage        Run 43    Run 45    Run 46    Run 48
===========  ========  ========  ========  ========
calib 1      2.836     2.761     2.904     2.521
calib 2      1.984     1.981     2.564     2.635
calib 3      2.685     2.631     2.941     2.209
interp 1     2.305     2.769     2.513     2.593
interp 2     2.720     2.731     2.903     3.130
interp 3     3.156     3.121     2.862     2.738
interp 4     2.549     2.371     2.554     2.429
interp 5     3.299     2.943     3.271     3.081
interp 6     2.655     2.664     2.787     2.443
spread       1.315     1.140     0.758     0.921
===========  ========  ========  ========  ========

The second placement keeps the spread under the limit with 0.38 ns to
spare, where runs 46 and 47, a few settings apart, differ by 0.32 ns.

3. Routed layout
================

Run 46 routed with no overflow, no router violation, no antenna violation
and no wiring fault. Its ECO stage took the fast hold from +0.086 to
+0.138 ns. The routed block holds 31,310 cells besides fill (788 in the
clock trees and 1,003 hold buffers) at 56 % utilization, against the
product's 29,921. The netlist of run 46 has 23,253 cells after synthesis
and 28,684 standard cells at placement, spares included.

4. Not checked
==============

Power was not read on these runs; the sign-off's figure is in record r23.
