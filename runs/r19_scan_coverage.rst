======================================================
r19: stuck-at patterns and coverage of the three parts
======================================================

Each part's pattern set was generated and its coverage measured by make
atpg-product, atpg-g144 and atpg-m4 on commit cebf71c, after the sample
seed 62017 was stated in the specification (commit 5788a32). The product
is release 1.4 with its capture hold change (record r18), on the final
netlist of make scan-eco-scan-shift. The grade and the derivative are
their released layouts.

1. Figures
==========

Every part meets the bar, the lower end of the 95 % Wilson interval of its
test coverage at 95 % or more. The product's run ended::

    class        faults
    detected       1919
    untestable       32
    redundant        16
    undetected       16
    unused           17
    sample         2000

    test coverage   97.56 % (1919 of 1967, the sample less unused and redundant)
    fault coverage  95.95 % (1919 of 2000)
    wilson 95 %     96.78 % to 98.15 %
    coverage PASS: the lower end of the Wilson interval is 96.78 %, at least 95 %

The table gives the three runs.

=======================  ===============  ==============  ==============
Figure                   Product (1.6)    144 MHz grade   Derivative
=======================  ===============  ==============  ==============
Faults, unused           201,924, 1,638   199,068, 0      172,526, 1,496
Capture frame detects    95.04 %          95.22 %         95.77 %
Patterns                 1,251            1,189           1,208
Tester time              24.69 ms         23.32 ms        21.52 ms
Detected, untestable     1,919, 32        1,930, 46       1,943, 16
Redundant, undetected    16, 16           15, 9           11, 12
Unused                   17               0               18
Test coverage            97.56 %          97.23 %         98.58 %
Wilson 95 % interval     96.78 to 98.15   96.41 to 97.87  97.95 to 99.02
Fault coverage           95.95 %          96.50 %         97.15 %
=======================  ===============  ==============  ==============

"Capture frame detects" is the generator's own count over the whole fault
list on its single-frame model, before the sequence is simulated.

2. Earlier runs that decided something
======================================

The generator was built up on the product's 1.4 netlist with a
development sample (seed 1600), which is why the specification's seed is
another. A view of that stage, with random loads and a first deterministic
step, had 816 patterns, and a coverage run on it gave 89.94 % (interval
88.53 to 91.20 %) with 161 of the sample undetected. The generator's
deterministic stage was then extended, and its view of 1,227 patterns
took the same sample to 97.65 %. One run
on the way stopped on a fault that the sequence detected and a proof had
called redundant, which the coverage run refuses. The generator was
changed after it, and the later runs did not stop.

3. Not checked
==============

No tester or silicon run exists. Transition and path delay faults are not
targeted, nor are faults inside the macros. One fault of the grade and one
of the derivative are classed untestable on an exhaustive search with
test_mode at 1, while the search with test_mode free ran out of
backtracks, so they could be redundant instead.
