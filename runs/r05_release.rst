====================
r05: release 1.0
====================

``make signoff SIGNOFF_ARGS=--release`` was run on a clean checkout of commit
bb17abb, beside the locked files. It rebuilt every stage from synthesis to
GDS, ran the whole sign-off with the release bars, the project's own checks
and the views, and took 12 minutes 7 seconds on 8 threads. The DEF and GDS
equal byte for byte those of the closure run (runs/r04_closure.rst)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        39 of 39 items passed, 116 s
    PASS  drc          3 of 3 items passed, 578 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          12 of 12 items passed, 583 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS awg: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing stands on a pending list. With the release bars the DRC check leaves
out the kit's extra rules; the record run of runs/r04_closure.rst, section 4,
ran them on the same GDS and passed.

After the sign-off run, the latency check gave 20 cycles in each of 150
frames of the final netlist, the scan shift passed all eight chains of the
final netlist and failed on both broken copies, the four-state reset check
passed and failed on its bad input, and every view was built and read back.

=============================  ===========  ======================================
View                           Size         Read back by
=============================  ===========  ======================================
awg.gds                        40,331,440   KLayout
awg.lef                        180,499      layout tool, with the technology LEF
awg_slow_1p08V_125C.lib        1,241,569    timing tool
awg_fast_1p32V_m40C.lib        1,245,151    timing tool
awg.v                          3,584,346    timing tool, linked
awg_physical.v                 8,659,047    timing tool, with each SPEF
awg_slow_1p08V_125C.spef       42,230,852   timing tool, with the netlist
awg_fast_1p32V_m40C.spef       42,252,463   timing tool, with the netlist
awg_func.sdc                   182,547      timing tool, both corners
awg_shift.sdc                  182,947      timing tool, both corners
=============================  ===========  ======================================

Sizes are in bytes. The model comparison of that run gave the figures of
doc/integration.rst, section 3, unchanged.
