===================================
r08: layout of the 144 MHz grade
===================================

The grade was laid out four times (runs 11 to 14 of the run list), each
from synthesis of the 1.1 sources at 6.944 ns with the settings of
flow/grade144.tcl, on 1.0's floorplan, macro places and grid. Each run was
made by make g144-final at eight threads and took under two minutes to the
routed, filled DEF. Runs 12 and 13 stopped at global route.

1. Synthesis
============

Two choices were made on the netlist alone, before any layout. At medium
effort, synthesis at the grade's clock gave 22,993 cells and missed its own
layout estimate by 0.02 ns, with the segment read as the latest path. At
high effort it missed the estimate by 0.03 ns with 22,622 cells and 0.3 %
less area, so high effort was kept. With the adder margin lowered from 1.2
to 0.5 ns after the review (design review G1), it gave 22,994 cells and
370,772 um2 of standard cells, 0.002 % above 1.0's. The floorplan then
started at 53.05 % utilization (1.0: 52.97 %), and placement ended at
55.5 %, inside the floorplan check's placed band of 51 to 60 %.

2. Runs
=======

The table gives the worst setup slack at the slow corner and the worst
hold slack over both corners, from the flow's own timing. Placed slack is
at ideal clocks before any repair, and global route slack is after repair.

===  ==========================================  ==========  ==========  ========  ==========  =========  ==========
Run  Change                                      Placed      Global      Overflow  Routed      Hold       Spread
                                                 (ns)        route (ns)  (edges)   (ns)        (ns)       (ns)
===  ==========================================  ==========  ==========  ========  ==========  =========  ==========
11   grade settings                              -1.376      +0.101      0         +0.119      +0.144     0.725
12   own tie for axi_rresp[0], at the floorplan  not kept    +0.139      2         stopped
13   own tie, after global placement             -1.376      +0.107      1         stopped
14   own tie, after legalization                 -1.376      +0.101      0         +0.116      +0.144     0.762
===  ==========================================  ==========  ==========  ========  ==========  =========  ==========

The placed figure of -1.376 ns is on calibration stage 1, where unrepaired
nets drove up to 0.13 pF with slews of 1.3 to 1.7 ns, and the placed report
therefore reads a stage spread of 2.754 ns. The clock tree stage's repair
took the worst slack to +0.019 ns, and every run met setup from there on.
The routed spread is the one that the specification limits. Run 11 placed
exactly as runs 13 and 14 did before their tie cell.

3. SRAM clock advance
=====================

The tree stage of run 14 landed every advanced pin within 0.033 ns of its
target (6_cts.log), under the stage's limit of 0.10 ns::

    ADVANCE u_interp.u_seg0.u_macro/A_CLK        from 1.275 to 0.684 ns, target 0.669 (clknet_2_2_0_clk_core)
    ADVANCE u_interp.u_seg1.u_macro/A_CLK        from 1.234 to 0.734 ns, target 0.701 (clknet_3_8_0_clk_core)
    ADVANCE u_calib.g_cal0.u_cal0.u_macro/B_CLK  from 1.259 to 0.988 ns, target 1.007 (clknet_5_10_0_clk_core)
    ADVANCE u_calib.g_cal1.u_cal1.u_macro/B_CLK  from 1.253 to 1.018 ns, target 1.008 (clknet_5_14_0_clk_core)
    ADVANCE u_calib.g_cal2.u_cal2.u_macro/B_CLK  from 1.298 to 0.995 ns, target 1.010 (clknet_5_10_0_clk_core)
    ADVANCE u_calib.g_cal3.u_cal3.u_macro/B_CLK  from 1.313 to 1.014 ns, target 1.010 (clknet_5_14_0_clk_core)

4. The response tie and the corner of u_cal2
============================================

Run 11 met timing, but its floorplan stage had hung axi_bresp[0] and
axi_rresp[0] on one tie net, as 1.0 did and 1.1 undid (design review E2).
The grade now lists axi_rresp[0] in own_tie_ports.

Made in the floorplan (run 12), the new tie cell changed the global
placement, and global routing ended 2 edges over their adjusted capacity
at the gcell (907.2, 367.2) to (914.4, 374.4) um, which u_cal2's south-east
corner (916.43, 370.44) half covers. Made after global placement but
legalized with the rest (run 13), it moved enough cells to leave one
vertical edge over at (914.4, 360.0) to (921.6, 367.2) um. Both had
capacity 14 and usage 15, with free tracks left, which the stage refuses.
The nets there link the corridor under u_cal2 with the band above the
tier, among them u_cal2's own B-port read data, whose registers the placer
put north of the macro. 1.0's last overflow (run 8) stood 15 um away.

In run 14 the tie goes to the free site nearest its pin once the rest is
legal, so the placement is that of run 11 plus one cell, and global routing
ends with no edge over. The corner of u_cal2 stays the block's tightest
routing spot, and a change to the grade's placement may need more than
this to route.

5. What was not tried
=====================

No run changed the floorplan, the macro places or the grid. No RTL change
was needed, since every stage met timing by synthesis and layout.
