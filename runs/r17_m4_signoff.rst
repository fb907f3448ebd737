=========================================
r17: sign-off of the four-mode derivative
=========================================

The derivative of run 35 was signed off inside ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit 8f453fa, which first
rebuilt, signed off and checked releases 1.0 to 1.4. Its layout, DEF and
GDS equal the working build's (the DEF's SHA-256 begins 0d14d831150f4659).

1. Sign-off
===========

The sign-off command on signoff/awg_m4.toml passed every check, and its
figures were written to runs/signoff.csv::

    PASS  slack        39 of 39 items passed, 71 s
    PASS  clocks       16 of 16 items passed, 123 s
    PASS  frozen       2 of 2 items passed, 143 s
    PASS  power        4 of 4 items passed, 288 s
    PASS  ir           2 of 2 items passed, 361 s
    PASS  lvs          12 of 12 items passed, 365 s
    PASS  mutants      2 of 2 items passed, 478 s
    PASS  drc          3 of 3 items passed, 860 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 29 s
    SIGNOFF PASS awg_m4: 31 passed; not applicable: rebuilt, levels, record

The next table gives the main figures of the run.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Setup, func, slow (OCV, 0.26 ns)    +1.796 ns, TNS 0
Setup, func, fast                   +3.522 ns
Setup, shift, slow                  +10.108 ns
Hold, slow and fast                 +0.370 ns, +0.139 ns (both modes)
Clock skew, port skew               0.247 ns, 0.132 ns
Clock slew, worst pin               64 ps
Power on the workload, typical      19.31 mW (macros 6.01, registers 6.52,
                                    logic 3.60, clock 3.17)
Static IR drop                      0.12 % on VDD, 0.09 % on VSS
Die, core                           1,754,035 um2, 1,691,456 um2
Cells: synthesized, placed          18,681, 25,744 (57.4 % utilization)
DRC, LVS, antennas, router          0, pass, 0, 0
Coverage, mutants                   100 % lines and branches; 30 of 30, 19 of 20
Latency, throughput                 17 cycles in every frame, 1 code per cycle
==================================  ==========================================

The faults check caught both planted faults: ties of the stage cut rounded
toward zero (horner run) and the RTL built at MODES = 7 (workload run,
CONFIG read).

2. Own checks
=============

make m4-checks passed in the same run: the model's unit test; the latency
of 17 cycles in 150 frames on the RTL, the synthesized and the final
netlist; the four-state reset on the RTL and the final netlist, with 11
control outputs known from cycle 2; the routed database proved equal to
the patched RTL; the scan shift through all eight chains (3,315 flops) and
its two broken copies of chain 3; the views read back, their faulted
copies refused, and the models within 0.1 ns of flat timing but for the reset
ports, read up to 0.92 ns optimistic as in 1.0; pin access to
402 of 402 pins with its two faulted LEFs; the 22 spare groups and their
faults; the routed report with a stage spread of 0.673 ns; the floorplan
check (52 of 52) with its eleven faults and the band refusal of a netlist
at MODES = 6 (61.1 %); the stricter antenna deck with no marker; the
ENDED cases and their faults; and continuous frames at 24.81 mW (1.4:
35.52 mW).

3. Not checked
==============

Scan capture is not simulated and no fault coverage is computed. The
stage spread rests on one placement; record r16 shows it moving from 0.67
to 1.22 ns with small floorplan changes. The drop is read with the supply
fed where assumed chip TopMetal2 lines cross the block's straps.
