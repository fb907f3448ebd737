=======================================
r13: sign-off of the release 1.4 change
=======================================

Run 24 of the change (record r12) was signed off with
signoff/awg_lp_eco.toml, and the project's own checks ran on it (make
ended-signoff), within make signoff SIGNOFF_ARGS=--record on a clean
checkout of commit 9f031c6. That run rebuilt and signed off releases 1.0,
1.1, 1.2 and 1.3, each SIGNOFF PASS, then made, signed off and checked
release 1.4, which gave SIGNOFF PASS with 31 checks, and found 1.0 to 1.3
equal to their released digests. The 1.4 DEF and GDS from that checkout
equal those of the working build byte for byte. Timing and power are
sign-off's, from its extraction at each corner, beside release 1.3's from
its record run (record r11). signoff run signoff/awg_lp_eco.toml --release
on a clean checkout of commit 9f66830, with the record run's layout, gave
SIGNOFF PASS with 32 checks, record 18 of 18, lock 2 of 2 and nothing
pending, in 10 minutes 11 seconds.

1. Frozen items and masks
=========================

Sign-off's frozen check compares the layout with 1.3's DEF.

======================  =========  ==================================================
Item                    1.4        Note
======================  =========  ==================================================
Base layers             kept       every cell, fill included, as and where it was
Ports, pins, pin order  kept
Outline                 kept
Cells added, removed    0, 0
Cells resized, moved    0, 0
Nets rerouted           126        sign-off's count (the change's own report: 131)
======================  =========  ==================================================

make ended-masks compares the 1.3 and 1.4 GDS layer by layer and cell by
cell. Nine masks differ: Metal1 to Metal5 and Via1 to Via4. Every layer
below Metal1, TopVia1, TopMetal1 and the cells' marker and text layers are
the same, which is a revision of nine masks on 1.3's base. The check's
self-test fails on copies with a square added on Activ and on TopMetal1.

2. Timing
=========

=====  ===========  ===========  ===========  ===========
Mode   Setup slow   Setup fast   Hold slow    Hold fast
=====  ===========  ===========  ===========  ===========
func   +1.218       +3.338       +0.395       +0.113
shift  +9.793       +13.585      +0.395       +0.113
=====  ===========  ===========  ===========  ===========

Release 1.3 read +1.374, +3.339, +0.395 and +0.127 ns in mode func. The
worst setup path of 1.4 is a new one, from u_seq.queue_held[2] through the
rebuilt bit 2 of the read data to u_axi.axi_rdata[2], a clk_core to clk_axi
path with one clk_core period. Every path of 1.3 keeps its slack within a
few picoseconds: the next endpoint, u_seq.entry_order[0], reads +1.375 ns
against 1.3's +1.374. TNS is 0 in both modes. Clock skew is 0.178 ns (1.3:
0.179) and port skew 0.084 ns. The worst clock slew rises to 99 ps from 63
ps, against the limit of 150 ps, at ended_hold's clock pin, which its
leaf buffer reaches over a longer wire than its own sinks.

The paths that end in the patch alone (the four new flops' data and reset
pins and the two rewired D pins) read, from the change's own extraction:
setup +1.802 ns slow and +5.583 ns fast, hold +0.620 ns slow and +0.134 ns
fast in mode func, and +11.416 and +0.134 ns in mode shift. Sign-off, with
its own extraction and OCV, reads the worst new setup path 0.58 ns lower
than the flow's report, and the record takes sign-off's.

3. Power
========

Both workloads run on the final netlist at 8.680 ns at the typical corner
with sign-off's default power settings. The workload of the specification
gives 24.05 mW against the goal of 26.8 mW (1.3: 24.01 mW). The change adds
0.04 mW, 0.01 to 0.02 mW each in registers, clock and logic.

make frames-power runs the power check of releases 1.1, 1.3 and 1.4 on the
frames run of the 1.4 bench: 255 frames back to back with all four zones
loaded, no zone ending, and the set-up in the first 3,035 of its 11,303
cycles. Each release's own netlist and layout are priced; only the bench
and vectors are 1.4's. These figures stand beside the goal, which the
workload judges.

==================  ==========  ==========  ==========
Group (mW)          1.1         1.3         1.4
==================  ==========  ==========  ==========
Sequential          12.45       10.40       10.42
Clock               4.61        4.32        4.34
Combinational       6.40        6.68        6.68
Macro               14.07       14.08       14.08
Total               37.53       35.48       35.52
==================  ==========  ==========  ==========

On continuous frames the product saves 2.05 mW against 1.1, or 5.5 %,
where the workload shows 4.25 mW (15.0 %). The SRAM reads of every frame
take the macros to 14.1 mW, and the gates open at nearly every edge.

4. Layout
=========

The router reports 0 violations and sign-off's DRC 0 markers, with the
kit's extra rules. LVS passes, check_antennas finds none, and the static
drop is 0.098 % on VDD and VSS (1.3: 0.098 %). Utilization stays 56.58 %
with 29,921 placed cells. The stricter antenna deck was not run on 1.4.

5. Function and own checks
==========================

==================================  ============================================================
Check                               Result
==================================  ============================================================
Bench, RTL                          12 runs pass, the ENDED cases in the early run
Gate simulation                     24 of 24, synthesized and final netlists, four starts each
Coverage                            100 % of 790 lines and 310 branches
Mutants, default draw               30 of 30, and 19 of 20 in control logic
Faults                              ENDED on the level and an unreset enable fail the early run
Equivalence, sign-off               equiv and rtl pass on 3,716 registers
Equivalence, routed database        EQUIVALENT (make ended-routed-equivalence)
1.3 against 1.4, every edge         24 of 24 runs equal but irq and bit 2 of IRQ reads
Fault test of that comparison       every planted fault refused, a late irq alone passed
Latency, final netlist              20 cycles in each of 150 frames
Scan shift, final netlist           8 chains, 3,712 flops; chain 3 swapped or cut fails
Four-state reset                    11 control outputs, irq among them, known from cycle 2
Views                               built and read back; 8 faulted views fail
Proofs of the patch script          both refuse unequal pairs (test-ended-patch)
==================================  ============================================================

6. Failures and what was not checked
====================================

Nothing failed in the record run. The reset cases of the interface
specification near each synchronizer's edges are not tested cycle by cycle,
and no vector clears ENDED between the ends of two zones in one frame
(review rows E1 and E3). The software probe for release 1.4 is run as its
steps, not end to end. The new flops are off the scan chains. The pin
access of the 1.4 LEF was not run, since its pins and obstructions are
1.3's, and the stricter antenna deck was not run.
