=======================================
r16: layout of the four-mode derivative
=======================================

With the stage cut of record r15 in the sources, the derivative was laid
out nine more times on the north-east floorplan (runs 27 to 35 of the run
list), each by make m4-final at six or eight threads: runs 27 to 30 to
bring the stage spread under 1.3 ns with margin, and runs 31 to 35 for
what run 30's sign-off and floorplan check found.

1. Runs
=======

The table gives the flow's own timing: setup at the slow corner and hold
at the fast one after routing, from the flow's extraction, and the stage
spread of the routed report (make m4-route-report).

===  ============================================  ========  =========  ========  ========  ======================
Run  Change                                        Setup     Hold fast  Overflow  Spread    Outcome
===  ============================================  ========  =========  ========  ========  ======================
27   stage cut                                     +1.256    +0.140     0         1.432     interp 5 against 1
28   repair after the tree to a 1.9 ns margin      +1.586    +0.140     0         1.297     3 ps under the limit
29   synthesis margin of 2.0 ns on compound adds   +1.826    n/a        2         stopped   overflow in the band
30   placement density 0.50                        +1.864    +0.142     0         0.738     VSS drop 0.88 %
31   DAC window on a strap pair                    +1.762    +0.140     0         1.220     1.52 ns slew in stage 1
32   0.75 ns slew limit after the tree             +1.788    +0.144     0         0.834     irq 0.12 um in a halo
33   north pins started on a track                 n/a       n/a        27        stopped   nets round u_seg1
34   segment SRAMs 40 um from the core's edge      +1.796    n/a        0         stopped   one ring in the ECO
35   ECO resizes the cell under a ring             +1.813    +0.142     0         0.673     sign-off, record r17
===  ============================================  ========  =========  ========  ========  ======================

The setup figures of runs 29 and 34 are those of global routing.

2. Interpolator stages
======================

With the cut, u_interp stage 1 was the tightest stage at 1.604 ns and stage
5 the loosest at 3.036 ns (run 27). Stage 1's worst path, from
u_interp.data_upper to stage1_sum[26], ran through an a22oi_1 driving
0.067 pF at a slew of 0.89 ns and a buf_1 driving 0.109 pF in 0.78 ns.
Repair after the tree had aimed at 0.05 ns, so it left every path with
more slack than that as placed. Repair aimed at 1.9 ns (tree_setup_margin)
sped stage 1 to 2.111 ns (run 28), and stage 2 became the tightest at
1.841 ns. Its worst path, from stage1_sum[3] to stage2_acc[19], is the
compound add alone, some forty cells deep without a long wire, which
repair does not restructure.

Synthesis then gave the compound adds 2.0 ns of margin instead of 1.5
(run 29). That netlist left two gcell edges one track over capacity in
the band, at (388.8, 460.8) and (856.8, 734.4) um, where the placer had
packed cells to its target density of 0.60 while the cells fill 36 % of
the free area. A target of 0.50 (run 30) routed with no overflow, and its
stages lie from 2.367 to 3.105 ns.

===========  ========  ========  ========
Stage        Run 27    Run 28    Run 30
===========  ========  ========  ========
calib 1      2.510     2.358     2.649
calib 2      2.416     2.402     2.367
calib 3      2.478     2.552     2.732
interp 1     1.604     2.111     2.518
interp 2     1.850     1.841     2.369
interp 3     2.358     2.986     2.752
interp 4     2.051     2.080     2.665
interp 5     3.036     3.138     3.105
interp 6     2.163     2.385     2.868
Spread       1.432     1.297     0.738
===========  ========  ========  ========

3. Supply rows of the DAC window
================================

Sign-off of run 30 passed every check but the record, which had no row
yet, and read a static drop of 0.88 % on VSS against 0.07 % on VDD. The
worst points lay in the DAC window, at (846.7, 41.6) um. The rows there are
cut short by the calibration SRAMs at both ends, and at the core's centre
no VSS strap crossed them, so the grid generator drew a short TopMetal1
strap of its own at x = 829.28 um, which the chip's feed points of the
supply file miss. From run 31 the window stands 11 um west of the centre,
where its rows begin on a VSS strap and end on a VDD strap, and the drop
read 0.12 % and 0.09 %.

On that placement u_interp stage 1 fell to 2.006 ns, through an inv_1
driving 0.243 pF at a slew of 1.52 ns, a net that global routing had made
long after the repair of the tree. From run 32 the repairs after the tree
and at global route hold the placement's 0.75 ns slew limit.

4. North pins and the segment channel
=====================================

The derivative's floorplan check, run on run 32's placement, found irq
0.12 um inside the keep-out of u_seg0: the row of north pins was clamped
to the window and then put on tracks, which moved its last pin outward.
From run 33 the row starts on a track inside the window. That moved the
pins by 0.36 um, and run 33's global routing sent 88 nets round the east
end of u_seg1 through the die's 12 um margin, 27 edges and 54 tracks over
capacity at x = 1,663.2 um, since the pin channel between the segment
SRAMs opened only toward the north window. From run 34 the segment SRAMs
stand 40 um from the core's east edge, which gives the channel a second
mouth.

Run 34 routed with one wiring fault, a ring through the Y pin of the inv_1
rebuffer7709 at (1,360.8, 233.1) um, which came back in each of the ECO
stage's three rounds, also with the 55 nets within 10 um routed again. From
run 35 the ECO stage's later rounds give the cell under such a fault the
next drive of its function (here inv_2) and route again the nets of every
cell that this resizes or moves, and the ring was gone in the second
round.

5. Run 35
=========

Run 35 has 25,744 placed cells, 57 % utilization, +1.813 ns of setup in
func at the flow's extraction, +0.392 ns of hold at the slow corner and
+0.142 ns at the fast one, and no router violation, wiring fault or
antenna violation. Its stages lie from 2.432 to 3.105 ns, a spread of
0.673 ns. Sign-off on it is record r17.
