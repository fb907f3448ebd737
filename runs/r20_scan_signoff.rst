==============================================
r20: record and release runs of release 1.6
==============================================

Release 1.6 was signed off by ``make signoff SIGNOFF_ARGS=--record
THREADS=8`` on a clean checkout of commit cd0a2a2 with an empty HOME, and
by the release runs of its three parts on a clean checkout of commit
419737b, which holds the rows that the record run wrote.

1. Record run
=============

The record run rebuilt and signed off releases 1.0 to 1.5, made and signed
off the product's capture hold change (record r18), ran the scan test of
the three parts (record r19) and compared the 1.0 to 1.4 layouts with their
digests. It exited 0 after 11,609 s (193 minutes 29 seconds). Its verdicts
were::

    SIGNOFF PASS awg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS awg_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS awg_144: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS awg_lp: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN awg_lp_eco (not signed off): 30 passed; open: slack; not applicable: rebuilt, levels, record
    SIGNOFF PASS awg_lp_scan: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS awg_m4: 31 passed; not applicable: rebuilt, levels, record

awg_lp_eco is release 1.4 as released. Its one open item is the capture
hold miss at the fast corner, -0.094 ns on the SCE pin of
u_axi_reset.stage1_reset_n, which signoff/pending lists with its cause; the
product of release 1.6 is awg_lp_scan, which mends it. Every own check of
every part passed in the same run, and make check-released found the DEF
and GDS of releases 1.0 to 1.4 equal to runs/released.sha256, 10 of 10.

The layouts of the record checkout equal the working build's: the DEF of
awg_lp_scan (SHA-256 beginning 89b16f55b8af84ee) and its GDS
(a58897d840dc3626), and the derivative's DEF (0d14d831150f4659) and GDS
(ed2337f70d7e6f40), which also equal those of the release 1.5 record run
(r17). This comparison of 1.5 and 1.6 was made with sha256sum on the two
builds; runs/released.sha256 holds 1.0 to 1.4 only.

2. Figures
==========

The timing below is sign-off's, from the record run's reports (ns).

============================  =========  =========  =========  =========
Part, mode                    Setup      Setup      Hold       Hold
                              slow       fast       slow       fast
============================  =========  =========  =========  =========
Product (awg_lp_scan), func   +1.211     +3.338     +0.395     +0.117
Product, shift                +9.793     +13.585    +0.395     +0.117
Product, capture              +9.793     +13.585    +0.395     +0.074
1.4 as released, capture      +9.793     +13.585    +0.330     -0.094
Grade (awg_144), capture      +10.983    +14.026    +0.365     +0.011
Derivative (awg_m4), capture  +10.108    +13.690    +0.321     +0.011
============================  =========  =========  =========  =========

The worst capture hold paths run from scan_en to the SCE pins of clk_axi
flops: u_axi_reset.stage1_reset_n on the product (behind its two spare
inverter pairs) and the derivative, and u_axi.write_strobe[0] on the grade.
The product's workload power is 24.05 mW, as in 1.4.

The scan test in the same run wrote pattern views equal byte for byte to
those of record r19, and gave the same coverage and capture figures; only
the run times and thread counts in the coverage reports differ.

=========================  ================  ================  ================
Figure                     Product (1.6)     Grade             Derivative
=========================  ================  ================  ================
Capture patterns           65, 0 mismatches  65, 0 mismatches  65, 0 mismatches
Capture bits compared      222,083           204,732           202,531
Fault list, unused         201,924, 1,638    199,068, 0        172,526, 1,496
Detected, untestable       1,919, 32         1,930, 46         1,943, 16
Redundant, undetected      16, 16            15, 9             11, 12
Unused in the sample       17                0                 18
Test coverage              97.56 %           97.23 %           98.58 %
Wilson 95 % interval       96.78 to 98.15 %  96.41 to 97.87 %  97.95 to 99.02 %
Fault coverage             95.95 %           96.50 %           97.15 %
Patterns, tester time      1,251, 24.69 ms   1,189, 23.32 ms   1,208, 21.52 ms
=========================  ================  ================  ================

3. Release runs
===============

``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME
-j 5`` ran for the three parts side by side on the record checkout's
layouts, after it was brought to commit 419737b.

Each gave SIGNOFF PASS with nothing pending, its record check 18 of 18::

    SIGNOFF PASS awg_lp_scan: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS awg_144: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS awg_m4: 32 passed; not applicable: rebuilt, levels

They took 847 s (awg_lp_scan), 709 s (awg_144) and 744 s (awg_m4). Then
``signoff lock`` passed: 0 of 87 locked files missing or changed, and no
pending row off the locked list. The commit that adds this record and the
release's documents is tagged awg-1.6.

4. Checks by hand on the change
===============================

make signoff runs neither the latency check nor the stricter antenna deck
on the product's change. Both were run once on the record checkout after
the release runs, with the project's own targets::

    make latency-final SIGNOFF_FULL=build/signoff/awg_lp_scan \
        LATENCY_FINAL_WORK=build/latency/scan_eco_final THREADS=4
    latency check PASS: 150 frames, 20 cycles each at MODES 7 (limit 26)

    make antenna-strict ANTENNA_GDS=build/scan_eco/final/awg.gds
    ANTENNA build/scan_eco/final/awg.gds: strict deck ran 495 s on one thread
    PASS antenna: 0 markers in 31 categories

5. Not checked
==============

The record run's own checks and the scan test are as in records r18 and
r19, with the gaps listed there. The product of release 1.4 as released
stays open in mode capture.
