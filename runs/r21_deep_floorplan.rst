=================================================================
r21: outline, floorplan trials and clock advance of the deep part
=================================================================

The deep-memory derivative was synthesized from the 1.4 sources with its
own patch (make deep-synth) and placed on two arrangements of its seven
SRAMs (runs 37 and 38 of the run list), then with three clock advances of
the segment SRAMs on the chosen one (runs 37, 39 and 40). Each trial was
made by make deep-report and deep-global-route at three threads, in a
build folder of its own, with the trial's settings added.

1. Outline
==========

The first netlist of the derivative had 23,176 cells, 22,050 of them
logic, 3,742 registers and 69 clock gates, against the product's 23,094.
The floorplan report gives its area and the die that follows from 53 %
starting utilization at 1.6:1. The macro area is the sum of the kit's LEF
outlines.

=====================================  ===========================
Item                                   Value
=====================================  ===========================
Standard cells after synthesis         365,034 um2 (22,052 cells)
Scan flops swapped in (3,742)          +54,316 um2
Macros (2 x 1024x64, 512x32, 4 x 2P)   992,679 um2
Core at 53 %                           2,664,204 um2
Core (4,310 sites x 340 rows)          2,068.80 x 1,285.20 um
Die                                    2,092.80 x 1,307.88 um
Die area                               2,737,131 um2
Starting utilization                   53.11 %
=====================================  ===========================

The core margins are release 1.0's, and the die is under the goal of
2,860,000 um2. The outline is a fixed figure of deep/settings.tcl from
here on. The later netlist with the margins of record r22 starts at
53.12 % on the same core.

2. Floorplan trials
===================

Trial A is the product's arrangement on the larger die. The segment SRAMs
stand in the north corners with their pins facing south onto the Horner
stages, the calibration SRAMs form the south row and a second tier, and
u_desc is turned in the south-west corner with its pins facing east
toward the sequencer. Trial B puts u_desc at the west end of the second
tier, pins facing north into the band beside the sequencer
(deep/trial_tier.tcl). Both keep the product's pin sides and order, and
the DAC window is moved onto the nearest pair of supply straps, since the
product's floorplan script centres it where no VDD strap crosses its rows
on this die. The next table gives the placed figures at ideal clocks and
those after the tree and at global routing, with the product's advance of
0.50 ns, at the slow corner with OCV and uncertainty.

======================================  ============  ============
Figure (ns unless stated)               A, run 37     B, run 38
======================================  ============  ============
Placed setup                            +0.315        +0.313
Placed segment read (DOUT to register)  0.315         0.313
Placed segment SRAM inputs              1.544         1.029
Placed descriptor read                  1.210         0.849
Placed descriptor inputs                3.532         3.839
Placed calibration read                 1.597         1.514
Placed stage spread                     1.231         1.445
Setup after the tree                    +0.739        +0.754
Setup at global routing                 +0.791        +0.815
Stage spread at global routing          1.073         1.772
Overflow, tightest gcell                0, 90 %       0, 93 %
Tier window, event bus band (um)        341, 423      216, 368
======================================  ============  ============

Trial B's calibration stage 1 fell to 1.475 ns behind its narrower tier
window, and its spread at global routing is over the limit of 1.3 ns.
Trial A is better on the segment inputs and the descriptor read, less
congested, and passes the floorplan check's rows as they stand, where B
fails rows/desc, rows/tier and pin_timestamp. Trial A was kept.

3. Clock advance
================

The segment SRAMs' clock pins are taken ahead of the clk_core register
mean, so that the 1024x64 read of 7.27 to 7.58 ns has room. The next table
gives the three classes after the tree and at global routing on trial A
for three advances. Read hold is at the fast corner, the others at the
slow corner.

=======  ==================  ==================  ==================  ===============
Advance  Segment read setup  Segment input       Read hold (fast)    Clock pin slew
                             setup
=======  ==================  ==================  ==================  ===============
0.50     0.739, 0.791        1.147, 1.181        2.319, 2.297        0.12, 0.06
0.65     1.003, 1.027        1.199, 1.165        2.185, 2.192        0.045, 0.040
0.80     1.144, 1.153        1.375, 1.341        2.136, 2.096        0.26 on u_seg1
=======  ==================  ==================  ==================  ===============

At 0.50 ns the read keeps about 0.8 ns, but the inputs keep 1.15 ns, not
the 1.81 ns of release 1.3. An advance of 0.65 ns lifts the read, the
block's tightest path, to about 1.0 ns for 0.13 ns of read hold. At 0.80 ns the tree could reach u_seg1's clock pin only from a
trunk net of 0.78 pF with a slew of 0.26 ns. The advance is 0.65 ns, and
the pins landed 0.645 ns (u_seg0) and 0.693 ns (u_seg1) ahead of the mean,
within the 0.15 ns tolerance of the product's settings.

4. Not checked
==============

Each trial used one placement seed. The typical-corner slew at the SRAM
clock pins was not read.
