==============================================
r25: record and release runs of release 1.8
==============================================

Release 1.8 was signed off by ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit 2363221 in a folder beside the locked files, with
an empty HOME, and by the release runs of the four parts in production on
a clean checkout of commit 86b50d4. The commits between them add the
pattern generator's fix of masked writes (82652a0), CI's pattern-view
step, records and documents.

1. Record run
=============

The record run made the sources of every release and wrote the extra
bench's vectors into them, then ran its three lanes side by side at five
threads each: 1.0, 1.1 and the grade; the low-power product with the 1.4
and 1.6 changes; and both derivatives. Each lane ended with the capture
simulation, the pattern generation and coverage and the pattern-view
simulation of its parts. The run closed with the SRAM model comparison,
the scan test's self-tests, the extra bench's mutated copies and
self-tests, and the comparison of every released layout, view and pattern
view with its digest. It exited 0 after 7,051 s (117 minutes 31 seconds),
39 minutes of them beside two CI rehearsals. Its verdicts were::

    SIGNOFF PASS awg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS awg_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS awg_144: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS awg_lp: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN awg_lp_eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, record
    SIGNOFF PASS awg_lp_scan: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS awg_m4: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS awg_deep: 31 passed; not applicable: rebuilt, levels, record

The checkout stood beside the locked files, so every configuration ran
its lock check (0 of 88 files missing or changed) and counts one check
more than in record r23. awg_lp_eco stays open on its capture hold row,
as released. The rows that the run wrote for the eight configurations
came out equal to runs/signoff.csv, which therefore did not change. make
check-released found all 61 digests of runs/released.sha256 equal: the
DEF and GDS of releases 1.0 to 1.7, the 41 view files of the four parts
and their four pattern views. The 19 files that release 1.8 added to the
four view sets (awg_capture.sdc of three parts and four test-mode models
of each) came out equal to the working build's, and their digests joined
runs/released.sha256 after the run.

2. Views and models
===================

Each part's views were written with the constraints of func, shift and
capture and six Liberty models, read back with their faulted copies
refused, and compared with flat timing in every mode at both corners.
Every comparison passed, with the same figures as in record r24: the
input nearest its limit reads 8.9 ps pessimistic on the product, 7.2 ps
on the grade and 6.6 ps on the four-mode derivative, and the deep-memory
derivative's listed axi_awaddr[13] 11.8 ps at the slow corner (5.9 ps
fast). Outputs read 5.0 to 68.7 ps pessimistic. The resets stay out of
the comparison.

3. Extra bench
==============

Each part's sign-off counted its extra bench for coverage and mutants.

=========  ==============  ==============  ==============  =====================
Part       Lines           Branches        Default draw    Bench time, twelve
                                                           and extra runs
=========  ==============  ==============  ==============  =====================
Product    790 of 790      310 of 310      30 of 30, 19    11.40 s and 0.43 s
                                           of 20
Grade      718 of 718      282 of 282      30 of 30, 19    10.68 s and 0.06 s
                                           of 20
Four-mode  792 of 792      310 of 310      30 of 30, 19    9.47 s and 0.28 s
                                           of 20
Deep       790 of 790      310 of 310      30 of 30, 19    14.17 s and 0.41 s
                                           of 20
=========  ==============  ==============  ==============  =====================

The bench time of the twelve runs is report.json's, and that of the
extra runs the sum of their CPU times in the coverage check's logs. The
command's notes give the same percentages for the design's own bench
alone, which is what binds at a release. make extra-survivors passed on
the four parts: the RTL passed every extra run from both starts, and each
of the five survivors (four on the four-mode derivative) failed its own
run. Its self-tests failed as they must.

The draws of seeds 10, 14, 15 and 16 then ran again on the deep-memory
derivative in the same build, four side by side at three threads each
(build/signoff/deep_mutants_extra_N), with the results of record r24.

=======  ===================  ===================  ==========================================  ======
Draw     All modules          Control logic        Survivor and the run that catches it        Time
=======  ===================  ===================  ==========================================  ======
seed 10  29 of 30, 3 proved   17 of 20             mutant 15, tie bit 10: extra_tie_bit10;     239 s
                                                   mutant 29, product 6 carry bit 3:
                                                   extra_carry3
seed 14  30 of 30, 1 proved,  19 of 20, 1 proved   mutant 22, Horner stage 1 carry bit 10:     186 s
         1 set aside                               extra_horner_carry10
seed 15  28 of 30, 2 proved   18 of 20, 3 proved   mutant 16, total_sum[0] stuck at 1:         260 s
                                                   extra_tie_bit0
seed 16  29 of 30, 1 proved,  18 of 20, 6 proved   mutant 15, tie bit 9: extra_tie_bit9        328 s
         1 set aside
=======  ===================  ===================  ==========================================  ======

4. Scan test and pattern views
==============================

=======================  ===========  ===================  ====================  ==========
Part                     Random       Pattern view         Bits compared,        Wilson
                         patterns                          unload and strobe     lower end
=======================  ===========  ===================  ====================  ==========
Product (1.6 change)     65, pass     1,251, pass, 70.8 s  4,652,851, 211,419    96.78 %
144 MHz grade            65, pass     1,189, pass, 64.4 s  4,181,596, 200,941    96.41 %
Four-mode derivative     65, pass     1,208, pass, 51.5 s  4,094,432, 204,152    97.95 %
Deep-memory derivative   65, pass     1,243, pass, 67.4 s  4,660,244, 210,067    97.48 %
=======================  ===========  ===================  ====================  ==========

The random patterns compared 13,182 to 14,196 output bits a part as
well as the unloads, none different. The pattern views came out equal to
their digests. They were generated with the program before commit
82652a0, whose fix leaves the four views byte for byte the same (record
r24).

5. Release runs
===============

A clean checkout of commit 86b50d4 beside the locked files wrote the
sources and the extra vectors, built the layouts of the four parts and
the 1.1 and 1.4 layouts that their frozen checks read, at five threads in
three lanes (285 s), and ran the four release runs side by side at four
threads each. The DEF and GDS that it built equal runs/released.sha256.

===========  ======================  ===============  ===========
Part         Verdict                 Record check     Time
===========  ======================  ===============  ===========
awg_lp_scan  SIGNOFF PASS, 32        18 of 18         1,116 s
awg_144      SIGNOFF PASS, 31        18 of 18         933 s
awg_m4       SIGNOFF PASS, 32        18 of 18         952 s
awg_deep     SIGNOFF PASS, 32        18 of 18         1,225 s
===========  ======================  ===============  ===========

None had a pending row or a check left out. The extra bench does not
count in a release run. ``signoff lock`` then passed, with 0 of 88 locked
files missing or changed.

6. CI
=====

A clean clone of commit 862ecbc, which holds both pattern generator
fixes, passed ``.ci/run`` alone on the machine with an empty HOME, 36
steps of 36, in 904 s (15 minutes 4 seconds; lanes of 574, 497 and 791 s
after the sources).

Three rehearsals came before it. A clean clone of commit 8d317a1, which
adds only records and documents to 86b50d4, passed in 854 s (lanes of
519, 447 and 750 s) beside a run of three threads. A clean clone of
86b50d4 passed in 1,087 s (lanes of 797, 648 and 952 s) beside the record
run, and one of commit 2363221, without the pattern-view step, in 1,254 s
beside the record run's first 21 minutes.
