============
awg: runs
============

The table lists the layout runs of the block, newest last. Slack is the worst
at the slow corner with 5 % OCV and 0.26 ns setup uncertainty, with ideal
clocks before the clock tree and extracted parasitics at sign-off. Hold is
the worst over the slow and fast corners. Overflow counts gcell edges over
their adjusted capacity at global route, and DRC the kit deck's markers.
Records of the runs that decided something are beside this file.

===  =====  ==================================  =========  ========  ========  =========  ========  ===  ============  ======
Run  MODES  Change                              Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cells placed  Record
===  =====  ==================================  =========  ========  ========  =========  ========  ===  ============  ======
1    6      draft RTL, plain placement          placement  -2.540    -43.5                n/a       n/a                r01
2    6      timing-driven placement             placement  +0.72                          n/a       n/a                r01
3    6      full RTL                            placement  +0.477    0.000     -0.414     n/a       n/a                r01
4    6      1.0 ns margin on compound adds      placement  +1.067    0.000     -0.396     n/a       n/a  25,717        r01
5    7      u_cal3 above u_cal1 (seed 1)        placement  -0.744                         n/a       n/a                r02
6    7      u_cal3 at the east edge, 1.5 ns     placement  +0.789    0.000     -0.339     n/a       n/a  27,483        r02
7    7      22-level clock tree                 sign-off   +1.111    0.000     +0.082     1 edge    0                  r03
8    7      shallow tree, 0.15 ns route margin  sign-off   +1.025    0.000     +0.063     1 edge    0    28,947        r03
9    7      2-cut rail vias, ECO stage          sign-off   +1.640    0.000     +0.137     0         0    29,445        r04
10   7      release 1.1 counter ECO on run 9    sign-off   +1.640    0.000     +0.137     n/a       0    29,480        r06
11   7      144 MHz grade, 1.1 sources          routed     +0.119    0.000     +0.144     0         n/a                r08
12   7      grade, own tie at the floorplan     global     +0.139                         2 edges   n/a                r08
13   7      grade, own tie before legalization  global     +0.107                         1 edge    n/a                r08
14   7      grade, own tie after legalization   sign-off   +0.128    0.000     +0.125     0         0    29,361        r09
15   7      low-power patches                   routed     +1.366    0.000     +0.145     1 edge    n/a                r10
16   7      low-power, 31 spare groups          global     +1.038                         1 edge    n/a                r10
17   7      tier window blockages, 29 groups    routed     +1.416    0.000     +0.105     0         n/a                r10
18   7      wiring faults routed by the ECO     sign-off   +1.374    0.000     +0.127     0         0    29,921        r11
19   7      1.4 change, equal signatures        routed     +1.418    0.000     +0.056     n/a       n/a  29,921        r12
20   7      1.4 change, proved nets only        stopped                                   n/a       n/a                r12
21   7      1.4 change, no net at 8 loads       routed     +1.430    0.000     -0.067     n/a       n/a  29,921        r12
22   7      1.4 change, hold inverter pairs     sign-off   +1.299    0.000     +0.126     n/a       0    29,921        r12
23   7      1.4 change, clock on leaves only    sign-off   +1.240    0.000     +0.055     n/a       0    29,921        r12
24   7      1.4 change, leaves at common depth  sign-off   +1.218    0.000     +0.113     n/a       0    29,921        r13
25   4      derivative, segment SRAMs west      global     +1.631    0.000     +0.149     1         n/a                r15
26   4      segment SRAMs east                  routed     +1.593    0.000     +0.143     0         n/a  24,846        r15
27   4      stage cut in calibration stage 2    routed     +1.256    0.000     +0.140     0         n/a                r16
28   4      repair after the tree to 1.9 ns     routed     +1.586    0.000     +0.140     0         n/a                r16
29   4      2.0 ns margin on compound adds      global     +1.826    0.000     +0.150     2         n/a                r16
30   4      placement density 0.50              sign-off   +1.872    0.000     +0.135     0         0    25,434        r16
31   4      DAC window on a strap pair          routed     +1.762    0.000     +0.140     0         n/a                r16
32   4      0.75 ns slews after the tree        routed     +1.788    0.000     +0.144     0         n/a                r16
33   4      north pins on tracks                global     n/a                            27        n/a                r16
34   4      segment SRAMs 40 um from the edge   routed     +1.796    0.000     +0.148     0         n/a                r16
35   4      ECO resizes the cell under a ring   sign-off   +1.796    0.000     +0.139     0         0    25,744        r17
36   7      capture hold pairs on 1.4 (1.6)     sign-off   +1.211    0.000     +0.074     n/a       0    n/a           r18
37   7      deep, product arrangement           global     +0.791    0.000                0         n/a                r21
38   7      deep, u_desc in the second tier     global     +0.815    0.000                0         n/a                r21
39   7      segment clocks 0.65 ns ahead        global     +1.027    0.000     +0.150     0         n/a                r21
40   7      segment clocks 0.80 ns ahead        global     +1.153    0.000                0         n/a                r21
41   7      repair after the tree to 1.9 ns     global     +0.982    0.000     +0.150     0         n/a                r22
42   7      2.0 ns margin on compound adds      global     +0.998    0.000     +0.150     0         n/a                r22
43   7      run 42 routed                       routed     +1.004    0.000     +0.141     0         n/a                r22
44   7      repair after the tree to 2.3 ns     routed     +1.012    0.000     +0.141     0         n/a                r22
45   7      repair after the tree to 2.6 ns     routed     +1.007    0.000     +0.143     0         n/a                r22
46   7      margin on calibration stage 2       sign-off   +1.056    0.000     +0.123     0         0    31,306        r22
47   7      run 46, repair to 2.3 ns            routed     +1.054    0.000     +0.140     0         n/a                r22
48   7      run 46 on placement seed 2          routed     +0.986    0.000     +0.141     0         n/a                r22
49   7      1.9 product, product settings       global     +1.508    0.000     +0.148     1 edge    n/a                r26
50   7      corner blockage, north-east mouth   routed     +1.294    0.000     +0.141     0         n/a                r26
51   7      deep derivative's margins           routed     +1.678    0.000     -0.034     0         n/a                r26
52   7      capture hold repaired               routed     +1.678    0.000     +0.140     0         n/a                r26
53   7      gate on the synchronizer output     tree       n/a                            n/a       n/a                r26
54   7      SRAM advance tolerance 0.20 ns      sign-off   +1.698    0.000     +0.125     0         0    31,614        r27
55   7      1.9 grade, grade settings           tree       n/a                            n/a       n/a                r26
56   7      SRAM advance tolerance 0.20 ns      global     +0.179    0.000     +0.148     1 edge    n/a                r26
57   7      product's window blockage           global     +0.031    0.000     +0.150     2 edges   n/a                r26
58   7      and its corner blockages            routed     +0.110    0.000     +0.143     0         n/a                r26
59   7      gate on the synchronizer output     routed     +0.085    0.000     +0.142     0         n/a                r26
60   7      ECO setup margin 0.20 ns            sign-off   +0.100    0.000     +0.132     0         0    29,447        r27
61   4      1.9 four-mode, its settings         routed     +1.644    0.000     +0.141     0         n/a                r26
62   4      gate on the synchronizer output     sign-off   +1.621    0.000     +0.139     0         0    25,574        r27
63   7      1.9 deep, its settings              routed     +1.094    0.000     +0.143     0         n/a                r26
64   7      gate on the synchronizer output     global     n/a                            1 edge    n/a                r26
65   7      corner blockage, north-west corner  sign-off   +0.949    0.000     +0.141     0         0    31,676        r27
===  =====  ==================================  =========  ========  ========  =========  ========  ===  ============  ======

The routed area of run 8 is 479,181 um2 of cells and seven macros in a core
of 1,869.12 x 1,160.46 um, at 55.97 % utilization. Run 9 is the first on the
fixed outline, with the SRAMs free of signal wires and the kit's own SRAM
views; its routed area is 483,752 um2 of cells at 56.18 %. Release 1.0
(r05) is run 9 rebuilt from a clean checkout with the release bars. Run 10
is release 1.1, a change on the routed, filled database of run 9. It routes
the touched nets incrementally, and that step reports no overflow figure.
Runs 11 to 14 are the 144 MHz grade at clk_core 6.944 ns, laid out from
synthesis of the 1.1 sources on the 1.0 floorplan; their slacks are at that
period, and run 11's routed figures come from the flow's own extraction.
Record r07 is the 1.1 layout timed at the grade's clocks, which is no
layout run. Runs 15 to 18 are the low-power product at 1.1's clocks, laid
out from synthesis of the 1.1 sources with its power patches; run 15 was
routed past its overflow in a scratch copy to read its power, and run 17's
routed figures are from before its ECO stage. Runs 19 to 24 are the
release 1.4 change on run 18's routed, filled database, in its spare cells
and in metal only. The change routes its nets incrementally and reports no
overflow figure; runs 19 and 21 are the flow's own timing, and runs 22 to
24 sign-off's. Runs 25 to 30 are the four-mode derivative
(release 1.5), laid out from synthesis of the 1.4 sources at MODES = 4 on
its own floorplan and smaller die; run 25 placed the plan's arrangement as
a trial, and runs 27 to 35 carry the stage cut. Run 34 stopped in its ECO
stage on one wiring fault, and its setup figure is that of global
routing. Run 36 is the product's change of release 1.6 on the routed,
filled 1.4 database, two pairs of spare inverters ahead of one scan
enable. Its hold figure is that of mode capture at the fast corner, and
its cells are 1.4's. Record r20 gives release 1.6's record run and release
runs, with run 36 rebuilt from a clean checkout. Runs 37 to 48 are the
deep-memory derivative (release 1.7), laid out from synthesis of the 1.4
sources with its own patch on its own floorplan and larger die. Runs 37
to 40 are floorplan and clock advance trials, and run 46 is the layout
that is signed off. Run 48 is run 46's floorplan and settings on another
placement seed, which make deep-second-placement rebuilds to show the
stage spread. Record r23 gives release 1.7's record run and release run,
with run 46 rebuilt from clean checkouts at five and four threads.

Release 1.8 adds no layout run. It writes views of every mode, an extra
bench and the pattern-view simulation for the four parts in production,
whose layouts rebuild byte for byte as released. Record r24 gives the
views of tag awg-1.7 and the development runs of the new checks, and
record r25 the record and release runs.

Runs 49 to 65 are release 1.9, each part laid out anew from synthesis of
its 1.9 sources with its previous floorplan, die and pins. Runs 49 to 52,
55 to 58, 61 and 63 carry the first form of the RTL change, whose
test-mode ready gate reads the core reset net, and the others the
released form (record r26, section 5). Runs 53 and 55 stopped in the
clock tree on an SRAM clock advance beyond its tolerance. The sign-off
runs 54, 60, 62 and 65 are the layouts of release 1.9, with sign-off's
figures from record r27; their hold is the worst of every mode and corner,
capture at the fast corner on each. The other figures are the flow's
own, after global routing where the run stopped there and after routing
and the ECO stage otherwise.
