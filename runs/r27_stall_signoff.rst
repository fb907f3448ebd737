======================================
r27: record and release runs of 1.9
======================================

Release 1.9 was signed off by ``make signoff SIGNOFF_ARGS=--record
SIGNOFF_THREADS=4`` on a clean checkout of commit 481209f in a folder
beside the locked files, with an empty HOME, and by the release runs of
the four parts on clean checkouts of commits 6f34d74 (product, grade and
deep-memory derivative) and e73b209 (four-mode derivative), which add only
the sign-off figures that the record run wrote.

1. Record run
=============

The record run made the sources of releases 1.1 to 1.7 and the four 1.9
copies, wrote the extra bench's vectors, and ran three lanes side by side
at four threads each: the product; the deep-memory derivative; and the
grade followed by the four-mode derivative. Each part's lane built the
previous layout that its frozen check reads, laid the part out from
synthesis, signed it off, ran its own checks and its scan test. The run
closed with the SRAM model comparison, the scan test's self-tests, the
extra bench's mutated copies and self-tests, and the comparison of the
rebuilt previous layouts with their digests. It exited 0 after 6,577 s (109 minutes 37 seconds).
Its verdicts were::

    SIGNOFF PASS awg_144_stall: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS awg_lp_stall: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS awg_deep_stall: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS awg_m4_stall: 31 passed; not applicable: rebuilt, levels, record

The grade's configuration plants no fault, as before. The rows that the
run wrote for the four configurations are runs/signoff.csv's. make
check-released found the eight digests of the previous layouts that it
rebuilt (the DEF and GDS of 1.2, 1.3, 1.5 and 1.7) equal to
runs/released.sha256, and the DEF, GDS, views and pattern views of the
four parts joined that file after the run.

2. Sign-off figures
===================

The next table gives each part's main figures from report.json.

==========================  ==========  ==========  ==========  ==========
Figure                      Product     Grade       Four-mode   Deep
==========================  ==========  ==========  ==========  ==========
Setup, slow, func           +1.698 ns   +0.100 ns   +1.621 ns   +0.949 ns
Hold, fast, func            +0.125 ns   +0.132 ns   +0.139 ns   +0.141 ns
Capture setup, slow         +6.784 ns   +6.882 ns   +6.676 ns   +6.923 ns
Capture hold, fast          +0.125 ns   +0.132 ns   +0.139 ns   +0.141 ns
Power on the workload       24.20 mW    35.47 mW    19.24 mW    25.05 mW
Static IR drop              0.115 %     0.164 %     0.128 %     0.116 %
Placed cells                31,614      29,447      25,574      31,676
Utilization, placed         57.2 %      56.1 %      57.2 %      56.5 %
Clock skew                  0.296 ns    0.157 ns    0.207 ns    0.288 ns
Strobe to first code        20          20          17          20
==========================  ==========  ==========  ==========  ==========

The project's own checks read the following.

==========================  ==========  ==========  ==========  ==========
Check                       Product     Grade       Four-mode   Deep
==========================  ==========  ==========  ==========  ==========
Routed stage spread         0.904 ns    0.823 ns    0.710 ns    0.982 ns
Starting utilization        53.11 %     53.05 %     52.89 %     53.15 %
Models against flat, worst  3.5 ps      8.3 ps      3.9 ps      10.0 ps
input
Stuck-at, Wilson lower end  97.43 %     96.75 %     97.71 %     97.60 %
Pattern view                1,192 pass  1,290 pass  1,206 pass  1,343 pass
==========================  ==========  ==========  ==========  ==========

Every part also passed its latency check on RTL and netlist, the reset
x-check on RTL and final netlist from cycle 3, the routed equivalence
proof, the scan shift, the view read-back with its faulted copies, the
pin access trial, the floorplan check and the stricter antenna deck; the
1.4-based parts their ENDED cases under the 1.9 rule, the four-mode
derivative its stage-cut proof and frames run (24.68 mW), and the
deep-memory derivative its second placement. The stage-spread step was
seen to fail on each part with its bound lowered to 0.1 ns under the
part's spread.

3. Release runs
===============

``signoff run signoff/NAME.toml --release`` ran on a clean checkout of
commit 6f34d74 beside the locked files, whose layouts, sources and extra
vectors were built at three threads, for the product, the grade and the
deep-memory derivative, side by side at four threads each. The checkout
was then moved on to commit e73b209, which adds only the four-mode
derivative's sign-off figures, for that part's run at three threads. The
DEF and GDS that it built equal the record build's.

===============  ======================  ===============  ===========
Configuration    Verdict                 Record check     Time
===============  ======================  ===============  ===========
awg_lp_stall     SIGNOFF PASS, 32        18 of 18         1,389 s
awg_144_stall    SIGNOFF PASS, 31        18 of 18         1,040 s
awg_m4_stall     SIGNOFF PASS, 32        18 of 18         1,386 s
awg_deep_stall   SIGNOFF PASS, 32        18 of 18         1,560 s
===============  ======================  ===============  ===========

None had a pending row or a check left out. ``signoff lock`` then
passed, with 0 of 88 locked files missing or changed.

4. Development runs of the bench case
=====================================

Before the record run each part's 1.9 copy was built in build/tbwork2 by
the stall-src recipe, with and without the RTL change, and run at four
threads (verification notes, section 13.1). With the change the twelve
runs passed on every part (14.5 to 19.5 s of sign-off bench), the model
tests passed (36, 25, 38 and 42), the ENDED cases passed under the 1.9
rule on the product, four-mode and deep-memory copies, and failed 2 of
10 runs under the 1.4 rule on the product copy, and the extra runs
passed. Without it the transfer run failed on every part::

    BENCH FAIL transfer cycle 727: stall push in func, F between clk_axi
    edges, offered at F-10: event bus cleared at cycle F+1 (R-7)

A copy whose readies read the core reset net instead failed with
"handshake at edge F+5 (R-3), while the core domain is in reset".

5. CI
=====

A clean clone of commit 8683e9f passed ``.ci/run`` alone on the machine
with an empty HOME, 35 steps of 35, in 921 s (15 minutes 21 seconds;
lanes of 762, 344 and 688 s after the sources). A rehearsal on a clean
clone of 481209f had passed 35 of 35 in 1,305 s at two threads a lane
beside the record run.

6. Not run
==========

The deep-memory derivative's frames run and the product's were not run
on the 1.9 layouts, since their configurations name the earlier builds.
The mutant draws of other seeds were not run.
