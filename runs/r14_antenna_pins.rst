=======================================================
r14: strict antenna deck and pin access on release 1.4
=======================================================

Two checks that record r13 left out were run on release 1.4's hand-off: the
kit's antenna deck with the stricter reading of diodes on the final GDS
(build/ended/final/awg.gds, whose SHA-256 begins 9968dd824e537127, the file
that the record run's checkout also gave), and the pin access of the
hand-off LEF (build/ended/views/awg.lef). Both pass. The antenna deck is
now a make target, antenna-strict, with its own fault test,
test-antenna-strict.

1. Strict antenna deck
======================

The kit's deck counts a gate as protected by any diffusion on its net, even
one that only a higher metal joins. make antenna-strict writes a copy of the
deck at run time into the run folder (build/antenna/ by default), in which
that credit is gone: each layer's ratio is cleared only where a diode or
driver joins the net at or below that layer, and every net is held to the
limits without a diode (200 for metal, 20 for vias). The target checks that
the four edits took, runs the copy in KLayout in batch mode on one thread,
and reads the report database with scripts/antenna_report.py. That script
prints one line for each rule category with markers and fails on any
marker, on a missing or unreadable report, on a top cell other than awg,
and on a set of categories other than the deck's 31. KLayout exits 0 when
it cannot write its report, which it did here on a relative report path,
so the target gives it absolute paths and also fails on an error line in
its log.

The run on release 1.4 gave::

    ANTENNA build/ended/final/awg.gds: strict deck ran 500 s on one thread
    PASS antenna: 0 markers in 31 categories

It took 8 minutes 20 seconds at 99 % of one core and 1.8 GB. Release 1.0
(record r04, section 2.6) and release 1.3 (record r11, section 5) gave no
marker either, in 7 minutes 27 seconds and 7 minutes 21 seconds. The
layout holds no diode cells, so a net is protected only from the layer on
which its wires join the driver's diffusion.

A second run by hand, outside make, with the metal limit set to 100 and the
via limit to 10 in a copy of the kit's rule values, shows how close the
block comes. No cumulative via ratio reaches 10. The metal ratios are in
the following table, counted as transistor gates in the block's top cell
(an inverter's input has two). Two further gates inside the 512x64 SRAM's
own layout read 122.

==============================  ==========
Cumulative metal ratio          Gates
==============================  ==========
100 or more                     655
150 or more                     251
190 or more                     36
199 or more                     8
Worst (_21920_, at Metal4)      199.71
==============================  ==========

Every ratio stays under the limit of 200, but the worst lies within 0.15 %
of it. The router's own antenna check holds the same limit of 200 from the
technology LEF, which fits a cluster just under it. The allowance of a
ratio up to 220 that a chip top may take is not used for this block.

2. Test of the check
====================

make test-antenna-strict draws three small layouts of one kit inverter
(sg13g2_inv_1, gate area 0.24 um2) whose input carries a 400 um Metal2 wire
(tests/cases/antenna_layout.py), from the kit's cell GDS, into
build/antenna/test. It took 18 seconds.

==============  ===========================================  ============================================
Layout          Input net                                    Result
==============  ===========================================  ============================================
gate_only       the wire alone                               fails: 12 markers, Ant.b_Metal2 to TopMetal2
late_diode      the wire, a diode cell joined by Metal3      fails: 12 markers, Ant.b_Metal2 to TopMetal2
diode_metal1    the wire, a diode cell joined on Metal1      passes: 0 markers in 31 categories
==============  ===========================================  ============================================

Each failing layout reads a worst ratio of 497.1 on both of the inverter's
gates. The kit's own deck passes late_diode, so that layout tells the two
decks apart. The target also requires a failure on a missing report, on a
report cut short, and on a file that KLayout cannot read as GDS. By hand, a
copy of the kit's deck with one of the edited lines changed stopped the
target before KLayout started.

3. Pin access
=============

make pin-access read the hand-off LEF of release 1.4 as it stands::

    PINS signal: 402 of 402 pins reached, 0 nets with violations, routed in 0.1 s on 1 threads
    PINS supply VDD: 31 of 31 straps joined, 8 TopMetal2 lines, 248 vias, 8 to 8 a strap
    PINS supply VSS: 31 of 31 straps joined, 7 TopMetal2 lines, 217 vias, 7 to 7 a strap
    PINS pass: build/ended/views/awg.lef

Every signal pin has an access point and a wire, every top port is wired,
and the trial route has no violation and no wiring fault. The views in
build/ended/views were written before the last rebuild of the 1.4 layout
in the working build, and their GDS copy differs from the final GDS. A LEF
written by hand from the final routed database (build/ended/route/
10_eco.odb, write_abstract_lef -bloat_occupied_layers, as flow/views.tcl
does) equals the checked LEF byte for byte, and so does release 1.3's LEF.

4. Results
==========

The table lists the four runs with the commands that made them.

================  ============================  ==========================  ========  ============================================================================
Check             GDS or LEF                    Result                      Time      Command
================  ============================  ==========================  ========  ============================================================================
Antenna, strict   build/ended/final/awg.gds     0 markers in 31 categories  8 m 20 s  make antenna-strict ANTENNA_GDS=build/ended/final/awg.gds
Antenna, margin   build/ended/final/awg.gds     worst metal ratio 199.71    8 m 10 s  by hand, strict deck with the limits 100 and 10
Antenna, faults   three test layouts            both faults fail, one pass  18 s      make test-antenna-strict
Pin access        build/ended/views/awg.lef     402 of 402, 31 + 31 straps  1.2 s     make pin-access VIEW_DIR=build/ended/views PIN_DIR=build/ended/pins PIN_THREADS=1
================  ============================  ==========================  ========  ============================================================================

5. Not checked
==============

The strict deck judges the block alone. Nets that cross its edge gain the
top's wires and are judged again at the chip top, from the antenna values
of the block's LEF. The margin run is not part of make. The kit's own
antenna deck was not run again on 1.4, and the strict deck was not run on
the GDS copy in build/ended/views.
