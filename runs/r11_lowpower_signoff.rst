=========================================
r11: sign-off of the low-power product
=========================================

The product's layout of run 18 (record r10) was signed off with
signoff/awg_lp.toml at 1.1's clocks, and the project's own checks ran on it
(make lp-signoff), within make signoff SIGNOFF_ARGS=--record on a clean
checkout of commit 422c6ee, which gave SIGNOFF PASS with 30 checks. Its
DEF and GDS equal those of the working build byte for byte. This record
sets its figures beside release 1.1's from the record run of commit
3e788a6. Timing and power are sign-off's, from its extraction at each
corner. The class table and the corner figures of the window's other
corners come from make lp-layout-budget and make lp-window-usage, added
after that commit and run on the working build.

1. Power
========

Both figures are sign-off's, on the workload test of the bench at 8.680 ns
at the typical corner, with the default power settings.

==================  ==========  ==========  ==========
Group (mW)          1.1         1.3         Change
==================  ==========  ==========  ==========
Sequential          11.04       7.62        -3.42
Clock               4.60        3.62        -0.98
Combinational       4.04        4.20        +0.15
Macro               8.57        8.57        0.00
Total               28.26       24.01       -4.25
==================  ==========  ==========  ==========

The goal of 26.8 mW is met by 2.79 mW. The plan expected 4.62 mW from the
three measures with their tree leaves, less 0.16 mW for the new gates and
flags, or 23.6 mW. The registers saved 3.42 mW against the 3.68 mW planned
for M1 to M3, and the clock 0.98 mW against the 1.10 mW planned for the
leaves, part of which the tree of this layout gave back in larger leaf
cells (record r10, section 5). The logic grew by 0.15 mW with the 0.75 ns
placement slew and the enable logic. Leakage stays at 0.008 mW, the spare
cells' share of it included.

=========  ==============  ===============================================
Measure    Planned (mW)    Measured
=========  ==============  ===============================================
M1         1.22 + leaves   1.317 mW at global route (record r10)
M2         1.25 + leaves   1.052 mW at global route
M3         1.21 + leaves   1.270 mW at global route
All three  4.46 net        4.25 mW at sign-off, 3.64 mW at global route
=========  ==============  ===============================================

The 348 spare cells draw 55 nW in all, their leakage, since nothing that
they hold ever switches.

2. Product against release 1.1
==============================

The table gives the worst slack of each check and the layout's main
figures. Both layouts were timed with the same port budgets, uncertainty
and OCV at 8.680 ns.

==============================  ======================  ======================
Figure                          1.1                     1.3
==============================  ======================  ======================
func setup, slow / fast         +1.640 / +3.406 ns      +1.374 / +3.339 ns
func hold, slow / fast          +0.386 / +0.137 ns      +0.395 / +0.127 ns
shift setup, slow / fast        +9.896 / +13.684 ns     +9.800 / +13.587 ns
shift hold, slow / fast         +0.386 / +0.137 ns      +0.395 / +0.127 ns
Clock buffers, hold cells       956, 1,039              749, 782
clk_core skew, port skew        0.170, 0.085 ns         0.179, 0.084 ns
Static drop, each rail          0.10 %                  0.098 %
Stage spread, routed            0.997 ns                1.058 ns
Cells synthesized               22,975                  23,081
Cells placed                    29,480                  29,573 and 348 spares
Utilization, routed             56.19 %                 56.58 %
Full gcell layers at u_cal2     88 of 200 (1.0)         51 of 200, none over
DRC, LVS, router                0, pass, 0              0, pass, 0
==============================  ======================  ======================

The hold cells are the flow's count of delay and hold buffers in the
routed report. 1.1's gcell figure is 1.0's global route, which 1.1's
change kept.

3. Worst endpoints by class
===========================

The table gives the worst setup path of each class at the slow corner and
the worst hold path at the fast corner, from make lp-layout-budget. Its
extraction is the flow's, which reads the worst setup 0.09 ns below
sign-off's on 1.3.

==================  ==============  ==============  ==============  ==============
Class               1.1 setup       1.3 setup       1.1 hold        1.3 hold
==================  ==============  ==============  ==============  ==============
Sequencer           +1.561          +1.285          +0.163          +0.162
Segment read        +1.738          +1.691          +1.975          +1.971
Segment inputs      +1.811          +1.810          +0.154          +0.144
Calibration read    +1.659          +1.717          +1.760          +1.716
Calibration inputs  +2.270          +2.071          +0.162          +0.141
Descriptor read     +2.159          +2.408          +1.752          +1.700
Horner stage 2      +1.768          +1.762          +0.151          +0.144
Calibration st. 2   +2.510          +1.482          +0.165          +0.182
Calibration st. 3   +1.808          +1.809          +0.247          +0.246
Event in            +2.311          +1.925          +0.149          +0.271
DAC out             +3.892          +3.899          +0.215          +0.204
AXI in              +6.696          +6.181          +0.136          +0.137
AXI to core         +3.141          +2.071          +0.180          +0.207
==================  ==============  ==============  ==============  ==============

Sign-off's worst five endpoints of each check (make lp-endpoint-classes)
are the sequencer's entry order registers for setup (+1.374 ns) and the
descriptor SRAM's address and data pins for hold at the fast corner
(+0.127 ns), where 1.1's were a calibration read register and the AXI
inputs. Calibration stage 2 is the one stage that lost much, 1.03 ns, with
stage 1's registers behind their gate and the window's cells moved south,
and it is still 1.48 ns clear.

4. Own checks
=============

==================================  ====================================================  ==========================
Check                               Result                                                Make target
==================================  ====================================================  ==========================
Latency, final netlist              20 cycles in each of 150 frames                       lp-latency-final
Shadow compare with 1.1             24 of 24 runs equal; both faulted gates fail          lp-shadow, test-lp-shadow
Equivalence, routed database        equivalent to the patched RTL                         lp-routed-equivalence
Four-state reset                    11 control outputs known from cycle 2, RTL and final  lp-reset-xcheck
Scan shift                          8 chains, 3,712 flops; chain 3 swapped and cut fail   lp-scan-shift-final
Views                               all read back; the 8 faulted views fail               lp-check-views
Model against flat timing           inputs within 9 ps, outputs 14 to 49 ps pessimistic   lp-model-compare
Pin access                          402 of 402 pins, 31 + 31 straps                       lp-pin-access
Spare cells                         29 groups, 348 cells, placed, fixed and tied; the     lp-check-spares
                                    three planted faults found
Corner use                          no edge over capacity at the window's four corners    lp-corner-usage,
                                                                                          lp-window-usage
==================================  ====================================================  ==========================

5. Release run and antennas
===========================

signoff run signoff/awg_lp.toml --release on a clean checkout of commit
ade967e, which holds this record's row of runs/signoff.csv, with the layout
of the record run, gave the following in 8 minutes 17 seconds::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS awg_lp: 31 passed; not applicable: rebuilt, levels, faults

The kit's antenna deck with the stricter reading of diodes (the one used by
hand on 1.0 to 1.2) was run by hand on the product's GDS, outside make, in
7 minutes 21 seconds, and reported no marker. Sign-off's own antenna check
passed as well.

6. Not checked
==============

Capture is not simulated, and no fault coverage is computed, as in 1.1. The
gated registers are shown equal to 1.1's by the shadow compare of the
bench's runs, not by a sequential proof. The product's mutants were drawn
with the default seed only.
