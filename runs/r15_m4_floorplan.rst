===============================================================
r15: floorplan trials and stage cut of the four-mode derivative
===============================================================

The derivative was synthesized from the 1.4 sources at MODES = 4 (make
m4-synth) and placed on two arrangements of its five SRAMs (runs 25 and 26
of the run list), then given the stage cut of plan section 14.4. Each run
was made by make m4-final at eight threads, the trial with the segment
SRAMs in the north-west corner with m4/trial_west.tcl added to the
settings.

1. Synthesis
============

Synthesis of the patched sources at 8.680 ns gave 18,728 cells, 17,733 of
them logic, against 18,567 and 17,606 at MODES = 4 in run r02. With the
stage cut it gave 18,634, and with the later margin on the compound adds
(record r16) 18,686 cells, 17,732 of them logic, with 59 clock gates.

2. Floorplan trials
===================

The plan's arrangement stacks the segment SRAMs in the north-west corner
and puts u_desc in the north-east. The other stacks them in the north-east
and puts u_desc in the north-west, beside the sequencer and the timestamp
pins. Both have the same die, channel (101 um), north window (420 um),
south row and band. The next table gives the placed figures at ideal
clocks, global routing and, for the one that routed, the routed figures.

======================================  =============  =============
Figure                                  Run 25, west   Run 26, east
======================================  =============  =============
Placed setup (ns)                       +1.128         +1.218
Placed stage spread (ns)                2.172          2.395
Into u_desc, placed (ns)                3.282          4.018
Out of u_desc's read registers (ns)     2.928          3.065
Into the segment SRAMs (ns)             2.037          2.080
Out of the segment read registers (ns)  3.514          2.422
Setup after global routing (ns)         +1.631         +1.548
Global route overflow (edges)           1              0
Routed setup, hold fast (ns)            stopped        +1.593, +0.143
Routed stage spread (ns)                                2.036
======================================  =============  =============

Run 25's overflow lay at (446.4, 352.8) um, 22 nets on 21 horizontal
tracks, most of them queue start times of the sequencer, whose compares
sit in the band that also carries the event bus and the timestamp from
the west edge. Routability-driven placement left the same placement,
since its estimate put the busiest 1 % of the die at 0.92 of its target.
Run 26 routed with no overflow, no router or antenna violation, and fails
only the stage spread. Its descriptor path is short, and its segment read
path, which stays inside the channel and the Horner stages below it, lost
1.1 ns of its 3.5, and still has 1.2 ns more than the worst placed path. The
north-east arrangement was kept (m4/settings.tcl).

3. Stage cut
============

At the first placement (run 25) calibration stage 2 had 3.974 ns of setup
slack against 1.802 ns for the tightest stage, u_interp stage 2, and routed
in run 26 it had 3.771 ns against 1.735 ns for u_interp stage 1. The
derivative's patch (m4/stage_cut.patch) adds the fraction and the low six
bits of the upper sum in stage 2, a 21-bit add whose carry out is
registered, and leaves stage 3 the upper 14 bits, the tie away from zero,
saturation and the offset-binary code. Splits of 1, 4, 6, 8, 10, 12 and 15
bits were synthesized and placed; six gave the closest calibration stages,
and from eight bits on stage 2 became the tightest. The patch keeps three
stages, their register names and 17 cycles, and has six flops fewer.

The next table gives each stage's worst setup slack at synthesis (ideal
clocks, no wires), from OpenSTA on the synthesized netlist with the
stage grouping of scripts/stage_slack.tcl, and routed on the north-east
floorplan at the flow's own extraction.

=========  ================  ===============  =============  ============
Stage      Synthesis before  Synthesis after  Routed before  Routed after
=========  ================  ===============  =============  ============
calib 1    4.234             3.958            2.588          2.510
calib 2    4.637             3.570            3.771          2.416
calib 3    3.734             3.981            2.182          2.478
interp 1   4.188             4.125            1.735          1.604
interp 2   3.135             3.450            1.948          1.850
interp 3   4.227             4.260            2.763          2.358
interp 4   3.657             3.411            2.210          2.051
interp 5   4.186             4.164            2.840          3.036
interp 6   3.706             3.540            2.278          2.163
Spread     1.502             0.849            2.036          1.432
=========  ================  ===============  =============  ============

With the cut the three calibration stages lie within 0.13 ns, and the
interpolator's own stages set the spread, which record r16 takes up. The
bench passes every run on the patched RTL at 17 cycles. A proof in Yosys
and ABC, run once outside make, showed that stages 2 and 3 after the cut
give the code of the stages before it for every value of the stage 1
registers, at MODES = 4 and 7, and refused the faulted rounding. The
sign-off fault tests/faults/m4_cut_rounding.patch rounds the cut's ties
toward zero, and the horner run fails on it (frame 0, electrode 14,
expected 774d, seen 774e).

4. Power estimate
=================

make m4-stage-power STAGE=7_groute priced run 26's globally routed layout
with the workload's activity on the synthesized netlist, at the typical
corner: 16.81 mW (SRAMs 6.02, clock 3.12, registers 4.36, logic 3.31),
against the budget of 26.8 mW. 97.6 % of the pins were annotated.

5. Not checked
==============

The trials were placed once each, with the placement seed of the flow. The
synthesis figures of the stage cut rest on an unbuffered netlist without
wires, whose worst path is the unbuffered reset net, off every stage. The
proof of the cut is not part of make; the bench and the sign-off
equivalence of the netlist with the patched RTL stand for it there.
