=======================================
r16: layout of the four-mode derivative
=======================================

With the stage cut of record r15 in the sources, the derivative was laid
out four more times on the north-east floorplan (runs 27 to 30 of the run
list), each by make m4-final at eight threads, to bring the stage spread
under 1.3 ns with margin.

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
30   placement density 0.50                        +1.864    +0.142     0         0.738     sign-off, record r17
===  ============================================  ========  =========  ========  ========  ======================

Run 29's setup figure is that of global routing.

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

3. Run 30
=========

Run 30 has 25,434 placed cells (657 clock, 912 hold and 2 antenna cells),
57 % utilization, +1.864 ns of setup in func and +10.667 ns in shift at the
flow's extraction, +0.324 ns of hold at the slow corner and +0.142 ns at
the fast one, and no router violation, wiring fault or antenna violation.
Its placed report gives +3.464 and +3.400 ns into and out of u_desc, and
+2.097 and +2.478 ns into and out of the segment SRAMs.
