=============================================
r03: clock trees, routing and first sign-off
=============================================

1. Runs
=======

The placed block of r02 was taken through the clock trees, repair, global and
detailed routing, fill and the GDS merge, and then through the whole sign-off
run. Stage figures come from the flow's own estimates, and the routed and
sign-off figures from extracted parasitics.

The next table gives each stage of the final run at commit 45029bd.

==================  ========  ==============  =====================  ==========================================
Stage               Run time  Setup WNS (ns)  Hold slow / fast (ns)  Other
==================  ========  ==============  =====================  ==========================================
6 clock trees       7.5 s     +1.247          +0.274 / +0.100        56.2 % utilization
7 global route      4.4 s     +0.975          +0.325 / +0.150        17.70 % usage, one edge over
8 detailed route    25.0 s                                           no router violations, no antenna nets left
9 fill and DEF      0.9 s                                            71,837 fill cells
GDS merge           6.2 s
routed, mode func   4.9 s     +1.079          +0.303 / +0.095        stage spread 1.142 ns
routed, mode shift            +10.462         +0.303 / +0.095
==================  ========  ==============  =====================  ==========================================

2. Decisions
============

Repair after the tree removed the input buffer of rst_axi_n, and the partial
sign-off run failed on it.

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_axi_n

Every port net is now held dont_touch through repair, and the electrical
check passed 19 of 19 items.

With a minimum buffer distance of 151.2 um the tree builder chained
single-fanout buffers along the trunk, and clk_core came out 22 levels deep.
Dropping the distance halved the tree.

The table compares the sign-off figures of the two trees.

======================  =============  ============
Figure                  22-level tree  Current tree
======================  =============  ============
Clock buffers           1,316          730
Hold cells              1,106          690
Latency (ns)            3.146          1.352
Clock power (mW)        5.84           4.84
Setup at sign-off (ns)  1.111          1.025
Hold at sign-off (ns)   0.082          0.0625
Stage spread (ns)       0.942          1.142
======================  =============  ============

With a hold margin of 0.1 ns at global route, detailed routing left 0.004 ns
of hold at u_cal2 A_DIN[14], whose pin needs 0.906 ns. A margin of 0.15 ns
at global route gave 0.303 ns (slow) and 0.095 ns (fast) after routing.

Without the clock advance the segment SRAM reads were the tightest paths
(+1.187 and +1.233 ns, with 1.66 and 1.51 ns to spare on their inputs). Their
clock pins were moved up the tree, with no new cells, to 0.46 ns (u_seg0) and
0.56 ns (u_seg1) ahead of the register mean. Advancing the calibration
macros' AXI-side clock was tried and dropped, since the taps loaded the
clk_axi root and raised the register mean from 0.97 to about 1.5 ns.

Global routing with no adjustment used 13 % of the tracks, with the first
pass crowding vertical edges under the corners of u_cal2 and u_cal3 (one spot
at 108 %). The adjustments settled at 0.5, 0.35, 0.1 and 0.15 on Metal2 to
Metal5, after which one gcell edge at (929, 367) um is one track over its
adjusted capacity with free tracks left, and detailed routing ended with no
violations.

3. Sign-off
===========

The whole sign-off run on the routed block of commit 45029bd, with the
structure allowances of the next commit, took 18.5 minutes and gave the
figures below. They are recorded in runs/signoff.csv.

==================================  ================================
Figure                              Value
==================================  ================================
Verdict                             SIGNOFF PASS, 29 checks passed
Setup, func, slow / typical / fast  +1.025 / +2.917 / +3.373 ns
Hold, func, slow / typical / fast   +0.372 / +0.198 / +0.063 ns
Setup, shift, slow                  +10.348 ns
Hold, shift, fast                   +0.063 ns
Clock latency, skew, slew           1.352 ns, 0.146 ns, 67 ps
Port skew                           0.056 ns
Router violations, DRC, LVS         0, 0, pass
Static drop, VDD and VSS            0.029 % (0.34 mV)
Power (workload, typical)           28.47 mW, of which clock 4.84 mW
Placed cells, utilization           28,947, 55.97 %
Wire length                         1,955,789 um
==================================  ================================

A few of its result lines follow.

    PASS  slack        39 of 39 items passed, 86 s
    PASS  clocks       16 of 16 items passed, 129 s
    PASS  gatesim      20 of 20 items passed, 146 s
    PASS  routing      6 of 6 items passed, 248 s
    PASS  ir           2 of 2 items passed, 268 s
    PASS  lvs          12 of 12 items passed, 372 s
    PASS  drc          3 of 3 items passed, 955 s
    SIGNOFF PASS awg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The latency check on the final netlist that the run wrote gave 20 cycles in
each of 150 frames. The routed stage-balance check gave a spread of 1.142 ns,
with u_calib stage 3 the tightest and u_interp stage 5 the loosest, within
the 1.3 ns target.

``make signoff`` was then run from a clean checkout of commit e0b6f38. It
rebuilt every stage, gave a DEF and a GDS equal byte for byte to the ones
above, ended in SIGNOFF PASS with the record check passing 18 of 18 items
against runs/signoff.csv, and passed the latency check on the final netlist,
the scan shift simulation and the four-state reset check, each with its bad
input, in 16 minutes 25 seconds.

4. Not checked
==============

The stricter KLayout antenna deck was not run, so SRAM pins are checked by
the technology LEF's rules alone. The drop figure comes from a grid fed over
all its TopMetal1 straps, with no chip bumps placed. Some Metal5 signal wires
cross the calibration macros and u_desc, where the plan planned none.
