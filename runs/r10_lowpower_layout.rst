========================================
r10: layout of the low-power product
========================================

The product was laid out four times (runs 15 to 18 of the run list), each
from synthesis of the 1.1 sources with the three power patches, with the
settings of flow/lowpower.tcl on 1.0's floorplan, macro places and grid.
Each run was made by make lp-final at eight threads. Run 15 went through
detailed routing in a scratch copy past a global-route overflow of one
track, to read its power, and run 16 stopped at global route.

1. Synthesis
============

Synthesis of the patched sources at 8.680 ns gave 23,088 cells (23,081 in
the sign-off count), against 22,975 for the 1.1 sources, with 69 clock gates
kept (1.1: 50) and 3,712 registers (1.1: 3,688). The 24 new registers are
the flags of the new gates. Horner stage 6's flag is written but never
read, so synthesis removed it.

2. Runs
=======

The table gives the worst setup slack at the slow corner and the worst
hold slack over both corners, from the flow's own timing. Placed slack is
at ideal clocks, after the placement stage's own repair to a 0.75 ns slew,
and global route slack is after repair.

===  ==========================================  ==========  ==========  ========  ==========  =========  ======================
Run  Change                                      Placed      Global      Overflow  Routed      Hold       Outcome
===  ==========================================  ==========  ==========  ========  ==========  =========  ======================
15   power patches, 1.1 floorplan as it was      +0.412      +1.335      1         +1.366      +0.145     24.126 mW at sign-off
16   31 spare groups                             +0.459      +1.038      1         stopped                at u_cal2's corner
17   blockages over the tier window, 29 groups   +0.459      +1.339      0         +1.416      +0.105     five Metal1 rings
18   wiring faults routed again by the ECO       +0.459      +1.339      0         +1.415      +0.143     sign-off, record r11
===  ==========================================  ==========  ==========  ========  ==========  =========  ======================

Run 17's routed figures are those of its detailed route, before the ECO
stage, which run 18 repeated on the same routed database. Run 15's placed
report read the stages from +1.71 to +3.24 ns, a placed
spread of 1.53 ns, with no net left at the long slews that 1.2's placed
report showed (record r08). Its overflow, 21 nets on 20 vertical tracks at
(936.0, 367.2) um, lay at the mouth of the tier window beside u_cal2's
south-east corner, as did run 16's, 15 nets on 14 tracks at (914.4, 360.0)
um. Sign-off's power and slack checks alone were run on run 15's routed
database, which is no release.

3. The tier window
==================

Every net between the calibration channel and the logic north of the
second tier passes the window between u_cal2 and u_cal3 or the channel
west of u_cal2. Of the 197 nets with a route in the 43 x 43 um window round
u_cal2's south-east corner in the product's first layout with spares, 124
only pass: 29 AXI nets to the
calibration SRAMs' port A, 25 of their read data, 12 other AXI controls and
10 mode values among them. The corner's gcells had no track left on 84 of
40 x 5 layers in the median of 8 placement seeds, and 6 of the 8 seeds
stopped on an overflow. Fencing the read registers at their pins made it
worse (3 of 4 seeds stopped), since their outputs still turn the corner.

Partial blockages at 30 % over the window and its two mouths (design
settings corner_blockages and window_blockages) took the stops to none of 8
seeds and the full gcells at the corner to a median of 50. Run 18's corner
report (make lp-corner-usage) reads the following after global routing.

=======  =====  =====  ========  ====  ====  =====
Layer    Worst  Usage  Capacity  Full  Over  Mean
=======  =====  =====  ========  ====  ====  =====
Metal1   0.941  16     17        0     0     0.524
Metal2   1.000  15     15        25    0     0.945
Metal3   1.000  18     18        4     0     0.722
Metal4   1.000  15     15        17    0     0.802
Metal5   1.000  17     17        5     0     0.651
=======  =====  =====  ========  ====  ====  =====

No edge of the window is over its adjusted capacity. Metal2 and Metal4,
the only layers that run north to south at the mouth, stay full in most of
its gcells, so the margin lies in the other layers. The same report at each
corner of the window (FLOW_CORNER) gives the gcell layers with no track
left, of 200, against 1.0's global route, which 1.1 keeps.

===================  ==========  ==========  =========================
Corner               1.0         1.3         Mean use, 1.0 and 1.3
===================  ==========  ==========  =========================
u_cal2 south-east    88          51          0.818, 0.721
u_cal3 south-west    75          57          0.782, 0.753
u_cal2 north-east    50          45          0.718, 0.698
u_cal3 north-west    44          53          0.656, 0.731
===================  ==========  ==========  =========================

The placer keeps the blockages empty rather than at 30 %: the window's rows
hold no cell, and the rows just south of the mouth, between the two corner
blockages, are 99 % full (1.1: 62 %). u_cal3's north-west corner is the
one corner that gets fuller, and the router's tightest area of run 18
(95 %) lies in the north mouth, 20 um east of u_cal2's north-east corner,
which has no blockage. All 32 of u_cal2's port B read
registers moved north of the tier, a median of 337 um from their pins
(1.1: 14 of 32, 173 um), which the calibration read class still meets by
+1.717 ns at sign-off. The global-route stage's congestion file names the
overflow of the router's first pass, which the stage's own repair then
cleared; the corner report reads the markers of the final routes.

The seed study ran the flow's own scripts from run 16's grid database with
the seed and the blockages set per run, in a scratch folder, and is not
rebuilt by make.

4. Wiring faults
================

Run 17 routed with no violation of the router's checker, but the routed
report's wiring check found five rings on Metal1, on u_event's
stage1_data[53] and [80], u_interp's data_time[7] and two queue-entry start
bits. The ECO stage now takes the nets of such faults, destroys their wires
and routes them again (setting wiring_repair_rounds). Run 18 needed one
round for the five nets, and its check then found none.

5. Each measure at global route
===============================

make lp-measures builds the product's flow with none, one and two of the
power patches in folders of their own, and prices each at global route
with the flow's power report on the workload's activity of its own
synthesized netlist (make lp-stage-power, typical corner, global-route
parasitics). The build with all three is run 18. The report reads register
power about 36 % below sign-off's, for the reason given in the tools page,
so its figures are compared with each other only.

=========================  ======  ======  =========  ======  ======
Build (mW)                 Macro   Clock   Registers  Logic   Total
=========================  ======  ======  =========  ======  ======
1.1 sources                8.574   5.448   6.978      3.931   24.932
M1 read registers          8.574   4.695   6.347      3.999   23.615
M2 Horner stages           8.575   4.183   5.695      4.110   22.563
M3 calibration stages      8.576   3.708   5.023      3.986   21.293
=========================  ======  ======  =========  ======  ======

=======  =============  ===============================  ========================
Measure  Planned (mW)   Measured at global route (mW)    Of which clock, registers
=======  =============  ===============================  ========================
M1       1.22 + leaves  1.317                            0.753, 0.631
M2       1.25 + leaves  1.052                            0.512, 0.652
M3       1.21 + leaves  1.270                            0.475, 0.672
All      4.62           3.639                            1.740, 1.955
=======  =============  ===============================  ========================

Scaled to sign-off's reading of register power, the register parts come
to about 3.0 mW, against 3.42 mW at sign-off (record r11), and the clock
parts to 1.74 mW against 0.98 mW. The tree of the 1.1 sources in this flow
draws 5.45 mW at global route, 0.77 mW more than 1.0's at the same stage,
because its leaves came out as sg13g2_buf_4 and sg13g2_buf_8 where 1.0's
were mostly sg13g2_buf_2. That part of the clock saving is the tree's, not
the gates'.

6. A tree built for power
=========================

A tree with sg13g2_buf_2 at every leaf (design setting cts_leaf_buffer) was
built from run 18's placement in a scratch folder and priced at global
route: its clock group read 2.928 mW against 3.708 mW, 0.78 mW less, for a
total of 20.581 mW. The tree's skew came out at 212 ps against the flow's
bound of 150 ps, with slews of up to 167 ps at the registers. The product
meets its goal by 2.8 mW without it, so the tree was left to the tree
builder, and the measure is not taken.
