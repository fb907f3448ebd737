=============================================
r12: the release 1.4 change on the 1.3 layout
=============================================

The ENDED change was made six times on the routed, filled database of the
product (build/lowpower/route/9_fill.odb, whose DEF and GDS equal release
1.3's), runs 19 to 24 of the run list, each by make ended-layout at eight
threads. Each run synthesized the patched RTL as 1.3 was, mapped the
difference onto the spare cells (scripts/eco_patch.py) and made, routed and
checked the change (ended/layout.tcl). The script and the stage take
about 25 seconds together.

1. Difference of the netlists
=============================

Synthesis of the patched sources gave 23,094 cells in the sign-off count
(1.3: 23,081) and 3,716 registers. The difference against 1.3's routed
netlist is four new registers (u_seq.ended_hold, u_seq.ended_event,
u_axi.irq_status[2], u_axi.irq_enable[2]) and two changed ones (u_axi.irq,
u_axi.axi_rdata[2]). Their cones hold 24 gates of the new netlist above the
cut at 1.3's nets, mapped onto 44 spare gates.

2. Runs
=======

The table gives the flow's own timing after each run, from its extraction,
and sign-off's where it was run on the result.

===  ==============================================  =========  =========  ==============================
Run  Change                                          Setup      Hold fast  Outcome
===  ==============================================  =========  =========  ==============================
19   every net of equal signature reused             +1.418     +0.056     equiv fails on 3 registers
20   only nets proved equal reused                                         stopped: _02050_ at 8 loads
21   nets at the fanout limit not reused             +1.430     -0.067     hold miss at irq_status[2]
22   spare inverter pairs for hold                   +1.428     +0.142     sign-off: skew 0.702 ns
23   new flops on leaf nets only                     +1.416     +0.070     one pair; skew 0.559 ns
24   leaves at the common depth of the tree          +1.416     +0.134     no pair; skew 0.178 ns
===  ==============================================  =========  =========  ==============================

Run 19 took every net of 1.3 whose random signature and support matched a
net of the new cone. Decodes of one 14-bit address value are 0 on nearly all
random vectors, so the decode of ZONE_STATUS's address stood in for that of
EARLY_COUNT's, among others. The ECO stage picked the nearest of the matches, and
sign-off's equiv check found u_axi.irq_enable[2], u_axi.irq_status[2] and
u_axi.axi_rdata[2] differing from the patched RTL. Since run 20 a net is
reused only where enumeration of its support, or from run 24's script a SAT
proof above 20 variables, shows it equal. Run 20 then found the one proved
decode net already at 8 loads, and run 21 reuses no net at the limit, which
takes the cut one level deeper at the cost of three gates.

Run 21 missed hold by 0.067 ns at the fast corner from ended_event to
irq_status[2], where the clocks' inter-clock uncertainty of 0.35 ns meets a
path of three cells in neighbouring groups. Run 22 put two spare inverter
pairs ahead of irq_status[2]'s D pin, and sign-off passed its logic, timing,
layout and deck checks. Its clock skew read 0.702 ns, since ended_hold's
clock pin had gone on an upper branch of the tree that also drives six leaf
buffers and u_seg0's advanced clock. Run 23 accepts only nets whose loads
are all clock pins of registers or clock gates. ended_hold then sat on a
shallow leaf 0.27 ns ahead of ended_event's, which needed one inverter pair
and read 0.559 ns of skew. Run 24 takes only leaves at the depth that
clocks most of the domain's registers (depth 7 of clk_core, 6 of clk_axi),
and no new path needs a pair.

3. Run 24
=========

The change report (build/ended/route/10_eco.changes.rpt) gives the spares
used and left by type.

=========  ====  ====  ==============================================
Type       Used  Left  Groups
=========  ====  ====  ==============================================
sdfrbp_1   4     25    12 and 13 (clk_core), 19 and 20 (clk_axi)
nand2_1    23    35    10 to 15, 19 to 24 and 28
nor2_1     8     50    11, 13 and 21 to 23
inv_2      9     49    13, 14 and 21 to 23
a21oi_1    4     25    13, 14, 21 and 22
mux2_1     0     29
=========  ====  ====  ==============================================

All 48 used spares lie in groups 10 to 28, the rows of groups between the
segment SRAMs and the second tier, west of the die's middle, where u_seq
and u_axi sit. The 48 nets that the used spares drive run from 3.2 to 816.8
um, with a median of 209 um, about the lattice's pitch. The longest,
eco_n72, carries the NAND of the new status and enable bits to the gate
that ORs it into irq's next state. Every one of them uses Metal1 to Metal3,
and 38 also Metal4 or Metal5. The router moved 11 nets beside the 120 whose
pins changed, 131 rerouted in all, with 0 violations, 0 wiring faults and 0
antenna violations.

No new net passes within 21.6 um of a corner of the tier window, where 1.3
left Metal2 and Metal4 full. Two nets of 1.3 that the change reuses,
net8405 and net8273, already ran through the window from the calibration
logic south of the tier and were routed again with one more load north of
it. The corner report on the changed database reads the same full gcell
layers as 1.3's at each corner (51 at cal2 se, 57 at cal3 sw, 45 at cal2
ne, 53 at cal3 nw, none over).

4. Failures and what was not checked
====================================

Runs 19 to 21 failed as described. Bit 2 of the read data is rebuilt from
1.3's register decodes and register outputs (25 of the 44 gates), because
the new synthesis of that cone shares no net with the old one above the
decodes. An OR of the new term into the old D net would take about six
gates, and the script does not find that form. The worst setup path of
1.4 is therefore a new one, from u_seq.queue_held[2] to u_axi.axi_rdata[2],
at +1.218 ns at sign-off (record r13).

5. New nets of run 24
=====================

The table gives each net that a used spare drives, longest first, from the
change report of run 24. The register outputs carry their registers' names.

======================  ==========  ======================
Net                     Length um   Layers
======================  ==========  ======================
eco_n72                 816.8       M1, M2, M3, M4, M5
eco_n57                 631.3       M1, M2, M3, M4, M5
eco_n62                 607.6       M1, M2, M3, M4, M5
eco_n66                 605.7       M1, M2, M3, M4, M5
eco_n56                 603.3       M1, M2, M3, M4, M5
eco_n60                 601.0       M1, M2, M3, M4, M5
u_axi.irq_status[2]     418.3       M1, M2, M3, M4, M5
eco_n49                 410.0       M1, M2, M3, M4, M5
eco_n61                 406.9       M1, M2, M3, M4, M5
eco_n59                 405.8       M1, M2, M3, M4, M5
eco_n48                 405.2       M1, M2, M3, M4, M5
eco_n81                 403.0       M1, M2, M3, M4
eco_n75                 393.4       M1, M2, M3, M4, M5
eco_n78                 391.4       M1, M2, M3, M4, M5
eco_n43                 386.2       M1, M2, M3, M4, M5
eco_n42                 329.0       M1, M2, M3, M4, M5
eco_n41                 297.8       M1, M2, M3, M4
u_seq.ended_event       226.3       M1, M2, M3, M4
eco_n53                 216.6       M1, M2, M3, M4, M5
eco_n71                 214.5       M1, M2, M3, M4, M5
eco_n79                 213.1       M1, M2, M3, M4, M5
eco_n73                 211.8       M1, M2, M3, M4, M5
eco_n69                 210.5       M1, M2, M3, M4, M5
eco_n50                 210.0       M1, M2, M3, M4, M5
eco_n70                 208.3       M1, M2, M3, M4, M5
eco_n80                 208.0       M1, M2, M3, M4
eco_n55                 207.9       M1, M2, M3, M4, M5
u_axi.irq_enable[2]     206.6       M1, M2, M3, M4, M5
eco_n64                 205.6       M1, M2, M3, M4, M5
eco_n58                 204.5       M1, M2, M3, M4, M5
eco_n63                 204.5       M1, M2, M3, M4, M5
eco_n82                 204.3       M1, M2, M3, M4
eco_n74                 204.2       M1, M2, M3, M4
eco_n67                 203.8       M1, M2, M3, M4, M5
eco_n51                 202.4       M1, M2, M3, M4, M5
eco_n54                 201.3       M1, M2, M3, M4, M5
eco_n44                 183.0       M1, M2, M3, M4, M5
eco_n45                 182.6       M1, M2, M3, M4, M5
u_seq.ended_hold        33.4        M1, M2, M3
eco_n46                 14.0        M1, M2, M3
eco_n76                 12.8        M1, M2, M3
eco_n52                 10.8        M1, M2, M3
eco_n47                 10.3        M1, M2, M3
eco_n84                 10.2        M1, M2, M3
eco_n68                 8.3         M1, M2, M3
eco_n77                 7.0         M1, M2, M3
eco_n65                 4.0         M1, M2, M3
eco_n83                 3.2         M1, M2, M3
======================  ==========  ======================
