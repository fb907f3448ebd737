==============================================
r23: record and release runs of release 1.7
==============================================

Release 1.7 was signed off by ``make signoff SIGNOFF_ARGS=--record`` on a
clean checkout of commit 42abfb1 with an empty HOME, and by the release
run of the deep-memory derivative on a clean checkout of commit 9733b10,
which holds the rows that the record run wrote for it.

1. Record run
=============

The record run made the sources of every release, then ran its three
lanes side by side at five threads each: 1.0, 1.1 and the grade; the
low-power product with the 1.4 and 1.6 changes; and both derivatives. Each
lane ended with the capture simulation and coverage run of its parts, and
the run closed with the SRAM model comparison, the scan test's
self-tests and the comparison of the 1.0 to 1.6 layouts with their
digests. It exited 0 after 7,978 s (132 minutes 58 seconds). Its verdicts were::

    SIGNOFF PASS awg: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS awg_eco: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS awg_144: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS awg_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN awg_lp_eco (not signed off): 29 passed; open: slack; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS awg_lp_scan: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS awg_m4: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS awg_deep: 30 passed; not applicable: lock, rebuilt, levels, record

The checkout stood outside the folder that holds the locked files, so the
sign-off command found no lock to compare and gave each configuration one
check fewer than in record r20 ("not applicable: lock"). The release run
below and ``signoff lock`` ran that check. awg_lp_eco stays open on its
capture hold row, as in record r20. Every own check of every part passed
in the same run, and make check-released found the DEF and GDS of
releases 1.0 to 1.6 equal to runs/released.sha256, 14 of 14. The rows
that the run wrote for the seven earlier configurations came out equal to
those of record r20.

The deep derivative's DEF (SHA-256 beginning eb029fb13089c17e) and GDS
(fd0a847d897f45ab) are the same in the working build at eight threads,
in the record checkout at five and in the release checkout at four, and
so is its pattern view (01a76cfa4078eee2).

2. Figures of the deep derivative
=================================

The timing below is sign-off's, from the record run's reports (ns).

==========  =========  =========  =========  =========
Mode        Setup      Setup      Hold       Hold
            slow       fast       slow       fast
==========  =========  =========  =========  =========
func        +1.056     +3.271     +0.397     +0.123
shift       +10.478    +13.834    +0.397     +0.123
capture     +10.478    +13.834    +0.397     +0.123
==========  =========  =========  =========  =========

The worst setup path is u_seg0's read into its read register at the
DOUT pins. The worst hold at the fast corner runs from
u_seq.request_data[2] to the SCD pin of u_seq.due[3]. The other
figures of sign-off are in the next table.

======================================  ==========================
Figure                                  Value
======================================  ==========================
Synthesized cells, logic, registers     23,246, 22,090, 3,742
Placed cells, utilization               31,306, 56.4 %
Die, core                               2,737,131 um2, 2,658,822 um2
Power on the workload (typical)         25.49 mW
Power on continuous frames              37.60 mW
Static drop, VDD and VSS                0.092 %, 0.080 %
Clock skew, slew, port skew             0.191 ns, 63 ps, 0.115 ns
Wire length                             2,042,066 um, no TopMetal
DRC, LVS, antennas, router              0, pass, 0, 0
Coverage, mutants                       790 of 790 lines, 310 of
                                        310 branches; 30 of 30,
                                        19 of 20
======================================  ==========================

The scan test of the derivative in the same run gave the figures below.

=========================  ============================
Figure                     Value
=========================  ============================
Capture patterns           65 (13 with two edges), no
                           mismatch
Capture bits compared      225,920, 17,310 don't care
Fault list, unused         208,154, 1,836
Detected, untestable       1,932, 31
Redundant, undetected      13, 5
Unused in the sample       19
Test coverage              98.17 %
Wilson 95 % interval       97.48 to 98.68 %
Fault coverage             96.60 %
Patterns, tester time      1,243, 24.73 ms
=========================  ============================

3. Release run
==============

The release checkout at commit 9733b10 was given the record checkout's
1.4 DEF, which the frozen check reads, and built the derivative with make
deep-final at four threads. ``signoff run signoff/awg_deep.toml --release
--out build/signoff/release_awg_deep -j 4`` then gave the verdict below
in 1,159 s (19 minutes 19 seconds), with its record check 18 of 18 and
nothing pending::

    SIGNOFF PASS awg_deep: 32 passed; not applicable: rebuilt, levels

That checkout also holds the splice case of commit f6650ff, made for the
survivor of mutant draw 9 after the record run had started, so its bench
ran the new vectors, which the record run's did not. The held lanes case
of PUSH_START_LO (commit 5c00f26) came after the release run; the
working build's bench, coverage and default draw pass with it. ``signoff lock``
then passed on the release checkout, with 0 of 88 locked files missing
or changed and no pending row off the locked list.

4. Not checked
==============

The record run's lock check was not applicable, as said above. Its own
checks of the derivative routed the second placement seed again, with a
spread of 0.921 ns as in record r22. The mutant draws of seeds 2 to 10
ran on the working build only (verification notes, section 11.5). The scan
test of the four parts rests on the gaps listed in record r19 and the
verification notes, section 10.4.
