===================================================
r02: MODES = 7 and the floorplan for seven SRAMs
===================================================

1. Sizing
=========

Synthesis at the slow corner with the technology LEF gave the cell counts
below at each accepted MODES, on the RTL of commit 40308a8.

=======  ===========  ===========  ======
MODES    Cells        Logic cells  SRAMs
=======  ===========  ===========  ======
4        18,567       17,606       5
5        20,139       19,140       6
6        21,521       20,365       6
7        22,925       21,807       7
=======  ===========  ===========  ======

MODES = 7 is nearest the planned 30,000 cells. It brings a fourth
calibration macro, and the six-SRAM floorplan could not hold it: the second
tier would need 1,822 um of macros in a core about 1,870 um wide.

2. Placement trials
===================

Each line below was placed with five placement seeds unless marked. Slack is
the worst setup slack at the slow corner with ideal clocks.

===============================================  ================  ===================  ===============
Floorplan                                        WNS (ns)          Calib stage 2 (ns)   Spread (ns)
===============================================  ================  ===================  ===============
u_cal3 above u_cal1, 60 um window, margin 1.0    -0.744 (seed 1)   -0.74 to +2.12       3.82 (seed 1)
                                                 to +0.68
window 160 um                                    +0.04 to +0.49    +1.53 to +2.24
u_cal3 at the east edge, window 261 um           +0.45 to +0.75    +2.35 to +2.58       1.27 to 2.03
the same, synthesis margin 1.5 ns                +0.33 to +0.79                         1.08 to 1.52
===============================================  ================  ===================  ===============

With u_cal3 straight above u_cal1 the placer split the calibration sum of
stage 2 across the macro, with gates at y = 351 um and y = 525 to 559 um
driving 0.12 pF on small cells. Global placement prices those wires as if the
macro were not there, so the routed paths would be longer still, and moving
u_cal3 by one site (0.48 um) moved the slack from -0.744 to +0.097 ns. Moving
u_cal3 to the east edge opened a 261 um window above the DAC window, through
which the mode values come south, and the sum stayed in the channel. A
deeper or tighter channel (gap of 260 or 300 um, density 0.70) did not help.

The seventh multiplier deepened the calibration sum, and the margin on the
compound-add stages was raised from 1.0 to 1.5 ns. 2.0 ns made the spread
worse (1.06 to 1.83 ns).

3. Result
=========

The reference run (seed 1, commit f1b8a75) gave the figures below.

=====================================  =========================================
Item                                   Value
=====================================  =========================================
Cells placed                           27,483 and 7 macros
Utilization placed                     55.0 %
Setup WNS, TNS (func, slow)            +0.789 ns, 0
Hold before the tree                   -0.339 ns, into the u_desc mask pins
Setup (shift, slow)                    +10.416 ns
Stage spread                           1.078 ns (tightest u_interp stage 2)
Equivalence of the placed netlist      equivalent
Flow through placement                 32 to 34 s
=====================================  =========================================

    clk_core  u_seq.timestamp -> u_seq.due[8]       +0.789
    clk_core  u_seg0/u_seg1 read_data               +1.094
    clk_axi   u_axi.state[2]                        +3.308

The worst path is now the 48-bit due compare in u_seq. The trip from the
last Horner stage to the calibration's first stage has +2.51 ns, so it needs
no register stage of its own.

4. Not checked
==============

Every figure comes from one placement seed, and the seeds spread the stage
balance from 1.08 to 1.52 ns against the routed target of 1.3 ns. The grid's
static drop, the routability of the 0.96 um north pin pitch and hold after
the clock tree are not checked yet.
