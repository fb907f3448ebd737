=======================================
awg electrode waveform engine: releases
=======================================

awg has had ten releases, each signed off and tagged. Release 1.0 is the
block itself, one flat block on IHP SG13G2 with seven SRAM macros, at
MODES = 7 modes per zone. Release 1.1 makes EARLY_COUNT and SKIP_COUNT
saturate, as an ECO on the routed 1.0 layout. Release 1.2 adds a speed
grade of 1.1 at 144 MHz, laid out anew from synthesis. Release 1.3 is a
low-power layout of 1.1 at 115.2 MHz with spare cells in its base layers,
and release 1.4 adds an interrupt for the end of a zone's sequence to it in
metal only. Release 1.5 is the four-mode derivative: the 1.4 function at
MODES = 4, with five SRAMs on a die of 78 % of the area. Release 1.6 gives
the three parts in production their stuck-at scan test, and mends one
capture hold path of the product in metal on the routed 1.4 layout.
Release 1.7 is the deep-memory derivative: the 1.4 function with 2,048
segments and 512 descriptors on a larger die. Release 1.8 gives the four
parts in production views of every test mode, an extra bench for the
adder survivors and the ENDED cases, and a simulation of their pattern
views, with no layout change. Release 1.9 stalls core accesses at the AXI
slave for the whole of a core reset and lays out the four parts in
production anew on their footprints and pins. The parts in production are
the product, the 144 MHz grade, the four-mode derivative and the
deep-memory derivative of release 1.9, each with its scan test.

The table gives what each release was built from, its sign-off
configuration in signoff/ and its tag.

=======  ====================  ==========================================  ================  =======
Release  Part                  Built from                                  Configuration     Tag
=======  ====================  ==========================================  ================  =======
1.0      the block             the RTL, by synthesis and layout            awg.toml          awg-1.0
1.1      saturating counters   a change on the routed 1.0 layout           awg_eco.toml      awg-1.1
1.2      144 MHz grade         synthesis of the 1.1 sources                awg_144.toml      awg-1.2
1.3      low-power product     synthesis of the 1.1 sources with patches   awg_lp.toml       awg-1.3
1.4      ENDED interrupt       a change in metal on the routed 1.3 layout  awg_lp_eco.toml   awg-1.4
1.5      four-mode derivative  synthesis of the 1.4 sources at MODES = 4   awg_m4.toml       awg-1.5
1.6      scan test             a change in metal on the routed 1.4 layout  awg_lp_scan.toml  awg-1.6
1.7      deep memory           synthesis of the 1.4 sources with patches   awg_deep.toml     awg-1.7
1.8      test-mode views       views, vectors and checks, same layouts     the four parts'   awg-1.8
1.9      core reset stall      synthesis of each part's sources with the   awg_lp_stall,     awg-1.9
                               1.9 patches, on its own floorplan           awg_144_stall,
                                                                           awg_m4_stall,
                                                                           awg_deep_stall
=======  ====================  ==========================================  ================  =======

Each section gives a release's figures from the record run that signed it
off. runs/signoff.csv holds the figures of the four 1.9 configurations
from the record run of release 1.9 (section 10), and those of releases
1.0 to 1.8 from the record run on commit 2363221 (section 9), which
rebuilt the released 1.0 to 1.7 layouts and the four parts' views byte
for byte. Since release 1.9 make signoff builds and signs off the parts
in production alone; the targets of the earlier releases stay in the
tree and run as released at their tags, tag awg-1.8 (commit e30fd78) for
the last of them.

1. Release 1.0
==============

Release 1.0 is the signed-off block with its hand-off views. It contains the
frozen RTL (awg specification, section 10.3), the testbench and reference
model, the constraints of modes func and shift, the layout flow from
synthesis through an ECO stage to the merged GDS, and the targets that build
and read back the views that chip integration takes: GDS, LEF abstract,
Liberty models at the slow and fast corners, the final netlist with and
without physical cells, SPEF at maximum and minimum RC, and the constraints
of each mode. The awg integration document is the chip team's guide to them.

.. image:: images/awg_routed.png
   :width: 600px
   :alt: routed awg block

The picture shows the routed block: the segment SRAMs in the north row, the
four calibration SRAMs around the calibration channel in the south, the
descriptor SRAM turned at the south-west corner, and no signal wire over any
SRAM.

The figures below come from ``make signoff`` on a clean checkout of commit
91aa70e, whose sign-off run (``--record``) gave SIGNOFF PASS and is recorded
in runs/signoff.csv and record r04. ``make signoff SIGNOFF_ARGS=--release``
on a clean checkout of commit bb17abb rebuilt the same GDS byte for byte,
gave SIGNOFF PASS with 30 checks and nothing pending, and built and read
back every view in 12 minutes 7 seconds (record r05).

==============================  ================================  ===================================  ===========================
Target                          Specification                     Measured                             Run
==============================  ================================  ===================================  ===========================
clk_core setup, slow, OCV       8.680 ns, slack >= 0              +1.640 ns, TNS 0                     sign-off
clk_axi and shift mode          17.360 ns, 40 ns                  setup met, shift +9.896 ns           sign-off
Hold, slow and fast             slack >= 0                        +0.394 ns slow, +0.137 ns fast       sign-off, both modes
Throughput                      1 code per cycle                  1.0000                               testbench workload
Strobe to zone 0's first code   <= 26 cycles, fixed               20 cycles, spread 0, RTL and final   testbench, latency check
                                                                  netlist
Stage balance, routed           within 1.3 ns                     0.997 ns                             routed stage-slack check
Die area                        at most 2,240,000 um2             2,239,826 um2, fixed outline         sign-off goal
Starting utilization            53 %                              52.97 %                              floorplan
Standard cells                  about 30,000 (an estimate)        22,976 synthesized, 29,445 placed    synthesis, sign-off
Static IR drop                  2 % per rail, 1 % for the block   0.11 % on VDD and VSS                sign-off, fed at the chip's
                                                                                                       TopMetal2 crossings
Global route overflow           none                              0 edges                              global route stage
DRC, LVS, router                no violation                      0, pass, 0                           sign-off
Coverage, mutants               90 %, 85 % of each draw           100 %, 30 of 30 and 26 of 30         sign-off, default and
                                                                                                       seed 2 draws
Scan shift                      every chain                       8 chains pass on the final netlist   scan-shift-final
Sign-off                        SIGNOFF PASS                      SIGNOFF PASS, also with --release    make signoff
==============================  ================================  ===================================  ===========================

The planned 30,000 cells was an estimate: at MODES = 7, the top of the
accepted range, the block synthesizes to about 23,000 cells and places to
about 29,000, with nothing padded and no function cut (awg specification,
section 10.4).

Closed in release 1.0: the block is signed off on a fixed outline, with no
global-route overflow, a scripted ECO stage on the routed database, no
signal wire over the SRAMs, scan shift checked on the final routed netlist,
and hand-off views that are built and read back by ``make signoff``. The
worst endpoints by class, the ECO stage's changes and the causes of each fix
are in record r04.

Still open:

* u_cal3's B_DOUT[31:16] is unused. In release 1.0 axi_bresp[0] and
  axi_rresp[0] share one net and two clk_core leaf buffers drive nothing;
  release 1.1 fixes both, and the grade gives each bit its own tie.

2. Release 1.1
==============

Release 1.1 stops EARLY_COUNT and SKIP_COUNT at 0xFFFF until core reset, gives
axi_bresp[0] and axi_rresp[0] a tie cell each, and removes two clk_core leaf
buffers that drove nothing (awg integration, section 9). The 1.0 sources,
flow and sign-off configuration are unchanged, and rtl/ is locked. The RTL,
model, testbench and run list changes are patches in eco/, which ``make
eco-src`` applies to a copy in build/eco/src. eco/layout.tcl makes the change
on the routed, filled 1.0 database: 37 cells placed on fill beside their
logic, 2 removed, no other cell moved or resized, 75 nets routed again and
the fill restored (record r06).

.. image:: images/awg_eco_counters.png
   :width: 400px
   :alt: release 1.1 gates beside the counter flops

The figures below come from ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of commit 0a82f3b, which rebuilt and signed off release 1.0 and then
release 1.1 (signoff/awg_eco.toml), both SIGNOFF PASS, in 36 minutes 5
seconds. Both are recorded in runs/signoff.csv. ``signoff run
signoff/awg_eco.toml --release`` on a clean checkout of commit ac5fcf7, with
that layout, gave SIGNOFF PASS with 32 checks, record 18 of 18 and nothing
pending. Release 1.1 is tagged awg-1.1.

==============================  ================================  ===================================  ===========================
Target                          Specification                     Measured                             Run
==============================  ================================  ===================================  ===========================
EARLY_COUNT, SKIP_COUNT         stop at 0xFFFF until core reset   0xFFFF after 0xFFFD + 3 and + 12,    counters and saturation
                                                                  held, IRQ set, cleared by reset      runs of the patched bench
clk_core setup, slow, OCV       8.680 ns, slack >= 0              +1.640 ns, TNS 0                     sign-off
Shift mode setup                40 ns                             +9.896 ns                            sign-off
Hold, slow and fast             slack >= 0                        +0.386 ns slow, +0.137 ns fast       sign-off, both modes
Strobe to zone 0's first code   <= 26 cycles, fixed               20 cycles, spread 0, final netlist   latency check
Stage balance, routed           within 1.3 ns                     0.997 ns                             routed report
Frozen against 1.0              ports, pins, pin order, outline,  0 changes each, the two buffers      sign-off frozen check
                                placement, clock tree             as the listed exceptions
Cells added, removed            at most 40, exactly 2 (goals)     37, 2                                sign-off goals
Cells resized, moved            0, 0 (goals)                      0, 0                                 sign-off goals
Nets rerouted                   at most 90 (goal)                 75                                   sign-off goals
Equivalence                     layout equals the patched RTL     proved, 5 s; equiv and rtl pass      eco-equivalence, sign-off
Static IR drop                  1 % for the block                 0.10 % on VDD and VSS                sign-off
DRC, LVS, router                no violation                      0, pass, 0                           sign-off
Coverage, mutants               90 %, 85 % and 70 % of a draw     100 %; 30 of 30 and 19 of 20         sign-off; seeds 2 to 4 in
                                                                                                       awg verification
Scan shift                      every chain                       8 chains pass on the final netlist   eco-scan-shift
Pin access of the LEF           every pin and strap reachable     402 of 402 pins, 62 of 62 straps     pin-access
Sign-off                        SIGNOFF PASS                      SIGNOFF PASS, 31 checks              make signoff
==============================  ================================  ===================================  ===========================

Closed in release 1.1: the saturating counters as a scripted change on the
routed 1.0 database, frozen against it, proved equal to the patched RTL and
signed off; the patched bench sets SKIP_COUNT bits 14 and 15, which no 1.0
run did; each constant response bit has its own driver; the idle leaf
buffers are gone; and the LEF's pins and straps are shown reachable by the
router in a trial top, for 1.0 and 1.1 alike.

Still open:

* Mutants survive in the default draw (one) and in the further draws of
  seeds 2 to 4, each with its reason in awg verification. No draw
  mutated the SKIP_COUNT sum or its update; two planted faults stand in for
  that line. A SKIP_COUNT sum that ends exactly at 0xFFFF is checked by the
  model's unit test only.
* The two saturation climbs make the patched bench about ten times as long
  as 1.0's (11 s of RTL simulation).
* The trial top shows access to the pins, not congestion at the chip's side
  of the block, and OpenROAD's own router met each pin only at its outer
  end (awg integration, section 8).

3. Release 1.2: the 144 MHz grade
=================================

The grade is release 1.1 at clk_core 144 MHz (6.944 ns) and clk_axi 72 MHz,
which updates each electrode at 4.5 MS/s. It has 1.1's function, cycle
behaviour, memories, outline, pins and pin order, and is a new layout from
synthesis of the 1.1 sources (awg specification, section 11; awg design
review, section 5). The kit's segment SRAMs take 6.49 ns from clock to
output at the slow corner, so their clock pins are built into the tree about
0.6 ns ahead of the registers, and the calibration SRAMs' read-port clocks
about 0.3 ns ahead. No RTL change was needed. flow/grade144.tcl holds the
grade's settings, constraints/awg144_func.sdc its func constraints, and
signoff/awg_144.toml its sign-off, frozen against 1.1's ports, pins, pin
order and outline. ``make g144-TARGET`` makes any stage or check for the
grade in build/g144.

.. image:: images/awg144_routed.png
   :width: 600px
   :alt: routed 144 MHz grade

The figures below come from ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit 3e788a6, which rebuilt and signed off releases 1.0
and 1.1, found their DEF and GDS equal to the released files byte for byte,
and then built and signed off the grade (records r08 and r09). All three are
recorded in runs/signoff.csv. ``signoff run signoff/awg_144.toml --release``
on a clean checkout of commit c297f34, with that layout, gave SIGNOFF PASS
with 31 checks, record 18 of 18 and nothing pending. Release 1.2 is tagged
awg-1.2.

==============================  ================================  ===================================  ===========================
Target                          Specification                     Measured                             Run
==============================  ================================  ===================================  ===========================
clk_core setup, slow, OCV       6.944 ns, slack >= 0              +0.128 ns, TNS 0 (fast +1.734 ns)    sign-off
clk_axi, shift mode             13.888 ns, 40 ns                  setup met, shift +10.983 ns          sign-off
Hold, slow and fast             slack >= 0                        +0.365 ns slow, +0.125 ns fast       sign-off, both modes
Segment SRAM read               met with a planned clock advance  +0.125 ns, clock 0.48 ns ahead of    g144-layout-budget
                                                                  its capture registers
Strobe to zone 0's first code   <= 26 cycles, fixed               20 cycles (138.9 ns), spread 0       latency check, final
                                                                                                       netlist
Stage balance, routed           within 1.3 ns                     0.762 ns                             routed report
Frozen against 1.1              ports, pins, pin order, outline   0 changes each                       sign-off frozen check
Static IR drop                  1 % for the block                 0.163 % on VDD and VSS               sign-off
Power on the workload           37 mW planned                     35.32 mW                             sign-off
Cells, utilization              about 30,000                      22,987 synthesized, 29,361 placed,   sign-off
                                                                  56.13 %
DRC, LVS, router                no violation                      0, pass, 0                           sign-off
Coverage, mutants               90 %, 85 % and 70 % of a draw     100 %; 30 of 30 and 19 of 20         sign-off
Scan shift                      every chain                       8 chains pass on the final netlist   g144-scan-shift-final
Views and pin access            built, read back, reachable       8 faulted views fail; 402 of 402     g144-check-views,
                                                                  pins, 62 of 62 straps                g144-pin-access
Sign-off                        SIGNOFF PASS                      SIGNOFF PASS, 30 checks              make signoff
==============================  ================================  ===================================  ===========================

Closed in release 1.2: the 144 MHz grade, planned from 1.1 timed at its
clocks, reviewed before layout, laid out from synthesis on 1.0's floorplan
with planned SRAM clock advances, signed off with its views, and shown by
runs/released.sha256 to leave the released 1.0 and 1.1 layouts unchanged.

Still open:

* The grade's SRAM cycle of 6.944 ns rests on the kit's Liberty alone, which
  states no minimum cycle time for the macros.
* The grade's bench runs at 1.1's clock of 8.680 ns, since the design file
  is locked with the sources; its period is judged by static timing, and
  its power workload alone runs at 6.944 ns.
* The corner of u_cal2 at the mouth of the calibration tier window is the
  grade's tightest routing spot: two placements of the grade overflowed
  global routing there by one or two tracks (record r08).
* The grade's mutants were drawn with the default seed only. Its sources
  are 1.1's, whose draws of seeds 2 to 4 are in awg verification.

4. Release 1.3: the low-power product
=====================================

The product is release 1.1 at 1.1's clocks, drawing 15 % less power on
the workload, with 29 groups of spare cells fixed in its base layers for
later changes in metal only. It has 1.1's function, cycle behaviour,
register map, memories, outline, pins and pin order, and is a new layout
from synthesis of the 1.1 sources with three power patches in lowpower/
(awg specification, section 12; awg design review, section 6). The patches
put clock gates in front of the SRAM read registers, the Horner stage data
and the calibration stage data, each opened only after an edge at which its
registers' inputs may have changed, so that every gated register holds
1.1's value in every cycle. A shadow of the 1.1 RTL, bound into the
product's, shows all 37 gated registers and every output equal at each
edge of all 12 bench runs. Partial placement blockages keep the window
between u_cal2 and u_cal3 clear for the nets that pass it.
flow/lowpower.tcl holds the product's settings and signoff/awg_lp.toml its
sign-off, frozen against 1.1's ports, pins, pin order and outline.
``make lp-TARGET`` makes any stage or check for the product in
build/lowpower.

.. image:: images/awg_lp_routed.png
   :width: 600px
   :alt: routed low-power product

The figures below come from ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit 422c6ee, which rebuilt and signed off releases 1.0,
1.1 and 1.2, then built, signed off and checked the product, and found the
1.0, 1.1 and 1.2 DEF and GDS equal to the released files byte for byte, in
84 minutes (records r10 and r11). All four are recorded in runs/signoff.csv.
The product's DEF and GDS from that checkout equal the working build's, on
which the class and window figures added after that commit were read. The
power breakdown against 1.1 by group is in record r11. ``signoff run
signoff/awg_lp.toml --release`` on a clean checkout of commit ade967e, with
that layout, gave SIGNOFF PASS with 31 checks, record 18 of 18 and nothing
pending, in 8 minutes 17 seconds. Release 1.3 is tagged awg-1.3.

==============================  ================================  ===================================  ===========================
Target                          Specification                     Measured                             Run
==============================  ================================  ===================================  ===========================
Power on the workload, typical  at most 26.8 mW (goal)            24.01 mW (1.1: 28.26 mW)             sign-off power
clk_core setup, slow, OCV       8.680 ns, slack >= 0              +1.374 ns, TNS 0 (fast +3.339 ns)    sign-off
Shift mode setup                40 ns                             +9.800 ns                            sign-off
Hold, slow and fast             slack >= 0                        +0.395 ns slow, +0.127 ns fast       sign-off, both modes
Strobe to zone 0's first code   <= 26 cycles, fixed               20 cycles in 150 frames, final       lp-latency-final
                                                                  netlist
Stage balance, routed           within 1.3 ns                     1.058 ns                             routed report
Frozen against 1.1              ports, pins, pin order, outline   0 changes each                       sign-off frozen check
Registers against 1.1           equal in every cycle              37 gated registers and 15 outputs    lp-shadow
                                                                  equal in 24 of 24 runs
Static IR drop                  1 % for the block                 0.098 % on VDD and VSS               sign-off
Spare cells                     about 1 % of cell area            29 groups, 348 cells, 4,683 um2,     lp-check-spares
                                                                  0.97 % of 1.1's cells
Cells, utilization              about 30,000                      23,081 synthesized, 29,921 placed    sign-off
                                                                  with the spares, 56.58 %
u_cal2's corner, global route   no edge over capacity             0 over; Metal2 and Metal4 full in    lp-corner-usage
                                                                  25 and 17 of 40 gcells
DRC, LVS, router                no violation                      0, pass, 0                           sign-off
Coverage, mutants               90 %, 85 % and 70 % of a draw     100 %; 30 of 30 and 19 of 20         sign-off
Scan shift                      every chain                       8 chains pass, spare flops off them  lp-scan-shift-final
Views and pin access            built, read back, reachable       8 faulted views fail; 402 of 402     lp-check-views,
                                                                  pins, 62 of 62 straps                lp-pin-access
Sign-off                        SIGNOFF PASS                      SIGNOFF PASS, 30 checks              make signoff
==============================  ================================  ===================================  ===========================

Closed in release 1.3: the low-power product, planned from 1.1's sign-off
power report and reviewed before layout, at 24.01 mW against the goal of
26.8 mW; its gated registers shown equal to 1.1's at every edge of the
bench; 29 spare groups placed by query, fixed and checked; the tier
window's overflow cured by placement blockages; its views, scan, reset,
latency and pin checks; and the released 1.0, 1.1 and 1.2 layouts compared
with their digests.

Still open:

* The product's saving comes mostly from the workload's cycles without
  frames. While frames run the gates open at nearly every edge, so a chip
  that runs frames without a break saves 2.05 mW, 5.5 % (make frames-power,
  record r13), where the plan expected about 1 mW (awg specification,
  section 12.2).
* The product's gated registers are shown equal to 1.1's by simulation of
  the bench's 12 runs, not by a sequential equivalence proof, and with the
  kit's behavioural SRAM model. A mutant that opens a gate more often than
  needed cannot be caught. 1.1's capture responses do not carry over.
* At u_cal2's corner no edge of the product is over capacity, but Metal2 and
  Metal4, the only layers that run north to south at the window's mouth,
  stay full in most of its gcells (record r10). The blockages leave the
  window empty and fill the rows south of its mouth to 99 %, and u_cal2's
  port B read registers sit north of the tier, a median of 337 um from their
  pins, so the rule of registers at the pins (awg specification, section 8)
  holds in the logic only.
* The flow's stage power report reads register power about 36 % below
  sign-off's (Tools of the awg flow, section 6), so each measure's figure at
  global route is a comparison between builds, and the release's power is
  sign-off's.
* The product's mutants were drawn with the default seed only. Release 1.4's
  were drawn with seeds 2 to 11 too; of its three survivors without a test,
  two are now caught by ended-cases and the third is proved to change no
  output (awg verification, section 8.10).

5. Release 1.4: the ENDED interrupt in metal
============================================

Release 1.4 adds ENDED, bit 2 of IRQ_STATUS, set when any zone's sequence
ends, and its enable, bit 2 of IRQ_ENABLE, so that a host no longer polls
ZONE_STATUS (awg interface, section 3; awg specification, section 13; awg
design review, section 7). It is a change in metal only on the routed 1.3
layout: 48 of 1.3's spare cells and new connections on Metal1 to Metal5,
with every cell of 1.3, fill included, as and where it was, so the base
masks of 1.3 serve again. The RTL, bench and model changes are patches in
ended/, applied after the 1.1 and power patches by ``make ended-src``.
scripts/eco_patch.py finds the difference between 1.3's routed netlist and
the patched RTL's synthesis and maps it onto the spares' functions, and
ended/layout.tcl picks the spares by distance, connects and routes them
(record r12). signoff/awg_lp_eco.toml signs it off, frozen against 1.3's
base layers, ports, pins, pin order and outline. ``make ended-TARGET`` makes
its steps and checks in build/ended.

.. image:: images/awg_lp_eco_spares.png
   :width: 600px
   :alt: release 1.4 spares and their wires

The picture shows the spares that the change uses (red), those left (blue)
and the wires of the nets that they drive (orange), over the macros (light)
and the logic (grey).

The figures below come from ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit 9f031c6, which rebuilt and signed off releases 1.0
to 1.3, then made, signed off and checked 1.4, and found the 1.0 to 1.3 DEF
and GDS equal to the released files byte for byte in 110 minutes 57 seconds
(record r13). All five are recorded in runs/signoff.csv. The 1.4 DEF and GDS
from that checkout equal the working build's. ``signoff run
signoff/awg_lp_eco.toml --release`` on a clean checkout of commit 9f66830,
with that layout, gave SIGNOFF PASS with 32 checks, record 18 of 18 and
nothing pending, in 10 minutes 11 seconds. Release 1.4 is tagged awg-1.4.

==============================  ================================  ===================================  ===========================
Target                          Specification                     Measured                             Run
==============================  ================================  ===================================  ===========================
ENDED and its enable            set on any zone's end, W1C,       the bench's ENDED cases pass on RTL  sign-off bench, gatesim
                                enabled onto irq                  and both netlists, 24 of 24
Set edge of ENDED               first clk_axi edge after the      irq checked exactly at 33 sets       bench, early run
                                flag's edge, both phases          from irq low, 15 and 18 per phase
Everything else as 1.3          every edge of every bench run     24 of 24 runs equal but irq and      ended-compare
                                                                  bit 2 of IRQ reads
Change in metal only            base layers, cells, fill kept     0 added, removed, resized, moved;    sign-off frozen,
                                                                  9 masks: Metal1 to 5, Via1 to 4      ended-masks
Spare cells                     from 1.3's 348                    48 used (4 flops, 44 gates),         change report (r12)
                                                                  300 left
Equivalence                     layout equals the patched RTL     EQUIVALENT; equiv and rtl pass       ended-routed-equivalence
clk_core setup, slow, OCV       8.680 ns, slack >= 0              +1.218 ns, a new path (1.3:          sign-off
                                                                  +1.374 ns); TNS 0
Shift mode setup                40 ns                             +9.793 ns                            sign-off
Hold, slow and fast             slack >= 0                        +0.395 ns slow, +0.113 ns fast       sign-off, both modes
New paths alone                 slack >= 0                        setup +1.802 ns, hold +0.134 ns      change report (flow's
                                                                  fast                                 extraction)
Power on the workload, typical  at most 26.8 mW (goal)            24.05 mW (1.3: 24.01 mW)             sign-off power
Power on the frames run         beside the goal, no target        35.52 mW (1.1: 37.53, 1.3: 35.48)    frames-power
Clock skew, clock slew          as 1.3, at most 150 ps slew       0.178 ns, 99 ps                      sign-off clocks
Static IR drop                  1 % for the block                 0.098 % on VDD and VSS               sign-off
DRC, LVS, antennas, router      no violation                      0, pass, 0, 0                        sign-off
Strobe to zone 0's first code   <= 26 cycles, fixed               20 cycles in 150 frames, final       ended-latency
                                                                  netlist
Coverage, mutants               90 %, 85 % and 70 % of a draw     100 %; 30 of 30 and 19 of 20         sign-off
Scan shift, reset               every chain; irq known after      8 chains pass, new flops off them;   ended-scan-shift,
                                reset                             11 outputs known from cycle 2        ended-reset-xcheck
Sign-off                        SIGNOFF PASS                      SIGNOFF PASS, 31 checks              make signoff
==============================  ================================  ===================================  ===========================

Closed in release 1.4: the ENDED interrupt as a change in metal only on
the routed product, planned and reviewed before sign-off, mapped from the
netlist difference onto 48 spare cells by script, proved equal to the
patched RTL, shown equal to 1.3 at every edge but the new bits, and signed
off with nine masks changed, every base layer of 1.3 kept, and the released
1.0 to 1.3 layouts compared with their digests.

Still open:

* The ENDED cases of 1.4 and the derivative run outside the sign-off
  command (make ended-cases, m4-ended-cases), since its bench takes no
  thirteenth run, so its coverage and mutant checks do not count them.
  The software probe for 1.4 is run as its steps, not end to end.
* Release 1.4's four new flops are off the scan chains, as its plan asks:
  4 of 3,716 flops, and the new gates and irq's old term are observed in
  capture only where the new flops' outputs are 0.
* Release 1.4 rebuilds bit 2 of the read data from 1.3's register decodes
  (25 of its 44 gates) where an OR into the old D net would take about six,
  since the script finds no net of 1.3 in that cone above the decodes. That
  path is the block's worst setup path, at +1.218 ns.
* The 1.4 patch script finds registers that change without reading a new
  one on random vectors only; the equivalence checks of the result stand
  behind it.
* On the frames run, with frames in 72.2 % of its cycles and all four
  zones loaded, 1.4 draws 35.52 mW, above the 26.8 mW goal, which the
  specification's workload judges (1.3: 35.48 mW, 1.1: 37.53 mW).
* The corner report on the changed database reads 1.3's gcell use; whether
  the incremental route updates the stored use was not checked, so the
  count of new nets at the window's corners (none) is the figure.

6. Release 1.5: the four-mode derivative
========================================

Release 1.5 is the block at MODES = 4, for traps with four modes per zone:
four multipliers in the calibration stage, two calibration SRAMs, five SRAMs
in all, on a die of 1,675.20 x 1,047.06 um (awg specification, section 14;
awg design review, section 8). Its function is release 1.4's, built anew
from synthesis of the 1.4 sources with the derivative's patches in m4/:
MODES = 4, and a stage cut that moves the low six bits of the final add into
calibration stage 2 with the same 17-cycle latency. Software sees CONFIG =
0x00042024, the segment layout base + 4k + m, and two calibration macros
(awg interface, section 3). The segment SRAMs stand one over the other in
the north-east corner, u_desc in the north-west beside the sequencer, and
the calibration SRAMs on either side of the DAC window, as chosen by placed
trials (records r15 and r16). signoff/awg_m4.toml signs it off with the
locked limits, frozen against 1.4's ports and pin order. ``make m4-TARGET``
makes its steps and checks in build/m4.

.. image:: images/awg_m4_routed.png
   :width: 600px
   :alt: routed four-mode derivative

The picture shows the routed derivative: the segment SRAMs stacked in the
north-east corner with their pin channel between them, u_desc in the
north-west corner, the calibration SRAMs either side of the DAC window, and
no signal wire over any SRAM.

The figures below come from ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit 8f453fa, which rebuilt and signed off releases 1.0
to 1.4, then built, signed off and checked the derivative, and found the 1.0
to 1.4 DEF and GDS equal to the released files byte for byte, in 141 minutes
30 seconds (record r17). All six are recorded in runs/signoff.csv. The
derivative's DEF from that checkout equals the working build's. ``signoff
run signoff/awg_m4.toml --release`` on a clean checkout of commit 3796df3,
which holds the record, with that layout, gave SIGNOFF PASS with 32 checks,
record 18 of 18 and nothing pending, in 8 minutes 21 seconds, and ``signoff
lock`` passed. Release 1.5 is tagged awg-1.5.

==============================  ================================  ===================================  ===========================
Target                          Specification                     Measured                             Run
==============================  ================================  ===================================  ===========================
clk_core setup, slow, OCV       8.680 ns, slack >= 0              +1.796 ns, TNS 0                     sign-off
clk_axi, shift mode setup       17.360 ns, 40 ns                  met; shift +10.108 ns                sign-off
Hold, slow and fast             slack >= 0                        +0.370 ns slow, +0.139 ns fast       sign-off, both modes
Port budgets                    4.3, 3.9, 3.5, 7.8 ns             met, port skew 0.132 ns              sign-off
Die area                        at most 1,790,000 um2 (goal)      1,754,035 um2, 1.6:1                 sign-off goals
Starting utilization            53 %, band 51 to 55 %             52.89 %; routed 57.4 %               floorplan report
Static IR drop                  2 % per rail, 1 % for the block   0.12 % on VDD, 0.09 % on VSS         sign-off
Strobe to zone 0's first code   <= 26 cycles, fixed               17 cycles in every frame, RTL,       sign-off bench, m4-latency
                                                                  synthesized and final netlists
Stage balance, routed           each stage within 1.3 ns          0.673 ns (2.432 to 3.105 ns)         m4-route-report
Throughput                      one code per cycle                1.0000 on the workload               sign-off bench
Power on the workload, typical  at most 26.8 mW (goal)            19.31 mW (1.4: 24.05 mW)             sign-off power
Power on the frames run         beside the goal, no target        24.81 mW (1.4: 35.52 mW)             m4-frames-power
Cells                           ceiling 52,000                    18,681 synthesized (r02 at           sign-off size
                                                                  MODES = 4: 18,567); 25,744 placed
Clock slew, skew                at most 150 ps at every pin       64 ps; skew 0.247 ns                 sign-off clocks
DRC, LVS, antennas, router      no violation, no waiver           0, pass, 0, 0                        sign-off
Stricter antenna deck           no marker                         0 markers                            m4-antenna-strict
Equivalence                     layout equals the patched RTL     EQUIVALENT; equiv and rtl pass       m4-routed-equivalence
Coverage, mutants               100 %; 85 % and 70 % of a draw    100 %; 30 of 30, 19 of 20            sign-off
Scan shift, reset               every chain; outputs known        8 chains, 3,315 flops; 11 outputs    m4-scan-shift-final,
                                                                  known from cycle 2                   m4-reset-xcheck
Sign-off                        SIGNOFF PASS                      SIGNOFF PASS, 31 checks              make signoff
==============================  ================================  ===================================  ===========================

Closed in release 1.5: the four-mode derivative, planned and reviewed
before its floorplan was fixed, with its floorplan chosen by placed trials,
its stage cut set from the first placement's stage report, and its layout,
views, latency, scan, reset, equivalence and antenna checks; release 1.4's
open ENDED cases (ends at each synchronizer edge, a clear between two ends
of one frame, and its survivors), run on 1.4 and on the derivative; the
stricter antenna deck and the pin access check on 1.4, now make targets;
and the released 1.0 to 1.4 layouts compared with their digests.

Still open:

* The derivative's stage balance rests on three layout settings of its own
  (repair after the tree to a 1.9 ns margin, 2.0 ns of synthesis margin on
  the compound adds, placement density 0.50), found on one placement seed
  each; its routed spread moved from 0.673 to 1.220 ns between placements
  that differed only by a few microns of pins (record r16).
* The proof that the derivative's stage cut keeps 1.4's codes was run once
  outside make; the bench and the equivalence of the layout with the
  patched RTL stand for it in make.

7. Release 1.6: scan test of the parts in production
=====================================================

Release 1.6 gives each part in production its stuck-at test as released: a
timed capture mode, a capture simulation of its final netlist, and a
pattern set with its measured coverage, handed off as a view (awg
specification, section 15; awg design review, section 9). Mode capture
has its own constraints, constraints/awg_capture.sdc, and the locked
capture limits are included in each part's configuration after its own.
The grade and the derivative met capture on their released layouts and
keep them. Release 1.4 missed capture hold at the fast corner by 0.094 ns
on one scan enable (record r18), so the product of release 1.6 is a change
in metal on the routed 1.4 database: two pairs of 1.3's spare inverters
ahead of that pin, signed off as awg_lp_scan, frozen against 1.4's base
layers. awg_lp_eco stays as released and lists the miss as pending, so its
verdict is SIGNOFF OPEN. ``make scan-eco-TARGET`` makes the change and its
checks in build/scan_eco, and ``make scan-test`` the capture simulation,
the pattern views and the coverage runs of the three parts (record r19).

The figures below come from ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit cd0a2a2, in 193 minutes 29 seconds, which rebuilt
and signed off releases 1.0 to 1.5, made and signed off the change, ran
the scan test and found the 1.0 to 1.4 DEF and GDS equal to the released
files byte for byte (record r20). The change's DEF and GDS and the
derivative's from that checkout equal the working build's, and the
derivative's equal those of 1.5's record run. ``signoff run --release``
of awg_lp_scan, awg_144 and awg_m4 on a clean checkout of commit 419737b,
which holds the record, with those layouts, gave SIGNOFF PASS with 32, 31
and 32 checks, record 18 of 18 and nothing pending, and ``signoff lock``
passed. Release 1.6 is tagged awg-1.6.

=============================  ==================  ===============  ===============  ========================
Figure                         Product (1.6)       Grade            Derivative       Run
=============================  ==================  ===============  ===============  ========================
Capture setup, slow and fast   +9.793, +13.585 ns  +10.983,         +10.108,         sign-off, r20
                                                   +14.026 ns       +13.690 ns
Capture hold, slow and fast    +0.395, +0.074 ns   +0.365,          +0.321,          sign-off, r20
                               (1.4: -0.094 ns)    +0.011 ns        +0.011 ns
Func setup, hold fast          +1.211, +0.117 ns   +0.128,          +1.796,          sign-off, r20
                               (1.4: +1.218,       +0.125 ns        +0.139 ns
                               +0.113 ns)
Capture simulation             65 patterns, pass   65, pass         65, pass         make capture-parts
Test coverage (Wilson low)     97.56 % (96.78 %)   97.23 %          98.58 %          make scan-test, r19,
                                                   (96.41 %)        (97.95 %)        r20
Fault coverage                 95.95 %             96.50 %          97.15 %          make scan-test, r19
Patterns, tester time          1,251, 24.69 ms     1,189, 23.32 ms  1,208, 21.52 ms  make scan-test, r19
Change in metal only           9 masks             layout of 1.2    layout of 1.5    sign-off frozen,
                                                                                     scan-eco-masks
Sign-off (record run)          PASS, 31 checks     PASS, 30         PASS, 31         make signoff
Release run                    PASS, 32 checks     PASS, 31         PASS, 32         --release, r20
=============================  ==================  ===============  ===============  ========================

The product's change uses four of 1.3's spare inverters and changes nine
masks, Metal1 to Metal5 and Via1 to Via4, with 0 cells added, removed,
resized or moved and 7 nets rerouted. Its workload power stays at
24.05 mW. Its routed equivalence, scan shift, reset check, views and
endpoint classes pass in make scan-eco-checks.

Closed in release 1.6: mode capture timed on the three parts and met, the
product by a change in metal; the capture simulation of each final netlist
with the SRAM wrappers; pattern views built by make; the coverage of each
part on 2,000 faults drawn with the specification's seed, above the bar;
the derivative's stage cut proved in make; and the released 1.0 to 1.4
layouts compared with their digests.

Still open in release 1.6:

* Release 1.4 as released (awg_lp_eco) misses capture hold at the fast
  corner by 0.094 ns and is SIGNOFF OPEN; only the 1.6 change mends it.
* The grade and the derivative keep 0.011 ns of capture hold at the fast
  corner on scan_en's branches into the clk_axi domain.
* make signoff runs neither the latency check nor the stricter antenna
  deck on the 1.6 change's final netlist and GDS. Run once by hand on the
  record checkout, they gave 20 cycles in 150 frames and no marker (record
  r20).
* The SRAM wrappers leave a word known when a write with an unknown
  enable meets a certain write at the same edge, a case that awg's wiring
  never gives.
* The capture simulation compares unloads only and never pulses a reset in
  place of a capture edge, and its prediction never knows SRAM read data.
* Eleven of the product's undetected faults have no one-edge test from a
  scan load, among them the stuck-at-1 at the output of clock leaf
  clkbuf_leaf_18_clk_core, and five more had proofs that aborted.
* The ENDED cases of 1.4 and the derivative still run outside the sign-off
  command.

8. Release 1.7: the deep-memory derivative
==========================================

Release 1.7 is the product's function with twice the segment memory and
twice the descriptor memory, for traps with longer transport sequences:
2,048 segments in two 1024x64 SRAMs and 512 descriptors in one 512x32, on
a die of 2,092.80 x 1,307.88 um (awg specification, section 16; awg design
review, section 10). Its function is release 1.4's at MODES = 7, built
anew from synthesis of the 1.4 sources with the derivative's patches in
deep/. Segment numbers grow to 11 bits and primitive numbers to 9, the
descriptor's base counts pairs of segments, primitive bit 8 is PUSH [26],
the descriptor and segment windows end at 0x17FC and 0x7FFC, and CONFIG
reads 0x01042047 (awg interface, section 3). The floorplan keeps the
product's arrangement, chosen over u_desc in the second tier by placed
trials, and the segment SRAMs' clocks are taken 0.65 ns ahead of the
register mean (records r21 and r22). Every flop is on a scan chain.
signoff/awg_deep.toml signs it off with the locked limits and the capture
limits, frozen against 1.4's ports and pin order. ``make deep-TARGET``
makes its steps and checks in build/deep.

.. image:: images/awg_deep_routed.png
   :width: 600px
   :alt: routed deep-memory derivative

The picture shows the routed derivative: the two 1024x64 segment SRAMs in
the north corners with the AXI window between them, the event bus band
across the die below them, the calibration SRAMs in two tiers, u_desc
turned in the south-west corner, and no signal wire over any SRAM.

The figures below come from ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit 42abfb1, which rebuilt and signed off releases 1.0
to 1.6 in three lanes side by side, built, signed off and checked the
derivative, ran the scan test of the four parts, and found the 1.0 to 1.6
DEF and GDS equal to the released files byte for byte, in 132 minutes 58
seconds (record r23). The derivative's DEF and GDS from that checkout equal the working
build's. ``signoff run signoff/awg_deep.toml --release`` on a clean
checkout of commit 9733b10, which holds the record and the splice case of
section 11.6 of the verification notes, with the derivative built there
anew to the same DEF and GDS, gave SIGNOFF PASS with 32 checks, record 18
of 18 and nothing pending, in 19 minutes 19 seconds, and ``signoff lock``
passed. Release 1.7 is tagged awg-1.7.

==============================  ================================  ===================================  ===========================
Target                          Specification                     Measured                             Run
==============================  ================================  ===================================  ===========================
clk_core setup, slow, OCV       8.680 ns, slack >= 0              +1.056 ns, TNS 0                     sign-off
clk_axi, shift mode setup       17.360 ns, 40 ns                  met; shift +10.478 ns                sign-off
Capture setup, slow and fast    40 ns, slack >= 0                 +10.478, +13.834 ns                  sign-off, mode capture
Hold, slow and fast             slack >= 0                        +0.397 ns slow, +0.123 ns fast,      sign-off
                                                                  every mode
Port budgets                    4.3, 3.9, 3.5, 7.8 ns             met, port skew 0.115 ns              sign-off
Segment read, inputs, read      slack >= 0                        +1.003, +1.199, +2.185 ns after      record r21
hold                                                              the tree at 0.65 ns advance
Die area                        at most 2,860,000 um2 (goal)      2,737,131 um2, 1.6:1                 sign-off goals
Starting utilization            53 %, band 51 to 55 %             53.12 %; routed 56.4 %               floorplan report
Static IR drop                  2 % per rail, 1 % for the block   0.092 % on VDD, 0.080 % on VSS       sign-off
Strobe to zone 0's first code   <= 26 cycles, fixed               20 cycles in every frame, RTL,       sign-off bench, deep-latency
                                                                  synthesized and final netlists
Stage balance, routed           each stage within 1.3 ns          0.758 ns (2.513 to 3.271 ns);        deep-route-report,
                                                                  0.921 ns on placement seed 2         deep-second-placement
Throughput                      one code per cycle                1.0000 on the workload               sign-off bench
Power on the workload, typical  at most 26.8 mW (goal)            25.49 mW (product: 24.05 mW)         sign-off power
Power on the frames run         beside the goal, no target        37.60 mW (product: 35.52 mW)         deep-frames-power
Cells                           ceiling 60,000                    23,246 synthesized (product          sign-off size
                                                                  23,094); 31,306 placed
Clock slew, skew                at most 150 ps at every pin       63 ps; skew 0.191 ns                 sign-off clocks
DRC, LVS, antennas, router      no violation, no waiver           0, pass, 0, 0                        sign-off
Stricter antenna deck           no marker                         0 markers in 31 categories           deep-antenna-strict
Equivalence                     layout equals the patched RTL     EQUIVALENT; equiv and rtl pass       deep-routed-equivalence
Coverage, mutants               100 %; 85 % and 70 % of a draw    100 %; 30 of 30, 19 of 20;           sign-off, ten draws
                                                                  seeds 2 to 10 pass
Scan shift, reset               every chain; outputs known        8 chains, 3,742 flops; 11 outputs    deep-scan-shift-final,
                                                                  known from cycle 2                   deep-reset-xcheck
Capture simulation              no mismatch                       65 patterns, 225,920 bits            capture-deep
Stuck-at test coverage          Wilson lower end >= 95 %          98.17 % (97.48 to 98.68 %)           atpg-deep
Sign-off                        SIGNOFF PASS                      SIGNOFF PASS, 30 checks               make signoff
Release run                     SIGNOFF PASS, nothing pending     SIGNOFF PASS, 32 checks               --release
==============================  ================================  ===================================  ===========================

Closed in release 1.7: the deep-memory derivative, planned and reviewed
before its floorplan was fixed, with its floorplan chosen by placed
trials, its clock advance set from the per-class slack of the first
placement, its stage spread shown on two placements, its layout, views
with mode capture's constraints, scan test, latency, reset, equivalence
and antenna checks; make signoff in three lanes side by side, with the
scan test of the four parts; the 1.6 change's latency and stricter
antenna checks in make; and the released 1.0 to 1.6 layouts compared with
their digests.

Still open:

* The record checkout stood outside the folder of the locked files, so
  the record run's lock check was not applicable and each configuration
  counts one check fewer there; the release run and ``signoff lock`` ran
  it (record r23).
* The splice case for the survivor of mutant draw 9 came after the record
  run started, so the record's bench ran without it; the release run and
  the working build ran it. The draws of seeds 2 to 10 ran on the working
  build only, and no draw reached the base doubling, CONFIG, PUSH bit 26
  or the descriptor window, which the faults of the sign-off and the
  model tests stand for.
* The power budget holds on the derivative's workload (frames in 42.4 %
  of the cycles) and up to about 46 % frames. Its frames run (frames in
  72.2 % of the cycles) reads 37.60 mW, and back-to-back frames are
  estimated at about 49 mW (awg integration, section 6.1).
* An access every cycle to the 1024x64 and 512x32 macros at 8.680 ns
  rests on the kit's Liberty alone, which gives no minimum cycle time.
* Two survivors of draw 10 in the calibration sum are caught only by the
  ENDED carry case, outside the twelve runs of the sign-off bench. Three
  survivors of the draws of seeds 14 to 16 (a carry bit of Horner stage
  1's tree and two stuck bits of the calibration sum's tie detection) are
  real faults with no case in the check yet (verification notes, section
  11.7).
* The held lanes case of PUSH_START_LO and the slot pops case came after
  the record run; the release run holds the slot pops case only, and the
  working build's bench, coverage and default draw pass with both.

9. Release 1.8: views of every mode, the extra bench and pattern views
======================================================================

Release 1.8 closes three gaps of the four parts in production and changes
no layout (awg specification, section 9.4; awg design review, section
11). Chip integration times and tests the block in func, shift and
capture, so each part's view set now holds the constraints of all three
modes and Liberty models of each mode at both corners, six a part
(integration notes, section 16). The real faults that release 1.7's
mutant draws left in the Horner and calibration adders get runs of their
own, which with the ENDED sets form an extra bench of each part beside
the design's twelve runs (verification notes, section 12). Each part's
pattern view, which goes to the tester, is now simulated whole on its
final netlist with the kit's cell models (integration notes, section
7.2). The product (awg_lp_scan, layout 1.6), the grade (awg_144, 1.2) and
both derivatives (awg_m4, 1.5, and awg_deep, 1.7) keep their DEF, GDS and
released views byte for byte, as runs/released.sha256 now shows for the
views and pattern views too.

The figures below come from ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit 2363221 beside the locked files, with an
empty HOME (record r25), and from the development runs of record r24 on
the 1.7 record build. The record run rebuilt and signed off releases 1.0
to 1.7 in three lanes, ran the scan test, the pattern-view simulation and
the extra bench's mutated copies of the four parts, and found every
layout, view and pattern view equal to its digest, in 117 minutes 31 seconds.
``signoff run signoff/NAME.toml --release`` on a clean checkout of commit
86b50d4 gave each part SIGNOFF PASS with nothing pending, and ``signoff
lock`` passed. Release 1.8 is tagged awg-1.8.

==============================  ================================  =====================================  ===================
Target                          Specification                     Measured                               Run
==============================  ================================  =====================================  ===================
Views of tag awg-1.7            rebuild byte for byte             41 view files and 4 pattern views      r24
                                                                  equal; digests added
Layouts, views as released      byte for byte                     61 of 61 digests equal                 check-released, r25
Models a part                   func, shift, capture at slow and  6 on each part, func models as         views, r25
                                fast                              released
Test-mode arcs                  setup and hold on free inputs,    present; none on scan_en, test_mode    read-back, r25
                                every output; none on held        in shift, test_mode in capture
                                inputs
Reset ports in test modes       recovery bound, no removal        16 ns recovery on each, no removal     read-back, r25
Models against flat timing      inputs within 10 ps, outputs      inputs at most 8.9 ps but one, 11.8    model-compare, r25
                                only pessimistic                  ps listed; outputs 5.0 to 68.7 ps
                                                                  pessimistic
Faulted views and models        each refused on its fault         14 read-back and 3 comparison faults   test-check-views,
                                                                  refused                                test-model-compare
Survivors of draws 10, 14 to    caught by a run                   5 of 5 caught on the deep-memory       r24, r25
16                                                                derivative's draws
Mutated copies                  each fails its own run            on all four parts, from both starts    extra-survivors,
                                                                                                         r25
Coverage with the extra bench   90 % (bar)                        100 % lines and branches, four parts   sign-off, r25
Pattern views in simulation     no bit different                  1,189 to 1,251 patterns a part, none   pattern-sim, r25
                                                                  different
Outputs of random patterns      no bit different                  13,182 to 14,196 output bits a part    capture-PART, r25
Sign-off                        SIGNOFF PASS                      the four parts PASS with 31, 30, 31    make signoff, r25
                                                                  and 31 checks; awg_lp_eco OPEN
Release runs                    SIGNOFF PASS, nothing pending     PASS with 32, 31, 32 and 32 checks,    --release, r25
                                                                  record 18 of 18
CI                              near 20 minutes alone             15 minutes 4 seconds, 36 steps         .ci/run, r25
==============================  ================================  =====================================  ===================

Closed in release 1.8: the test-mode views of the four parts with their
read-back, faults and comparison with flat timing in every mode and
corner; the digests of every view and pattern view of tag awg-1.7 in the
released digests; the five real survivors of the 1.7 draws, each caught
by a run of the extra bench; the ENDED cases counted by the coverage and
mutant checks; the pattern views simulated on the final netlists, and the
random patterns' outputs compared with the RTL; the pattern generator's
masked writes made to follow the kit's model, and its reads under an
unknown write enable made unknown; and a record run beside the
locked files, so that every configuration counts its lock check.

Still open:

* The extra bench counts for coverage and mutants in make signoff and CI
  but not at a release, and the command's bench check and gate-level runs
  take the twelve runs alone (verification notes, section 12.6).
* The deep-memory derivative's axi_awaddr[13] reads 11.8 ps pessimistic at
  the slow corner in its released func model and in both test-mode models,
  1.8 ps beyond the comparison's 10 ps, and is listed with a bound of its
  own (integration notes, section 16.3).
* The recovery bound in the test-mode models is the constraints' 16 ns,
  set by the view script, and no flat timing reads it back; the block's
  sign-off closes the bound itself.
* The pattern generator's fix of masked writes came after the record run
  started, so that run generated the pattern views with the old program;
  the four views regenerate byte for byte with the fix (record r24).
* A write with an unknown read enable changes only its own word in the
  pattern generator and makes the whole array unknown in the capture
  simulation's wrapper; only a faulty machine meets it, and the generator
  is the less pessimistic there (atpg/README.rst, Limits).

10. Release 1.9: core accesses stalled for the whole core reset
================================================================

Release 1.9 mends one fault of every part in production. A PUSH,
QUEUE_COMMIT, descriptor or segment access offered around the start of a
core reset could be handshaken one or two clk_core cycles after the core
domain had entered reset, and was then answered SLVERR, where the
interface asks for a stall until the core leaves reset (awg specification,
section 17). The core domain now takes its reset two clk_core edges after
its synchronizer, and the AXI slave decides a core access on the
synchronizer's output, so no such access is handshaken while the core
domain is in reset; in scan capture the readies are gated with the reset
pin. The core domain enters and leaves reset at F + 3 and R + 3
(specification, section 2.2). Each part is laid out anew from synthesis
on its own floorplan, footprint and pins (record r26), and the routed
stage balance is now a failing check of every part. The ECO layouts of
releases 1.1, 1.4 and 1.6 and their scripts leave make signoff and CI.

The figures below come from ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit 481209f beside the locked files, with an empty
HOME (record r27), which built the four parts and the previous layouts
that their frozen checks read, signed off and checked each part, ran its
scan test and pattern-view simulation, and found the rebuilt earlier
layouts equal to their digests, in 109 minutes 37 seconds. ``signoff run
signoff/NAME.toml --release`` on a clean checkout of commit 6f34d74
(e73b209 for the four-mode derivative) gave each part SIGNOFF PASS with
nothing pending, and ``signoff lock`` passed. Release 1.9 is tagged
awg-1.9.

The next table gives the targets of release 1.9 on the product, the
grade, the four-mode and the deep-memory derivative, in that order.

==============================  ================================  =====================================  ===================
Target                          Specification                     Measured                               Run
==============================  ================================  =====================================  ===================
Core access during core reset   no handshake at F + 4 to R + 3,   none on the four parts; the case       bench (transfer),
                                none with rst_core_n low in       fails on the RTL before the change     r27
                                capture
Reset edges                     core domain in reset from F + 3   event bus cleared at exactly F + 3     bench, r27
                                to R + 3                          to R + 4
clk_core setup, slow, OCV       slack >= 0 at 8.680 ns (grade     +1.698, +0.100, +1.621, +0.949 ns      sign-off, r27
                                6.944 ns)
Hold, slow and fast, func       slack >= 0                        +0.409/+0.125, +0.403/+0.132,          sign-off, r27
                                                                  +0.396/+0.139, +0.371/+0.141 ns
Capture setup, hold             slack >= 0                        +6.784/+0.125, +6.882/+0.132,          sign-off, r27
                                                                  +6.676/+0.139, +6.923/+0.141 ns
Routed stage spread             within 1.3 ns                     0.904, 0.823, 0.710, 0.982 ns          stage-spread, r27
Starting utilization            53 %                              53.11, 53.05, 52.89, 53.15 %           floorplan, r27
Static IR drop                  2 % per rail                      0.115, 0.164, 0.128, 0.116 %           sign-off, r27
Strobe to zone 0's first code   <= 26 cycles, fixed               20, 20, 17, 20                         latency, r27
Power on the workload           26.8 mW (goal)                    24.20, 35.47, 19.24, 25.05 mW          sign-off, r27
Footprint and pins              as the previous release           4 of 4 frozen items on each part       sign-off, r27
DRC, LVS, antennas              no violation                      0, pass, 0 on each part                sign-off, r27
Coverage                        90 % lines and branches           100 % on each part                     sign-off, r27
Stuck-at test coverage          Wilson lower end >= 95 %          97.43, 96.75, 97.71, 97.60 %           atpg-PART, r27
Pattern views in simulation     no bit different                  1,192, 1,290, 1,206, 1,343 patterns    pattern-sim, r27
Models against flat timing      inputs within 10 ps               3.5, 8.3, 3.9, 10.0 ps                 model-compare, r27
Sign-off                        SIGNOFF PASS                      PASS with 31, 30, 31 and 31 checks     make signoff, r27
Release runs                    SIGNOFF PASS, nothing pending     PASS with 32, 31, 32 and 32 checks,    --release, r27
                                                                  record 18 of 18
CI                              near 20 minutes alone             35 of 35 steps in 921 s, alone         .ci/run, r27
==============================  ================================  =====================================  ===================

Closed in release 1.9: no core access is handshaken while the core domain
is in reset, in mode func on both phases of F and in scan capture, with a
case of its own in each part's bench that fails on the RTL before the
change; the routed stage balance held to 1.3 ns on every part, by a step
of each part's checks that fails above it; the product's capture hold and
the placement of 1.4's four flops on the scan chains, since the product
is laid out anew; and the grade's own routed report, which now times its
func mode at 144 MHz rather than the product's clock.

Still open:

* The stall case runs inside each part's transfer run, at the minimum
  reset length only, and the ENDED core sweep no longer reaches offsets
  -3 and -4 (verification notes, section 13.2).
* The test-mode path from rst_core_n through the ready gate has no arc in
  the test-mode models; its 24 ns bound is closed by the block's
  sign-off (integration notes, section 17).
* The deep-memory derivative's func and test-mode models read
  axi_awaddr[10]'s setup 10.0 ps pessimistic at the slow corner, exactly
  the comparison's bound, which it meets with no margin.
* Each part's layout, stage spread and setup rest on one placement. Only
  the deep-memory derivative is also made on a second seed (make
  stall-deep-second-placement). The grade keeps +0.100 ns of setup at
  sign-off, with the ECO stage's repair aiming at 0.20 ns.
* The power estimates at back-to-back frames rest on the frames runs of
  the earlier layouts; release 1.9 ran the four-mode derivative's frames
  run again (24.68 mW against 24.81 mW) but not the product's or the
  deep-memory derivative's (integration notes, section 6.1).
* The extra bench counts for coverage and mutants in make signoff and CI
  but not at a release (verification notes, section 12.6).
* The recovery bound in the test-mode models is the constraints' 16 ns,
  set by the view script, and no flat timing reads it back.
* A write with an unknown read enable changes only its own word in the
  pattern generator and makes the whole array unknown in the capture
  simulation's wrapper (atpg/README.rst, Limits).

11. Open in every release
=========================

The points below hold for every release, the four parts in production
among them.

* The drop is read with the supply fed where assumed chip TopMetal2 straps
  cross the block's straps (awg integration, section 6), not at real bumps.
* The stricter KLayout antenna deck found nothing on the 1.0, 1.1, grade and
  product GDS when it was run by hand (records r04, r06, r09 and r11). make
  signoff runs it on the four 1.9 parts, and on 1.4 the worst ratio at half
  the limits was 199.7 against 200 (record r14), so a small margin.
* The func models read the reset ports' bound 0.3 to 1.24 ns optimistic,
  which is why the comparison leaves the resets out, and the views of 1.0
  to 1.4 cover mode func only; the hand-off SPEF comes from the flow's own
  extraction, about 2 % above sign-off's (awg integration, sections 3 and
  16).

12. Building
============

The project needs the IHP SG13G2 kit at $PDK_ROOT, the IHP platform of
OpenROAD-flow-scripts at $FLOW_HOME, OpenROAD, KLayout, Verilator, Python 3
and the sign-off command ``signoff``. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are listed in
the tool notes in tools/ (Tools of the awg flow).

==============================  ===================================================
Command                         Result
==============================  ===================================================
``make ci``                     the CI checks, closing with a count of passed steps
``make synth``                  the synthesized netlist, build/flow/synth/awg.v
``make place``                  the placed design, build/flow/place/5_place.def
``make report``                 placed timing and the stage slack of both modes
``make final``                  the routed block, ECO stage and GDS, build/flow/final
``make views``                  the hand-off views, build/flow/views
``make check-views``            each view read back by the tool that takes it
``make model-compare``          the Liberty models against flat timing
``make signoff``                the parts' sign-off, views, own checks and scan test
``make picture-routed``         the layout picture
``make latency``                the latency check on the RTL
``make eco-src``                the patched sources of 1.1, build/eco/src
``make eco-layout``             the 1.1 layout from the routed 1.0 one, build/eco/final
``make eco-equivalence``        the 1.1 layout proved equal to the patched RTL
``make eco-signoff``            the 1.1 sign-off and the own checks on its layout
``make eco-views``              the 1.1 views, read back, build/eco/views
``make pin-access``             the LEF's pins routed in a trial top
``make picture-eco``            the picture of the 1.1 gates
``make grade-budget``           1.1 timed class by class at the grade's clocks
``make g144-final``             the grade's routed layout and GDS, build/g144/final
``make g144-signoff``           the grade's sign-off and the own checks on its layout
``make g144-views``             the grade's views, build/g144/views
``make lp-final``               the product's routed layout and GDS, build/lowpower/final
``make lp-signoff``             the product's sign-off and the own checks on its layout
``make lp-views``               the product's views, build/lowpower/views
``make lp-shadow``              the product's RTL against 1.1's, every bench run
``make lp-measures``            each power measure built and priced at global route
``make ended-layout``           the 1.4 change on the routed product, build/ended/final
``make ended-signoff``          the 1.4 sign-off and the own checks on its layout
``make ended-views``            the 1.4 views, build/ended/views
``make ended-compare``          the 1.4 RTL against 1.3's, every bench run
``make ended-masks``            the mask layers that differ between 1.3 and 1.4
``make frames-power``           1.1, 1.3 and 1.4 priced on the frames run
``make ended-antenna``          the stricter antenna deck on 1.4, with its fault test
``make ended-cases``            release 1.4's ENDED cases near resets and clears
``make m4-final``               the derivative's routed layout and GDS, build/m4/final
``make m4-signoff``             the derivative's sign-off and its own checks
``make m4-views``               the derivative's views, build/m4/views
``make m4-report``              the derivative's placed timing, stage and path slack
``make m4-ended-cases``         the ENDED cases on the derivative
``make m4-cut-proof``           the derivative's stage cut proved at MODES = 4 and 7
``make scan-eco-layout``        the product's capture hold change, build/scan_eco
``make scan-eco-signoff``       the change's sign-off and its own checks
``make deep-final``             the deep derivative's routed layout and GDS, build/deep/final
``make deep-signoff``           the deep derivative's sign-off and its own checks
``make deep-views``             the deep derivative's views with mode capture's SDC
``make deep-second-placement``  the deep derivative routed on placement seed 2
``make deep-ended-cases``       the ENDED cases on the deep derivative
``make views-modes``            test-mode models of the routed 1.0 block, on their own
``make extra-vectors``          the extra bench's vectors of the four parts
``make extra-survivors``        each survivor in a copy of each part's RTL
``make pattern-sim-parts``      each part's pattern view on its final netlist
``make capture-parts``          the capture simulation of the four parts
``make atpg-parts``             each part's pattern view and its coverage run
``make scan-test``              both, the SRAM model comparison and self-tests
``make check-released``         the rebuilt layouts and views against their digests
``make stall-src``              the 1.9 copies of the four parts, build/stall/PART/src
``make stall-PART-final``       a 1.9 part's routed layout and GDS (PART is product,
                                g144, m4 or deep)
``make stall-PART-signoff``     a 1.9 part's sign-off and its own checks
``make stall-PART-views``       a 1.9 part's views, build/stall/PART/views
``make stall-PART-checks``      a 1.9 part's own checks, the stage spread among them
``make stall-PART-function``    a 1.9 part's bench, coverage and mutants, no layout
==============================  ===================================================

``make signoff`` makes the sources, the 1.9 copies among them, and the
extra bench's vectors, then runs three lanes side by side at
``SIGNOFF_THREADS`` (5) each: the product; the deep-memory derivative; and
the grade followed by the four-mode derivative. For each part it builds
the previous layout that the part's frozen check reads, lays the part out
from synthesis, runs the whole sign-off and the project's own checks on
it, the routed stage spread among them, and then the capture simulation,
the coverage run and the simulation of its pattern view. The SRAM model
comparison, the scan test's self-tests and the extra bench's mutated
copies follow, and the rebuilt previous layouts are compared with their
digests. ``SIGNOFF_ARGS`` passes ``--record`` or ``--release`` to the
sign-off command, and ``STALL_SIGNOFF_ARGS`` to the four 1.9 runs alone.

The targets of releases 1.0 to 1.8 stay in the tree and are no longer
part of make signoff or CI: ``make final`` and ``make views`` build the
1.0 layout and its views, ``make eco-layout`` the 1.1 change on it,
``make g144-final`` the 1.2 grade, ``make lp-final`` the 1.3 product,
``make ended-layout`` the 1.4 change, ``make m4-final`` and ``make
deep-final`` the derivatives of 1.5 and 1.7 and ``make scan-eco-layout``
the 1.6 change, each signed off by its configuration in signoff/. They
rebuild as released at their tags, tag awg-1.8 (commit e30fd78) for the
layouts of 1.0 to 1.7 with their 1.8 views.

The folders of the tree hold the files below.

===================  =====================================================
Folder               Contents
===================  =====================================================
rtl/                 the RTL, one module per file, top awg.v
tb/                  the self-checking testbench, scan and reset benches
model/               the reference model and the vector generator
tests/cases/         generated vectors and the bad inputs of the checks
tests/faults/        faults planted by the 1.1 sign-off and the shadow compare
eco/                 the 1.1 patches, the change's layout script and settings
lowpower/            the product's power patches, applied after the 1.1 patches
ended/               the 1.4 patches, the change's layout script and settings
m4/                  the derivative's patches, floorplan, row check and settings
deep/                the deep derivative's patches, floorplan, settings and rules
scan_eco/            the 1.6 capture hold change's layout script and settings
stall/               the 1.9 patches, layout settings and build rules
capture/             the capture simulation, its benches and SRAM wrappers
atpg/                the pattern generator and fault simulator of the scan test
constraints/         the SDC of modes func, shift and capture, and the
                     grade's func SDC
flow/                the layout stages, the views, their settings and the
                     grade's and product's settings
tools/               tool commands, the synthesis script and tool notes
scripts/             the project's own checks
signoff/             the sign-off configurations of every release, the
                     locked limits and the chip's supply feed points
doc/                 specification, interface, integration, verification,
                     review and releases
runs/                the table of runs, the record of each and the digests
                     of the released layouts
===================  =====================================================
