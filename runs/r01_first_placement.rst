=====================================================
r01: first placements at MODES = 6 and stage balance
=====================================================

1. Runs
=======

The flow was taken through global placement at MODES = 6 three times while
the RTL was completed. Placed timing was read at the slow corner with 5 % OCV,
0.26 ns setup uncertainty and ideal clocks.

========================================  =========  =========  ===========  ============
Run                                       WNS (ns)   TNS (ns)   Spread (ns)  Cells placed
========================================  =========  =========  ===========  ============
draft RTL, plain global placement         -2.540     -43.5      6.24
draft RTL, timing-driven placement        +0.72
full RTL, timing-driven placement         +0.477     0.000      2.03
full RTL, 1 ns synthesis margin on four   +1.067     0.000      0.94         25,717
compound-add stages
========================================  =========  =========  ===========  ============

2. Diagnosis
============

Plain placement spread the Horner registers away from the segment SRAM pins,
and the worst paths ran from the segment read registers through stage 1.
Timing-driven placement pulled them together and closed the clock.

On the full RTL the stage report showed the even Horner stages (the compound
adds) and calibration stage 3 about 1.5 to 2 ns behind the carry-save stages.

    unit       stage    pins   slack_ns  behind_ns
    u_interp   2          74      1.115      0.000
    u_interp   5          78      3.144      2.029
    u_calib    3          22      1.385      0.270

Synthesis had met the clock on those adds and then spent their spare time on
area, building slow ripple carries. A 1.0 ns synthesis-only margin on the
stage2, stage4 and stage6 registers of u_interp and the stage3 registers of
u_calib keeps fast adders there. It cost 89 cells and 770 um2.

    unit       stage    pins   slack_ns
    u_interp   4          58      1.438
    u_interp   5          78      2.376
    u_calib    2          49      2.345

The spread came to 0.94 ns, inside the 1.3 ns that the specification allows
for the routed design.

3. Other findings
=================

The equivalence check first ended with no answer (exit 2), because the block
top left the scan_en inputs of u_interp and u_calib unconnected, so their
clock gates had a floating test enable. The top now connects them, and the
check passes.

The first sign-off constraint check could not read the placed DEF, because a
via rule of the kit's technology LEF is missing from the LEF that sign-off
reads. Synthesis and layout now use the same views as sign-off.

Hold was -0.40 ns into the SRAM data and address pins before the clock tree.
It is left to hold repair after the tree.
