=====================================
r04: closure on the fixed outline
=====================================

1. Runs
=======

The frozen RTL was taken again from synthesis to GDS on the fixed outline of
the plan, section 10.2, with four changes to the flow. The layout figures
below come from ``make final`` at commit 2dc302a (1 minute 15 seconds on 8
threads), and the sign-off figures from the whole sign-off run on that
layout (14 minutes 49 seconds).

==================  ==============  =====================  ===============================================
Stage               Setup WNS (ns)  Hold slow / fast (ns)  Other
==================  ==============  =====================  ===============================================
6 clock trees       +1.638          +0.220 / +0.100        890 clk_core and 68 clk_axi buffers
7 global route      +1.604          +0.249 / +0.150        no overflow, tightest area 99 %
8 routed, nominal   +1.679          +0.123 / +0.078        extracted, before the ECO stage
8 ECO stage         +1.677          +0.339 / +0.142        176 buffers added, 30 cells resized
routed, mode func   +1.677          +0.339 / +0.142        stage spread 0.997 ns
routed, mode shift  +10.115         +0.339 / +0.142
==================  ==============  =====================  ===============================================

2. Decisions
============

2.1 Global route overflow
-------------------------

The first pass left one Metal4 gcell edge one track over its adjusted
capacity at the south-east corner of u_cal2, where the calibration tier
window opens. The router's congestion report gave the edge and its use::

    violation type: Vertical congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (928.8000, 367.2000) - (936.0000, 374.4000) on Layer -

A Metal4 gcell holds 15 tracks, and an adjustment of 0.1 leaves 13, so 7
tracks were taken by something else. A TopMetal1 strap runs at x = 930 to
934 um there. The grid joined every Metal1 rail to the strap above it with a
stack of ten-cut via arrays as wide as the strap::

    NEW Metal4 0 + SHAPE STRIPE ( 932000 374220 ) via4_5_4000_440_1_10_410_410
    NEW Metal3 0 + SHAPE STRIPE ( 932000 374220 ) via3_4_4000_440_1_10_410_410

Each stack stood every 7.56 um along the strap, so Metal2 and Metal4 were
closed over the strap's 4 um, at every strap of the block. The cause was
therefore the grid, not the placement at the window's mouth. With the stacks
two cuts wide, Metal2 and Metal4 gained 11 % of their capacity and global
routing ended with no overflow.

==============================  ====================  ====================
Figure                          Layout of r03         This layout
==============================  ====================  ====================
Metal2 capacity (tracks)        176,753               197,177
Metal4 capacity (tracks)        321,194               357,965
Overflow of the first routes    8,399 on 4,100 edges  9,003 on 4,426 edges
Edges over capacity at the end  1                     0
Tightest area                   94 %                  99 %, (965, 446) um
Static drop, VDD and VSS        0.029 %               0.11 %
==============================  ====================  ====================

The tightest area is now inside the tier window beside u_cal2, where the
mode values come south. The drop rose with the fewer cuts and stays far
under the block's share of 1 %.

2.2 Signal wires over the SRAMs
-------------------------------

Nineteen signal nets ran on Metal5 over the SRAMs (9 over u_cal2, 5 over
u_cal3, 2 over u_seg1, 1 each over u_seg0, u_cal1 and u_desc), which the plan
did not intend. A Metal5 routing obstruction over each macro now keeps them
off, and a count of the final DEF finds none. The event bus stays in its band.

2.3 SRAM views
--------------

The ECO stage's first trial reported 128 capacitance violations, all at the
segment SRAMs' A_DOUT pins, which repair could not mend. The flow platform's
copy of the 512x64 slow Liberty gives those pins a limit of "6.4e-14", in
farads where the file counts in pF. The flow now reads the kit's own SRAM
views, which give 0.064 pF and are otherwise the same file. Routed setup at
nominal extraction rose from +1.116 to +1.679 ns.

2.4 ECO stage
-------------

``flow/eco.tcl`` runs on the routed database between detailed routing and
fill. Detailed routing took hold at the fast corner from +0.150 ns at global
route to +0.078 ns, mainly on the request latch that takes AXI data into
clk_core. The stage's margin was set from three trials on the same routed
database.

===========  ===========  ==============  ===============
Hold margin  Cells added  Fast hold (ns)  Setup (ns)
===========  ===========  ==============  ===============
0.10 ns      231          +0.145          +1.114
0.12 ns      603          +0.149          +1.111
0.15 ns      1,603        +0.168          +1.111
===========  ===========  ==============  ===============

The trials ran before the change of SRAM views. Repair pads endpoints that
meet the margin narrowly, so the cell count grows fast with the margin, and
0.10 ns was kept. On this layout the stage reported the changes below.

==========================  ======  =====
Item                        Before  After
==========================  ======  =====
Setup, slow (ns)            1.679   1.677
Hold, slow (ns)             0.123   0.339
Hold, fast (ns)             0.078   0.142
Slew violations             0       0
Capacitance violations      0       0
Fanout violations           0       0
Cells added (sg13g2_buf_1)          174
Cells added (sg13g2_buf_2)          2
Cells resized                       30
Nets routed again                   348
Antenna violations                  0
==========================  ======  =====

2.5 Worst endpoints
-------------------

The tables list the five worst endpoints of setup at slow and hold at fast,
from the sign-off reports, by ``make endpoint-classes``. Both modes give the
same hold endpoints, since the D and SCD pins are timed in each.

On the layout of r03 the worst hold at fast was a crossing.

====  =====  ======  ==========  ====================  ============================================
Mode  Check  Corner  Slack (ns)  Class                 Endpoint
====  =====  ======  ==========  ====================  ============================================
func  setup  slow    1.025       register to register  u_seq.due[7]
func  hold   fast    0.062       crossings             u_seq.request_data[6]
func  hold   fast    0.101       scan                  u_seq.queue_entry[14].start[13], SCD
func  hold   fast    0.102       port paths            u_seq.timestamp[2]
func  hold   fast    0.103       crossings             u_seq.request_data[14]
func  hold   fast    0.118       SRAM pins             u_interp.u_seg0.u_macro/A_DIN[31]
====  =====  ======  ==========  ====================  ============================================

The request latch of u_seq takes AXI data on clk_core straight from a clk_axi
register. Its hold check carries the 0.35 ns of inter-clock hold uncertainty
that the port skew between the two clocks adds, and detailed routing took
about 0.1 ns from what global routing had estimated. Crossings, scan links,
the timestamp inputs and the SRAMs' AXI write pins all sat within 0.1 ns of
their limit. The ECO stage can raise them without cost in setup, since every
one of these paths has over 7 ns of setup slack, and it did.

On this layout every class stands above 0.13 ns.

=====  =====  ======  ==========  ====================  ===================================================
Mode   Check  Corner  Slack (ns)  Class                 Endpoint
=====  =====  ======  ==========  ====================  ===================================================
func   setup  slow    1.640       SRAM pins             u_calib.g_cal3.u_cal3.b_read_data[13]
func   setup  slow    1.647       register to register  u_seq.due[5]
func   setup  slow    1.657       register to register  u_seq.entry_order[6]
func   setup  slow    1.660       register to register  u_seq.due[13]
func   setup  slow    1.660       register to register  u_seq.due[1]
func   hold   fast    0.137       port paths            u_axi.address[12]
func   hold   fast    0.139       scan                  u_calib.g_buffer[1].g_mode[3].value[8], SCD
func   hold   fast    0.139       port paths            u_axi.write_data[25]
func   hold   fast    0.139       scan                  u_seq.queue_entry[4].primitive_number[4], SCD
func   hold   fast    0.140       port paths            u_axi.write_data[0]
shift  setup  slow    9.896       reset                 u_calib.g_buffer[0].g_mode[2].u_gate.u_cell/GATE
shift  setup  slow    10.757      reset                 u_calib.g_buffer[1].g_mode[6].u_gate.u_cell/GATE
shift  hold   fast    0.137       port paths            u_axi.address[12]
=====  =====  ======  ==========  ====================  ===================================================

The worst setup endpoint is the register behind u_cal3's clk_core read port,
and the worst hold endpoints are AXI inputs with no external hold budget and
scan links. In mode shift the worst setup paths run from the reset ports,
which the tester drives directly there, to the clock gates' enables.

2.6 Stricter antenna deck
-------------------------

The kit's antenna deck counts a gate as protected by any diode on its net,
even one that only a higher metal joins. A copy of the deck without that
credit, and with the ratio of each net set to zero only where a diode is
present, was run once in KLayout on the GDS of this layout (the same file
byte for byte as the clean checkout's). It ran 7 minutes 27 seconds on one
core and reported no marker in any of its 31 rule categories. The run is
not part of make, so a later layout is judged by sign-off's antenna check
alone.

3. Sign-off
===========

The whole sign-off run on this layout passed every check but the record,
whose setup figure moved from the recorded +1.025 ns by more than 2 % of the
period::

    PASS  slack        39 of 39 items passed, 79 s
    PASS  lvs          12 of 12 items passed, 325 s
    PASS  drc          3 of 3 items passed, 882 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 1.6399, recorded as 1.0254 (within 0.174)

==================================  =========================================
Figure                              Value
==================================  =========================================
Setup, func, slow / typical / fast  +1.640 / +2.982 / +3.406 ns
Hold, func, slow / typical / fast   +0.394 / +0.241 / +0.137 ns
Setup, shift, slow                  +9.896 ns
Hold, shift, slow / fast            +0.394 / +0.137 ns
Clock latency, skew                 1.387 ns, 0.170 ns
Port skew                           0.085 ns
Router violations, DRC, LVS         0, 0, pass
Static drop, VDD and VSS            0.11 % (1.32 mV)
Power (workload, typical)           28.30 mW, of which clock 4.64 mW
Placed cells, utilization           29,445, 56.18 %
Die area                            2,239,826 um2 (goal at most 2,240,000)
==================================  =========================================

4. Record
=========

``make signoff SIGNOFF_ARGS=--record`` was run on a clean checkout of commit
91aa70e, which holds the test of the second mutant draw. It rebuilt every
stage (1 minute 18 seconds to the routed reports), with a DEF and a GDS equal
byte for byte to those of section 3, and its sign-off run took 16 minutes
29 seconds with the project's checks and the views.

    PASS  bench        15 of 15 items passed, 11 s
    PASS  gatesim      22 of 22 items passed, 170 s
    PASS  drc          3 of 3 items passed, 942 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS awg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not applicable there, since the clean checkout stood where no
locked files lie beside it. The run of section 3, in the working copy,
compared the lock and passed it (2 of 2 items).
The latency check gave 20 cycles in each of 150 frames on the final netlist,
the scan shift passed all eight chains of the final netlist and failed on
both broken copies of chain 3, the four-state reset check passed on the RTL
and the synthesized netlist and failed on its bad input, every view read
back, and the endpoint classes equalled those of section 2.5.
