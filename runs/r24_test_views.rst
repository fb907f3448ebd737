=======================================================
r24: views of every mode, extra bench and pattern views
=======================================================

Release 1.8 adds views, vectors and checks to the four parts in
production and changes no layout. This record gives the runs that built
the views of tag awg-1.7 for the released digests and the development
runs of the new checks on the 1.7 record build (the build of record r23,
whose layouts and views equal the released ones). Record r25 gives the
record and release runs of 1.8.

1. Views of tag awg-1.7
=======================

A clean checkout of tag awg-1.7 (commit 519cc3c) built the four parts'
layouts, views, final netlists and pattern views at four threads, before
any view script changed: ``make scan-eco-views`` (after ``make
ended-layout``), ``make g144-views``, ``make m4-views`` and ``make
deep-views`` in three lanes side by side, then the scan netlists and
``make atpg-product``, ``atpg-g144``, ``atpg-m4`` and ``atpg-deep`` one
after the other. The views took 334 s and the pattern views 2,047 s with
the development runs below beside them.

Every file came out equal to the 1.7 record build's at five threads, 41
view files and four pattern views, and none had to be listed as not
rebuilding. runs/released.sha256 holds their digests (commits 1c90b28 and
c30599f), and make check-released compares them from then on.

==========================  =====  =======  ==========================================
Part                        Files  SDC      Pattern view (SHA-256 begins)
==========================  =====  =======  ==========================================
Product (1.6 change)        10     2        f696b41d674cc395
144 MHz grade               10     2        0449e860bb8348e9
Four-mode derivative        10     2        5c498b9be6547147
Deep-memory derivative      11     3        01a76cfa4078eee2
==========================  =====  =======  ==========================================

Each view set holds the GDS, LEF, both netlists, both SPEF files, both
func models and the SDC of func and shift; the deep-memory derivative's
also held the capture SDC.

2. Test-mode views
==================

With the new view rules the four parts' view targets wrote awg_capture.sdc
where it was missing and four models a part, and the 81 view files that
existed before in the eight view sets of build/ came out byte for byte the
same. Two separate writes of each new model gave the same bytes. The
model writer turns the reset bound of the test constraints into setup
arcs against the clock pins, which take the clock latency off the bound;
the view script replaces them with a 16 ns recovery arc on each reset
port (rst_core_n against clk_core and clk_axi, rst_axi_n against clk_axi)
and writes no removal arc.

The read-back refused every faulted copy on its own fault: the eight
earlier faults and the six below.

==========================  ===========================================================
Fault                       Refusal
==========================  ===========================================================
liberty_shift_scan_in       arcs missing 1 (scan_in[0] setup)
liberty_shift_scan_en       ports held in mode shift, arcs on them 1 (clk_core to scan_en
                            setup)
liberty_shift_bound         recovery values against the bound of 16.0000 ns, faults 1
                            (rst_core_n recovery 12.00000)
liberty_capture_removal     faults 1 (rst_core_n removal against clk_core)
liberty_capture_recovery    faults 1 (rst_axi_n no recovery against clk_axi)
liberty_capture_test_mode   ports held in mode capture, arcs on them 1 (clk_core to
                            test_mode hold)
==========================  ===========================================================

3. Model comparison
===================

The comparison ran in every mode at both corners on the four parts, with
an input allowed 10 ps either way and an output only pessimistic, and the
resets left out. It passed on all 24 models. The table gives the input
nearest its limit at each corner, the same in all three modes, as model
minus flat slack.

=======================  ============================  ============================
Part                     Slow corner                   Fast corner
=======================  ============================  ============================
Product (1.6 change)     axi_awaddr[7] setup, -7.5 ps  axi_awaddr[7] setup, -8.9 ps
144 MHz grade            axi_awaddr[8] setup, -2.7 ps  axi_awaddr[7] setup, -7.2 ps
Four-mode derivative     evt_in_data[74] hold, -6.6    evt_in_data[60] hold, -5.2
                         ps                            ps
Deep-memory derivative   axi_awaddr[13] setup, -11.8   axi_awaddr[13] setup, -5.9
                         ps, listed                    ps
=======================  ============================  ============================

Outputs read 5.0 to 68.7 ps pessimistic. The deep-memory derivative's
axi_awaddr[13] misses the 10 ps by 1.8 ps at the slow corner in its
released func model and in both new models, and is listed with a bound of
13 ps in deep/deep.mk. The listing was seen to fail both ways: with an
entry for the fast corner, where the port is within 10 ps, the run failed
with "listed miss axi_awaddr[13] setup is not over 0.010 ns here", and
with no entry it failed with "axi_awaddr[13] setup reads more than 0.010
ns from flat". A model with scan_in[0]'s setup 20 ps lower failed as
"more than 0.010 ns from flat", and one with scan_out[0] 60 ps faster
failed as "reads optimistic". Each part's views and checks took 8 to 51 s
on top of the layout, and ``make views-modes`` for the 1.0 block 21 s.

4. Extra bench
==============

Every figure below is from four threads on the working build; section 12
of the verification notes gives the runs and their operands.

=====================  ===================  ===================  ============================================  ======
Draw                   All modules          Control logic        Survivor caught, by                           Time
=====================  ===================  ===================  ============================================  ======
deep, seed 10          29 of 30 (was 27)    17 of 20             tie bit 10 (extra_tie_bit10), product 6       166 s
                                                                 carry bit 3 (extra_carry3)
deep, seed 14          30 of 30 (was 29)    19 of 20             Horner carry bit 10 (extra_horner_carry10)    166 s
deep, seed 15          28 of 30 (was 27)    18 of 20             tie bit 0 (extra_tie_bit0)                    242 s
deep, seed 16          29 of 30 (was 28)    18 of 20             tie bit 9 (extra_tie_bit9)                    203 s
product, default       30 of 30             19 of 20             none needed; coverage 790 of 790 lines,       206 s
                                                                 310 of 310 branches
=====================  ===================  ===================  ============================================  ======

On each part each survivor written into a copy of its RTL failed its own
run from a random start and from all ones, and the RTL passed every extra
run (make extra-survivors, 28 s for the four parts). The bench time, the
sum of the runs alone, is 16.79 s for the product's twelve runs and 17.28
s with its ten extra runs, 14.19 and 14.26 s for the grade, 14.25 and 14.60
s for the four-mode derivative and 15.55 and 16.02 s for the deep-memory
derivative.

5. Pattern views in simulation
==============================

Each part's whole pattern view ran on its final netlist with the kit's
cell models and the SRAM wrappers (make pattern-sim-PART).

=======================  ========  =============  ============  ==========  ============  ======
Part                     Patterns  Tester cycles  Unload bits   Don't care  Strobe bits   Time
=======================  ========  =============  ============  ==========  ============  ======
Product (1.6 change)     1,251     617,236        4,652,851     271,085     211,419       54.3 s
144 MHz grade            1,189     583,100        4,181,596     469,772     200,941       48.6 s
Four-mode derivative     1,208     538,005        4,094,432     196,384     204,152       45.7 s
Deep-memory derivative   1,243     618,268        4,660,244     271,980     210,067       71.7 s
=======================  ========  =============  ============  ==========  ============  ======

No bit differed on any part. Four patterns of each view are reset
patterns. The netlist left unknown exactly the unload bits that the view
marks X, and every strobe bit of the four views is known. The random
patterns of the capture simulation now compare the outputs too: 13,182 to
14,196 output bits a part, none different. The faulted views (a flipped
unload bit, a flipped strobe bit, a strobe record taken out, a strobe cut
one bit short) and a netlist with the dac_valid buffer made an inverter
were each refused.

The same simulation of the short pattern set that CI writes on the placed
1.0 netlist (350 patterns) found 2 unload bits of pattern 22 different
from the view, at u_seq.u_desc.read_data[22] and [23]. During the shift
of that pattern u_desc wrote word 0x91 twice, the second time with the
same data bits of 1 under an unknown mask. The kit's model merges old and
new data through the mask with bitwise operators and gives X, which the
netlist simulation follows, while the generator's exact multiplexer kept
1. Commit 82652a0 makes the generator follow the kit's model. With it the
four released pattern views regenerated byte for byte at three threads,
their coverage reports were the same but for the run time, CI's view lost
those two known bits (1,231,959 to 1,231,957 known unload bits, 94.00 %
coverage as before), its simulation passed, and a new self-test case of
the generator fails on the old program. The fix came after the record run
of r25 started, so that run's generator is the old one.

Commit 3b1db0b then made a read under an unknown write enable unknown in
the generator, where it had returned the old word as known and the
capture wrapper gives X. With it the four released pattern views
regenerated byte for byte at three and at eight threads, their coverage
reports kept every fault line (97.56, 97.23, 98.58 and 98.17 % test
coverage), CI's short view did not change, and its simulation passed.
Three new self-test reads, one on each port kind, fail on the old program
(78 passed, 3 failed) and pass on the new one (81 passed). A counter run
outside the project found no faulty machine that meets the case in the
product's or the deep-memory derivative's coverage runs.
