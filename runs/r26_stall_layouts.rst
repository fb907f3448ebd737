====================================
r26: layouts of release 1.9
====================================

Release 1.9 lays out the four parts in production anew from synthesis of
their 1.9 sources (runs 49 to 65 of the run list). Each run was made by
the stage rules of the Makefile at three or four threads, the trials in
build/try19 with their settings added and the others by make
stall-PART-final into build/stall/PART. The stage rules fail a layout on
any global-route overflow, on an SRAM clock advance that lands more than
its tolerance from its target, and in the routed report on any setup or
hold miss in func, shift or capture or on a stage spread over 1.3 ns.

1. Runs
=======

The table gives the flow's own timing: setup at the slow corner and the
worst hold at the fast one in func, shift and capture, after routing and
the ECO stage with the flow's extraction, and the routed stage spread.
The ready gate of runs 49 to 52, 55 to 58, 61 and 63 reads the core reset
net in test mode; the others read the synchronizer's output, which is
the released RTL.

===  ============================================  ========  =========  ===========  ======  ==================
Run  Change                                        Setup     Hold fast  Stage        Spread  Tightest, loosest
===  ============================================  ========  =========  ===========  ======  ==================
49   product, 1.9 sources, product settings        +1.508    +0.148     global       n/a     one edge over
50   a corner blockage at u_cal2's north-east      +1.294    +0.141     routed       1.825   calib 2, interp 5
51   the deep derivative's synthesis margins       +1.678    -0.034     routed       1.088   calib 3, interp 5
52   capture hold repaired with scan_en free       +1.678    +0.140     routed       1.090   calib 3, interp 5
53   gate on the synchronizer's output             n/a       n/a        clock tree   n/a     u_seg0 0.169 off
54   SRAM advance tolerance 0.20 ns                +1.721    +0.142     sign-off     0.904   calib 3, interp 3
55   grade, 1.9 sources, grade settings            n/a       n/a        clock tree   n/a     u_cal3 0.168 off
56   SRAM advance tolerance 0.20 ns                +0.179    +0.148     global       n/a     one edge over
57   the product's window blockage                 +0.031    +0.150     global       n/a     two edges over
58   and its three corner blockages                +0.110    +0.143     routed       0.643   calib 2, interp 2
59   gate on the synchronizer's output             +0.085    +0.142     routed       0.823   calib 3, interp 4
60   ECO stage setup margin 0.20 ns                +0.125    +0.142     sign-off     0.823   calib 3, interp 4
61   four-mode, 1.9 sources, its settings          +1.644    +0.141     routed       0.944   calib 2, interp 5
62   gate on the synchronizer's output             +1.613    +0.144     sign-off     0.710   calib 2, interp 5
63   deep, 1.9 sources, its settings               +1.094    +0.143     routed       1.101   calib 2, interp 5
64   gate on the synchronizer's output             n/a       n/a        global       n/a     one edge over
65   a corner blockage at u_cal2's north-west      +0.959    +0.142     sign-off     0.982   calib 3, interp 5
===  ============================================  ========  =========  ===========  ======  ==================

Runs 54, 60, 62 and 65 are the layouts of release 1.9. Every run from 52
on has capture hold repaired, and the hold column of runs 51 and 52 is
mode capture's. Runs 49, 56 and 57 show the setup and hold after repair
at global routing, where the overflow stopped them; run 64's log was
overwritten by run 65. Run 58 routed but failed sign-off's crossings
check (section 5), and run 59 its slack check (section 6).

2. Capture hold
===============

The routed report of run 51 missed capture hold at the fast corner on
the pin that release 1.6 mended in metal::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_axi_reset.stage1_reset_n$_DFF_P_ (clocked by clk_axi)
       0.623   data arrival time
       0.657   data required time
      -0.034   slack (VIOLATED)

scan_en's budget is taken at the mean clk_core arrival, and this
clk_axi flop stands close to the port with an early clock. The flow
repaired hold in func and shift only. Repairs under the capture
constraints at global routing and in the ECO stage first found nothing,
because the case analysis of func, which holds scan_en at 0, stays across
read_sdc and cut the path. A trial that raised the capture margin to
0.25 ns instead stopped at the buffer limit with 3,193 buffers. With the
case analysis taken back before the capture constraints are read, the
repair puts delay on the pin, and run 52 routes with +0.140 ns. Parts
whose settings leave route_capture_sdc empty, releases 1.0 to 1.7 among
them, are unchanged: the 1.0 layout rebuilt at four threads equals its
released DEF and GDS.

3. Stage spread and overflow
============================

Run 50's stages lay from 1.294 ns (calibration stage 2, the tie
register) to 3.119 ns (u_interp stage 5), 1.825 ns apart, and the routed
report failed it. The deep-memory derivative had met the same stage on
the same RTL at MODES = 7 with 2.0 ns of synthesis margin on the compound
adds and on calibration stage 2's carry and tie registers, repair after
the tree to 1.9 ns and the placement's slew limit in the repairs (record
r22). With those, run 51's stages lie from 2.186 to 3.274 ns.

Each overflow was one gcell edge a track over after the repair at
global routing, at the mouth of a channel between SRAMs that release 1.3
fenced with partial blockages (record r10): run 49's at (965, 504) um,
the tier window's north mouth 50 um east of u_cal2's north-east corner,
which 1.3 left open as its tightest area; run 56's at (965, 446) um,
inside the grade's tier window, which 1.2 does not fence; run 57's, with
the window fenced, at (158, 576) um; and run 63's at (274, 504) um, the
channel west of u_cal2 at its north-west corner. A corner blockage of
30 % at the mouth, as 1.3's, cleared each. The grade needed both 1.3's
corner blockages and the north-east one beside the window.

4. Clock advance
================

The tree of runs 53 and 55 offered one SRAM clock pin no tap nearer than
0.169 and 0.168 ns to its target, against the tolerance of 0.10 ns:

    ADVANCE u_calib.g_cal3.u_cal3.u_macro/B_CLK  from 1.376 to 1.211 ns, target 1.043

The product and the grade take a tolerance of 0.20 ns. Their routed
setup, +1.721 and +0.085 ns, includes the reads behind those pins.

5. Gate on the core reset net
=============================

Run 58's sign-off crossings check failed: rst_core_n reached the core
registers in mode func. Synthesis had built the core reset net's bypass,
which the test-mode ready gate then read, as a multiplexer with a
consensus term on the raw pin::

    sg13g2_mux2_1 (A0 rst_core_n, A1 delay2_reset_n, S ~test_mode)
    sg13g2_a21oi_1 (A1 delay2_reset_n, A2 rst_core_n, B1 mux)

Medium effort built the same (setup +0.136 ns, crossings failed). The
gate now reads the synchronizer's output, which is the same pin in test
mode, and the crossings check passes on all four parts. That netlist
change moved every placement, which is why runs 53, 59, 62 and 64
followed.

6. Grade setup at sign-off
==========================

Sign-off's slack check read run 59 0.007 ns short at the slow corner on
three sequencer endpoints, where the flow's ECO stage read +0.085 ns::

    fail setup/func/slow_1p08V_125C: -0.006769 ns (at least 0),
    u_seq.request_data[24]$_DFF_PP0_/Q to u_seq.entry_order[20]$_DFFE_PP0P_/D;
    3 of 8125 endpoints miss, by 0.01585 ns in all

Sign-off takes the extraction rules' capacitance 12 % up at the slow
corner, where the ECO stage takes them as they are. The ECO stage's setup
repair now has a margin of its own, 0.20 ns on the grade (run 60), which
gives +0.125 ns in the stage and +0.100 ns at sign-off. The margin stays
at 0.05 ns on the other parts.

7. Results
==========

The next table gives the four layouts of release 1.9 from the routed
report of each part (make stall-PART-final).

==========  ========  ========  ========  ===========  ======  ===========
Part        Setup     Hold,     Capture   Utilization  Spread  Cells other
                      fast      hold                           than fill
==========  ========  ========  ========  ===========  ======  ===========
Product     +1.721    +0.142    +0.142    57 %         0.904   29,691
Grade       +0.125    +0.142    +0.142    56 %         0.823   27,571
Four-mode   +1.613    +0.144    +0.144    57 %         0.710   23,938
Deep        +0.959    +0.142    +0.142    57 %         0.982   29,655
==========  ========  ========  ========  ===========  ======  ===========

Not run here: sign-off, which record r27 gives, and more than one
placement seed of any part.
