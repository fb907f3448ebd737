===================================
r06: release 1.1, the counter ECO
===================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` was run on a clean checkout of commit
0a82f3b, beside the locked files. It rebuilt release 1.0 from synthesis to
GDS and signed it off, then applied the release 1.1 change to the routed,
filled 1.0 database, signed that off with signoff/awg_eco.toml and ran the
project's own checks on both layouts. It took 36 minutes 5 seconds on 8
threads, of which CI shared the cores for the first 9. The 1.0 DEF and GDS
equal those of release 1.0, and the 1.1 DEF equals the one built in the
working tree before.

2. The change
=============

The patched RTL makes both counters saturate. On the 1.0 netlist the same
function is one OR gate ahead of each counter flop's D pin, fed by the flop's
old D net and by an overflow signal that is high when bit 15 is 1 before the
step and 0 after it. A step of at most +15 (or +1) clears bit 15 only by
wrapping past 0xFFFF, and with no step the old D equals Q, so the gates give
the patched RTL's next state in every state. The proof of the changed
database against the patched RTL, and sign-off's equiv and rtl checks,
confirm it.

eco/layout.tcl made the change on build/flow/route/9_fill.odb. Its change
report (build/eco/route/10_eco.changes.rpt) and sign-off's frozen check give
the figures below.

================================  =====================================================
Item                              Count
================================  =====================================================
Cells added                       37: 32 sg13g2_or2_1, 4 sg13g2_nor2b_1, 1 sg13g2_tielo
Cells removed                     2: clkbuf_leaf_38_clk_core, clkbuf_leaf_425_clk_core
Cells resized, moved              0, 0
Fill cells removed, added         58, 105 (71,715 before, 71,762 after)
Nets routed again                 74 by the script, 37 of them new
Nets rerouted (sign-off)          75, the 74 and axi_wready, moved by the router
Router violations, antennas       0, 0
================================  =====================================================

Each overflow gate drives 8 OR gates, the cells' fanout limit. Each new cell
took fill sites within 21 um of the point it serves, about 6 um on average,
and a spot was priced by distance plus 15 um for each wire over it on Metal1
or Metal2, which left one neighbouring net to be moved. axi_rresp[0] got its
own net and tie cell 14 um from its pin, and axi_bresp[0] kept the 1.0 tie.
doc/images/awg_eco_counters.png shows the new gates beside the flops.

The script ran in about 8 seconds, and ``make eco-layout`` with the GDS
merge in about 20.

3. Frozen check
===============

signoff/awg_eco.toml compares the layout with the 1.0 DEF. Its goals were set
from the planned change before the first run::

    PASS  frozen       7 of 7 items passed, 149 s
            note: placement: frozen.except allows 2 changes
    PASS  goals        10 of 10 items passed, 0 s

==================  ======  ===========
Figure              Value   Goal
==================  ======  ===========
cells_added         37      at most 40
cells_removed       2       exactly 2
cells_resized       0       0
cells_moved         0       0
nets_rerouted       75      at most 90
==================  ======  ===========

Ports, pins, pin order, outline, placement and clock tree showed 0 changes
each, with the two removed buffers as the only exceptions.

4. Before and after
===================

Both columns come from the same run, the 1.0 sign-off (awg) and the 1.1
sign-off (awg_eco).

=============================  ============  ============
Figure                         1.0           1.1
=============================  ============  ============
Setup, func, slow (ns)         +1.640        +1.640
Setup, func, typical (ns)      +2.982        +2.982
Setup, func, fast (ns)         +3.406        +3.406
Setup, shift, slow (ns)        +9.896        +9.896
Hold, func, slow (ns)          +0.394        +0.386
Hold, func, fast (ns)          +0.137        +0.137
Hold, shift, slow (ns)         +0.394        +0.386
Hold, shift, fast (ns)         +0.137        +0.137
Power (mW)                     28.30         28.26
Clock power (mW)               4.64          4.60
Static drop, each rail         0.11 %        0.10 %
Stage spread (ns)              0.997         0.997
DRC markers, with extra rules  0             0
LVS                            pass          pass
Placed cells                   29,445        29,480
Utilization                    56.18 %       56.19 %
Wire length (m)                1.954         1.955
Clock latency, skew (ns)       1.387, 0.170  1.387, 0.170
=============================  ============  ============

The slow hold of 0.386 ns is the same scan link as in 1.0,
u_seq.queue_held[5]/SCD. Its data path is unchanged. The clock net
clknet_7_43__f_clk_core ahead of its capture leaf reads 41.7 fF against
39.7 fF, and the capture clock arrives 8 ps later. Its own wire is the same
as in 1.0, so the extra capacitance is coupling to wires that the change
routed beside it. Power fell by about the two removed buffers, which switched unloaded
nets every cycle.

5. Sign-off
===========

Excerpt of the 1.1 run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        16 of 16 items passed, 19 s
    PASS  mutants      2 of 2 items passed, 382 s
    PASS  gatesim      24 of 24 items passed, 297 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  rtl          6 of 6 items passed, 276 s
    PASS  drc          3 of 3 items passed, 976 s
    PASS  lvs          12 of 12 items passed, 392 s
    PASS  faults       2 of 2 items passed, 17 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS awg_eco: 31 passed; not applicable: rebuilt, levels, record

The 1.0 run in the same make gave SIGNOFF PASS with 29 checks. After the
record was committed, ``signoff run signoff/awg_eco.toml --release`` on a
clean checkout of commit ac5fcf7 with the same build gave SIGNOFF PASS with
32 checks, lock 1 of 1, record 18 of 18 and nothing pending, in 7 minutes 12
seconds. With the release bars the DRC check leaves out the kit's extra
rules, which the record run ran and passed. The faults
check planted the wrapping counters of 1.0 and a wrapping SKIP_COUNT in the
patched RTL, and the saturation and counters runs caught them.

6. Own checks on the 1.1 layout
===============================

===============================  =================================================================
Check                            Result
===============================  =================================================================
Equivalence checker              equivalent to the patched RTL, 5 s; the 1.0 layout is not
Latency, final netlist           20 cycles in each of 150 frames
Routed report, both modes        stage spread 0.997 ns, 0 router violations, 0 antennas
Scan shift, final netlist        8 chains pass; chain 3 swapped and cut each fail
Four-state reset                 patched RTL and changed netlist pass
Views                            built, read back; 8 faulted copies fail
Model against flat               every port group within 36 ps, as in 1.0 (reset bound aside)
Pin access                       402 of 402 pins, 31 VDD and 31 VSS straps
Strict KLayout antenna deck      0 markers in 31 categories, 6 min 56 s, run once outside make
===============================  =================================================================
