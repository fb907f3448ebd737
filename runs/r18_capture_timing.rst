==============================================
r18: capture timing of the parts in production
==============================================

Mode capture was added to the configurations of the three parts in
production, and their released layouts were timed in it with
``signoff run CONFIG --only timing,electrical --out build/capture_timing/NAME
-j 5`` on commit ccfa999, before any layout change.

1. Released layouts in capture
==============================

The grade and the derivative met capture at both corners, and the product
missed hold at the fast corner on one endpoint. The table gives the
figures of those runs (ns).

==========  ===========  ===========  ==========  ==========  ===================================
Part        Setup, slow  Setup, fast  Hold, slow  Hold, fast  Worst scan_en path (hold, fast)
==========  ===========  ===========  ==========  ==========  ===================================
awg_lp_eco  +9.793       +13.585      +0.330      -0.094      u_axi_reset.stage1_reset_n SCE
awg_144     +10.983      +14.026      +0.365      +0.011      u_axi.write_strobe[0] SCE
awg_m4      +10.108      +13.690      +0.321      +0.011      u_axi_reset.stage1_reset_n SCE
==========  ===========  ===========  ==========  ==========  ===================================

Setup in capture equals setup in shift on every part, since the worst
capture paths are the reset bound and the chain paths that shift also
times. The slack report of the product read::

    FAIL  slack        56 of 57 items passed, 75 s
      fail hold/capture/fast_1p32V_m40C: -0.093751 ns (at least 0), scan_en to
      u_axi_reset.stage1_reset_n$_DFF_P_/SCE; 1 of 11967 endpoints miss

2. Cause
========

The failing path runs from the scan_en port through one buffer
(scan_en_buffer6213, 0.063 ns) to the SCE pin of the first flop of the
clk_axi reset synchronizer, which sits near the north edge where scan_en
enters. The data arrives 0.688 ns after the clk_core edge. The clk_axi edge
reaches the flop at 0.533 ns, and the 0.35 ns hold uncertainty between the
two clocks and the flop's hold of -0.101 ns make it required at 0.781 ns::

    0.6218   v input external delay
    0.6243   v scan_en (in)
    0.6870   v scan_en_buffer6213/X (sg13g2_buf_2)
    0.6876   v u_axi_reset.stage1_reset_n$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
    0.5325   ^ u_axi_reset.stage1_reset_n$_DFF_P_/CLK
    0.8825     inter-clock uncertainty
    0.7814     data required time
   -0.0938     slack (VIOLATED)

scan_en is timed against clk_core, so every path to a clk_axi flop carries
that uncertainty. No earlier mode timed these paths, because func holds
scan_en at 0 and shift at 1. On the grade and the derivative the same
short branches are the worst hold paths too, at +0.011 ns.

3. Fix in metal
===============

Release 1.4 stays as released, and its configuration lists the miss as
pending. The product's change (make scan-eco-layout, scan_eco/layout.tcl)
starts from the routed 1.4 database, times it in the three modes, and
puts a pair of the fixed spare inverters ahead of every scan enable whose
capture hold is below 0.06 ns, then reroutes the touched nets. Two rounds
put two pairs ahead of the failing pin (spare_28_inv_1 and spare_28_inv_0,
then spare_24_inv_0 and spare_24_inv_1), and no other endpoint fell below
the target. The flow's own extraction gave these slacks (ns).

=====================  ======  ======
Slack                  1.4     Change
=====================  ======  ======
Capture hold, fast     -0.076  +0.096
Capture hold, slow     +0.328  +0.401
Func setup, slow       +1.416  +1.416
Func hold, fast        +0.134  +0.134
Shift setup, slow      +9.942  +9.942
=====================  ======  ======

Seven nets changed their pins and were rerouted, with no wiring fault,
router violation or antenna violation. Four of 49 free spare inverters were
used, and no cell was added, removed, resized or moved.

4. Sign-off of the change
=========================

``signoff run signoff/awg_lp_scan.toml -j 5`` on commit 4316593 passed
every check but the record, which wants a row of a run with ``--record``::

    PASS  slack        57 of 57 items passed, 144 s
    PASS  frozen       5 of 5 items passed, 270 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL awg_lp_scan (not signed off): 31 passed; failed: record

Capture hold at the fast corner came to +0.074 ns, 22 ps below the flow's
figure. Func setup at the slow corner moved from 1.4's +1.218 to +1.211 ns
on the rerouted nets, and func hold at the fast corner from +0.113 to
+0.117 ns. Cells added, removed, resized and moved were 0, and sign-off
counted 7 nets rerouted.

make scan-eco-checks then passed on the same build. The routed netlist was
proved equal to the 1.4 RTL, the shift passed through all eight chains of
the final netlist (3,712 flops) and refused both broken copies, the
four-state reset left no control output unknown, the views were read back
and their faulted copies refused, and only Metal1 to Metal5 and Via1 to
Via4 differ from the 1.4 GDS (9 of 33 layers).

5. Not checked
==============

The fix was timed at the slow, typical and fast corners only. No silicon
or tester correlation exists for the 0.35 ns uncertainty between the
clocks in capture, which the constraints carry over from shift.
