==========================================
awg electrode waveform engine: integration
==========================================

1. Views
========

Each chip has one awg, placed between the pulse sequencer (west) and the
modulator drivers (east). ``make views`` writes the views below into
``build/flow/views`` from the routed, filled database, and ``make signoff``
builds them after the sign-off run. ``make check-views`` reads each back with
the tool that uses it and stops on the first that fails. The sizes come from
``make views`` on the layout of commit 2dc302a.
The views of release 1.1 are built the same way from the changed layout by
``make eco-views`` into ``build/eco/views``. Section 9 lists what changed.
The four parts in production also hand off the constraints and models of
modes shift and capture, as section 16 gives.

==============================  ===========================  ===========  =============================================
View                            File                         Size         Read back
==============================  ===========================  ===========  =============================================
Layout                          awg.gds                      40.3 MB      KLayout, top cell and box against the LEF
Abstract                        awg.lef                      180 kB       layout tool, with the technology LEF
Timing model, slow              awg_slow_1p08V_125C.lib      1.24 MB      timing tool, every port's arcs
Timing model, fast              awg_fast_1p32V_m40C.lib      1.25 MB      timing tool, every port's arcs
Netlist                         awg.v                        3.6 MB       linked against the cells and SRAMs
Netlist with physical cells     awg_physical.v               8.7 MB       linked, with each SPEF
Parasitics, maximum RC          awg_slow_1p08V_125C.spef     42.2 MB      timing tool, every loaded net annotated
Parasitics, minimum RC          awg_fast_1p32V_m40C.spef     42.3 MB      timing tool, every loaded net annotated
Constraints, modes func, shift  awg_func.sdc, awg_shift.sdc  183 kB each  timing tool, with the netlist and each SPEF
==============================  ===========================  ===========  =============================================

awg.v leaves out the fill cells and antenna diodes, and awg_physical.v keeps
every cell with its supply connections, as layout versus schematic at the
chip needs them. Both SPEF files come from one extraction with the flow's
nominal rules, with every capacitance taken 12 % up (slow) or down (fast) and
resistance as extracted, as the block's sign-off sets its corners apart. Each
Liberty model was written in a session with its corner alone loaded, from the
constraints of mode func without the driving cell, with the clock trees
propagated and the SRAMs at their own corner (fast_1p32V_m55C, the kit's
nearest). The constraints are the project's, written back after the tree is
built, so each port budget stands as a plain delay against a register's
clock pin and the files need nothing beyond the netlist.

2. Clocks
=========

The block has two clock ports at the north centre. The chip must deliver
them as follows.

===========  ===========  ======================================================
Clock        Period       Requirement at the block's ports
===========  ===========  ======================================================
clk_core     8.680 ns     115.2 MHz, the reference of every core-domain port
clk_axi      17.360 ns    divided by two from clk_core, rising edges aligned with
                          clk_core's within 0.3 ns either way
===========  ===========  ======================================================

The block's constraints time clk_core and clk_axi together, with no
synchronizer between them, and add 0.3 ns to the setup and hold uncertainty of
every path between the two clocks. The top must therefore balance the two
branches to within 0.3 ns at the block's clock pins, at every corner. A larger
skew can capture an acknowledge or read data early, which the block's Liberty
model does not show, because these paths lie inside the block.

The insertion delays below run from each clock port to the registers, as the
model comparison (``make model-compare``) reads them on the same layout. The
segment SRAMs' clock pins are taken about 0.5 ns ahead of the clk_core
registers inside the block.

===========  ======  ===========  ============  ==========
Clock        Corner  Early (ns)   Late (ns)     Mean (ns)
===========  ======  ===========  ============  ==========
clk_core     slow    1.288        1.424         1.358
clk_core     fast    0.527        0.583         0.554
clk_axi      slow    0.855        0.945         0.901
clk_axi      fast    0.345        0.382         0.363
===========  ======  ===========  ============  ==========

The Liberty models already carry these delays. Their setup, hold and
clock-to-output arcs run from the clock pins through the trees, and each
model also has the clock tree's minimum and maximum path as an arc, so the
top times the model with propagated clocks and adds only its own branches.
In mode shift both clocks run at 40 ns, and scan_en and test_mode are high.

3. Model against flat timing
============================

The block was timed through each Liberty model with the specification's port
budgets and compared with flat timing of the routed netlist and SPEF at the
same corner (``make model-compare``, layout of commit 2dc302a). The table
gives the worst slack of each port group, with the difference as model minus
flat.

==========  ======  =====  =========  ==========  ==========
Ports       Corner  Check  Flat (ns)  Model (ns)  Difference
==========  ======  =====  =========  ==========  ==========
timestamp   slow    setup  2.214      2.215       +0.001
event in    slow    setup  2.314      2.315       +0.001
event out   slow    setup  3.468      3.433       -0.036
DAC         slow    setup  3.788      3.752       -0.036
AXI in      slow    setup  6.698      6.698       0.000
AXI out     slow    setup  7.953      7.918       -0.035
scan in     slow    setup  2.761      2.762       +0.001
scan out    slow    setup  2.720      2.685       -0.035
resets      slow    setup  3.303      4.328       +1.025
timestamp   fast    hold   0.175      0.175       -0.001
event in    fast    hold   0.151      0.150       0.000
event out   fast    hold   0.160      0.146       -0.013
DAC         fast    hold   0.173      0.160       -0.013
AXI in      fast    hold   0.136      0.131       -0.005
AXI out     fast    hold   0.174      0.169       -0.005
scan in     fast    hold   0.174      0.174       -0.001
scan out    fast    hold   0.260      0.246       -0.013
==========  ======  =====  =========  ==========  ==========

Inputs agree within 1 ps for a group and 9 ps for any one port. Outputs read
13 to 36 ps pessimistic, nearly the same for every port of a clock, because
flat timing credits the clock path that the launching register shares with
the reference register and a pin-based model cannot. The chip can trust both
models for setup and hold at the ports to these figures. The resets are the
exception: their bound is a maximum delay that ignores clock latency, and the
model reads it 0.3 to 1.24 ns optimistic. That bound ends inside the block and
is closed by the block's own sign-off, so the chip has only to deliver the
resets as section 4 asks. Since release 1.8 the comparison leaves the
resets out and judges the other ports in every mode (section 16.3).

4. Resets
=========

rst_core_n and rst_axi_n are asynchronous, active low, and synchronized on
both edges inside the block by two flops, each in its own domain, and
rst_core_n reaches the core domain two clk_core edges later. They may be asserted and released at any time
and in either order, with both clocks running. rst_core_n must stay low for
at least 8 clk_core cycles and rst_axi_n for at least 8 clk_axi cycles. The
awg specification, section 2.2, gives what each reset clears and what the
other domain sees.

The next table gives the edges at which each domain enters and leaves
reset in mode func. F is the first edge of the domain's clock that samples
its reset port low, and R the first that samples it high again. Each
domain stays in reset for as many cycles of its clock as its port is low.

======  ===========  =======================  =======================  ======================
Domain  Clock        Enters reset just after  Leaves reset just after  First edge that loads
======  ===========  =======================  =======================  ======================
core    clk_core     F + 3                    R + 3                    R + 4
AXI     clk_axi      F + 1                    R + 1                    R + 2
======  ===========  =======================  =======================  ======================

The pulse sequencer's first strobe after a core reset is accepted at
edge R + 4 at the earliest. In releases 1.0 to 1.8 the core domain enters
reset just after edge F + 1 and leaves it just after edge R + 1. During a
core reset the AXI slave gives no handshake to a PUSH or QUEUE_COMMIT write
or a descriptor or segment access until the core domain leaves reset, and
the access then completes normally (awg interface, section 4). Register and
calibration accesses proceed.

In mode shift and in scan capture, test_mode bypasses both synchronizers
and the core domain's delay flops, and the reset ports reach the registers directly, so each domain is in
reset exactly while its port is low.

5. Pins
=======

Pins lie on the edges below, 0.2 um wide and 0.8 um long. Positions are pin
centres from the die's lower-left corner, and buses run from bit 0 upward in
the order given.

=====  =======  =====================================================  ===================  =======
Edge   Layer    Pins, in order                                         Span (um)            Pitch
=====  =======  =====================================================  ===================  =======
west   Metal3   ts_value[47:0], ts_strobe                              y 443.10 to 503.58   1.26
west   Metal3   scan_in[7:0]                                           y 506.10 to 514.92   1.26
west   Metal3   evt_in_data[95:0], evt_in_valid                        y 522.48 to 925.68   4.20
east   Metal3   scan_out[7:0]                                          y 31.50 to 60.90     4.20
east   Metal3   evt_out_data[95:0], evt_out_valid                      y 522.48 to 925.68   4.20
south  Metal2   dac_code[15:0], dac_channel[4:0], dac_valid            x 921.12 to 971.52   2.40
north  Metal2   AXI write address, write data and strobe, response     x 886.56 to 943.20   0.96
north  Metal2   scan_en, rst_core_n, clk_core, clk_axi, rst_axi_n,     x 944.16 to 948.96   0.96
                test_mode
north  Metal2   AXI read address, read data and response, irq          x 949.92 to 1001.76  0.96
=====  =======  =====================================================  ===================  =======

On the north edge the write channel runs axi_awaddr[15:0], axi_awvalid,
axi_awready, axi_wdata[31:0], axi_wstrb[3:0], axi_wvalid, axi_wready,
axi_bresp[1:0], axi_bvalid and axi_bready, and the read channel
axi_araddr[15:0], axi_arvalid, axi_arready, axi_rdata[31:0], axi_rresp[1:0],
axi_rvalid, axi_rready and irq. Bit i of the event bus enters and leaves at
the same height, so the bus runs straight across the block.

Signal routing inside the block uses Metal1 to Metal5, and the LEF closes
those layers and TopMetal1 over the whole die. TopMetal2 is free for the
chip.

6. Supplies
===========

The supply pins VDD and VSS are the TopMetal1 straps of the block's grid,
4 um wide and as high as the die. VSS straps are centred at x = 32 + 60k um
and VDD straps at x = 62 + 60k um, for k = 0 to 30.

The static drop limit of 2 % per rail (of the 1.2 V supply) is shared between
the levels, since their drops add. The block takes 1 % from its TopMetal1 pins
to the cells, and the chip must deliver the supply to those pins within the
other 1 %. The block's figure of 0.11 % (1.33 mV on each rail, workload power
28.3 mW) assumes that the chip runs TopMetal2 straps east-west over the
block in VDD and VSS pairs at a pitch of 150 um, VDD centred at y = 60 + 150k
um and VSS at y = 135 + 150k um, each joined to every TopMetal1 strap of its
net that it crosses. Fed along the whole length of every strap the figure is
the same, since the Metal1 rails between straps carry most of the drop.

Where the chip lays wide TopMetal2 lines side by side over the block, the
kit's rule keeps them at least 5 um apart. The block draws no TopMetal2, so
the rule binds the chip's straps only.

6.1 Power
---------

The block's power budget on the chip is 26.8 mW at the typical corner for
the product and both derivatives, and 37 mW for the 144 MHz grade. Sign-off
judges it on each part's workload, averaged over the whole run. Power rises
with the share of cycles that carry frames (the duty of dac_valid), so a
chip that runs frames more often than the workload draws more. The next
table gives each part's measured power on its workload and on its frames
run, each averaged over the whole run, and the share of that run's cycles
that carry frames.

=======================  ======  ===========================  ===========================
Part                     Record  Workload                     Frames run
=======================  ======  ===========================  ===========================
Product (release 1.4)    r13     24.05 mW, 4,800 of 11,319    35.52 mW, 8,160 of 11,303
                                 cycles (42.4 %)              cycles (72.2 %)
144 MHz grade            r09     35.32 mW, 4,800 of 11,319    no frames run
                                 cycles (42.4 %)
Four-mode derivative     r17     19.31 mW, 4,800 of 8,507     24.81 mW, 8,160 of 9,991
                                 cycles (56.4 %)              cycles (81.7 %)
Deep-memory derivative   r23     25.49 mW, 4,800 of 11,319    37.60 mW, 8,160 of 11,303
                                 cycles (42.4 %)              cycles (72.2 %)
=======================  ======  ===========================  ===========================

Each workload runs 150 frames and each frames run 255, back to back after
a set-up over AXI, and both figures average over the set-up as well. At
MODES = 4 the set-up writes fewer segment and calibration words, so the
four-mode derivative's frames run is shorter.

Power at other frame shares is estimated by taking it as linear in the
share s between the two runs, with P_w and s_w the workload's power and
share and P_f and s_f those of the frames run:

    P(s) = P_w + (P_f - P_w) x (s - s_w) / (s_f - s_w)

Back-to-back frames have s = 1, which lies beyond both runs, and the budget
B is reached at s = s_w + (B - P_w) x (s_f - s_w) / (P_f - P_w). The next
table gives both estimates.

=======================  ===========  ===========================  ===========================
Part                     Budget (mW)  Budget holds up to a frame   Back-to-back frames,
                                      share of, estimate           estimate (mW)
=======================  ===========  ===========================  ===========================
Product                  26.8         49.6 %                       46.2
144 MHz grade            37           not estimated                not estimated
Four-mode derivative     26.8         90.8 %                       28.8
Deep-memory derivative   26.8         45.6 %                       48.9
=======================  ===========  ===========================  ===========================

The grade has no frames run, so neither figure is estimated for it. Where
the chip runs a part's frames above the share in the table over any window
that its supply budget averages, it must budget that part's figure for
back-to-back frames.

7. Scan
=======

The chains are stitched by location after placement. No chain mixes clocks,
and none ends on a synchronizer's first stage.

=====  ========  ======  ===========  ===========
Chain  Clock     Flops   Input        Output
=====  ========  ======  ===========  ===========
0      clk_core  488     scan_in[0]   scan_out[0]
1      clk_core  489     scan_in[1]   scan_out[1]
2      clk_core  488     scan_in[2]   scan_out[2]
3      clk_core  489     scan_in[3]   scan_out[3]
4      clk_core  488     scan_in[4]   scan_out[4]
5      clk_core  489     scan_in[5]   scan_out[5]
6      clk_core  488     scan_in[6]   scan_out[6]
7      clk_axi   269     scan_in[7]   scan_out[7]
=====  ========  ======  ===========  ===========

To shift, the tester sets test_mode and scan_en high, runs both clocks at
40 ns with rising edges aligned, changes scan_in after each rising edge and
samples scan_out before the next. A pattern enters scan_out after as many
rising edges as the chain has flops. For capture, test_mode stays high and
scan_en goes low for the capture edges. The reset ports act directly on the
registers while test_mode is high, and the clock gates stay open while
scan_en is high. The chain lengths above are those of release 1.0. Each
part's pattern view lists its own chains.

7.1 Capture timing
------------------

Mode capture is signed off on each part with both clocks at 40 ns and
rising edges aligned, test_mode at 1, and every input, scan_en and the
resets included, changing 0 to 16 ns after a clock edge. scan_en is timed
against clk_core, so its branches into the clk_axi domain carry the 0.35 ns
hold uncertainty between the clocks that the top must hold in this mode
too. The table gives the sign-off slacks in capture (ns).

=====================  ===========  ===========  ==========  ==========
Part                   Setup, slow  Setup, fast  Hold, slow  Hold, fast
=====================  ===========  ===========  ==========  ==========
Product (1.6 change)   +9.793       +13.585      +0.395      +0.074
144 MHz grade          +10.983      +14.026      +0.365      +0.011
Four-mode derivative   +10.108      +13.690      +0.321      +0.011
=====================  ===========  ===========  ==========  ==========

On every part the worst hold path in capture runs from scan_en to the SCE
pin of a clk_axi flop on a short branch of the scan_en tree. On release 1.4
that path missed hold by 0.094 ns at u_axi_reset.stage1_reset_n, and the
product's change in metal puts two pairs of spare inverters ahead of that
pin (runs, record r18). The grade and the derivative keep only 0.011 ns
on these paths, so the tester should change scan_en well after the
capture edge. Any point up to 16 ns after the edge is within the signed-off
budget, and setup keeps about 10 ns beyond it.

7.2 Pattern view
----------------

make scan-test writes each part's stuck-at pattern set as a text view,
build/atpg/PART/patterns.view (PART is product, g144, m4 or deep). The tester
runs it as the protocol of the awg specification, section 15.1, at 40 ns
a cycle. A reset cycle starts the sequence (both resets low, test_mode and
scan_en high, no clock edge). Each pattern then takes L shift cycles of
load, one capture cycle and L shift cycles of unload, the unload of one
pattern being the load of the next. In a shift cycle scan_en, test_mode
and both resets are high, the other inputs are 0, and both clocks give one
rising edge. In a capture cycle scan_en is low, test_mode and the resets
are high, scan_in is 0, the pattern's port values are applied, and both
clocks rise together once. A reset pattern gives no clock edge in its
capture cycle and drives the resets to the values that it names. Inputs
are set before the rising edge of a cycle and outputs are strobed before
it. The view has one record a line, with fields separated by single
spaces and X as a don't-care bit, in the order of the table.

=================================  ===============================================
Record                             Content
=================================  ===============================================
view, netlist, seed                format version, the netlist and the
                                   generator's seed
shift L, chains N                  the load length and the number of chains
chain K CLOCK N                    chain K from scan_in[K] to scan_out[K], then N
                                   records "cell NAME", scan_in side first
inputs N NAMES                     the input port bits of each "ports" record
outputs N NAMES                    the output port bits of each "strobe" record
patterns N                         the number of patterns
pattern P KIND                     KIND is "clock", or "reset C A" with the
                                   values of rst_core_n and rst_axi_n
load K BITS                        scan_in[K] in the L load cycles, first cycle
                                   first, leading filler 0 on shorter chains
ports BITS                         input values of the capture cycle
strobe BITS                        outputs expected in the capture cycle
unload K BITS                      scan_out[K] expected in the L unload cycles,
                                   first cycle first
=================================  ===============================================

Each part's view is also simulated whole on the final netlist that it
names, with the kit's cell models and the SRAM wrappers, by make
pattern-sim-PART after the view is written. The simulation follows the
sequence above cycle by cycle, reset patterns included, and compares every
expected unload and strobe bit of 0 or 1 with the netlist. An unknown value
in the netlist against such a bit counts as a mismatch. No bit differs on
any of the four parts, and the netlist leaves unknown exactly the bits that
the view marks X. The table gives the figures of the runs on the 1.7
record build, whose views equal the released ones (record r24), which the
record run of release 1.8 repeated bit for bit (record r25).

=======================  ========  ============  ==========  ============
Part                     Patterns  Unload bits   Don't care  Strobe bits
                                   compared                  compared
=======================  ========  ============  ==========  ============
Product (1.6 change)     1,251     4,652,851     271,085     211,419
144 MHz grade            1,189     4,181,596     469,772     200,941
Four-mode derivative     1,208     4,094,432     196,384     204,152
Deep-memory derivative   1,243     4,660,244     271,980     210,067
=======================  ========  ============  ==========  ============

The expected bits come from the pattern generator's own simulation of the
same netlist, so the run shows that the kit's cell models, the SRAM
wrappers and the tester sequence reproduce the view. The random patterns
of the capture simulation tie the netlist to the RTL.

7.3 Tester time and coverage
----------------------------

The table gives each part's pattern set and its measured stuck-at
coverage, from make scan-test's generation and coverage runs on commit
cebf71c, which the record run on commit cd0a2a2 repeated with the same
views byte for byte and the same figures (runs, record r20; the awg
verification, section 10.3, gives the classes). Tester
time counts the reset cycle and every load, capture and unload cycle at
25 MHz.

=======================  ========  ==========  =============  ====================
Part                     Patterns  Tester      Test coverage  Wilson 95 % interval
                                   time
=======================  ========  ==========  =============  ====================
Product (1.6 change)     1,251     24.69 ms    97.56 %        96.78 to 98.15 %
144 MHz grade            1,189     23.32 ms    97.23 %        96.41 to 97.87 %
Four-mode derivative     1,208     21.52 ms    98.58 %        97.95 to 99.02 %
=======================  ========  ==========  =============  ====================

8. Pin access
=============

The LEF closes Metal1 to TopMetal1 over the whole die, its own pins
included, so it was routed in a generated trial top with the flow's router
(``make pin-access``, with ``VIEW_DIR`` naming the views). The top places the
block 80.64 um inside its die edge and puts one port on that edge facing
each signal pin, on the pin's layer and track. On the 1.0 and the 1.1 LEF,
all 402 signal nets were routed globally and in detail on Metal2 to Metal5
with no violation, no open and no pin left without an access point, and
each wire overlaps its pin by 0.58 um. TopMetal2 lines 4 um wide, placed as
section 6 assumes, joined all 31 VDD and all 31 VSS straps, with 8 vias on
each VDD strap and 7 on each VSS strap. The obstructions were therefore left
as written. A wire can enter a pin only across the block's edge on the
pin's own layer, since the obstructions allow no via onto it. A pin moved
5 um inside the edge, or a strap taken out, fails the check
(``make test-pin-access``).

The trial top has no rows or other logic, so it shows access, not
congestion at the chip's edge of the block. OpenROAD's own router, run once
on the same top outside make, also routed every net without a violation, but
its wires stopped at the block edge and met each pin only at its outer end.

9. Changes in release 1.1
=========================

Release 1.1 is an ECO on the routed 1.0 layout. The outline, pins, pin
order, placement of every 1.0 cell and the clock tree's sinks are those of
1.0, as the 1.1 sign-off's frozen check confirms. For the chip the changes
are the following.

==========================  ======================================================================
Item                        Change from 1.0
==========================  ======================================================================
EARLY_COUNT, SKIP_COUNT     saturate at 0xFFFF until core reset instead of wrapping (interface,
                            section 3)
axi_bresp[0], axi_rresp[0]  each driven by its own tie cell, so the chip's LVS sees two nets
clk_core tree               two leaf buffers that drove nothing removed; insertion delays as in
                            section 2 to the picosecond
Cells                       37 added (32 OR gates, 4 overflow gates, 1 tie cell), 2 removed
Timing models               every port group within 1 ps of 1.0 (``make eco-views``)
LEF, GDS outline, pins      unchanged
==========================  ======================================================================

The 1.1 views replace the 1.0 views as a set. The netlist, SPEF, Liberty
models and GDS all change, so none of the 1.0 files may be mixed with them.

10. The 144 MHz grade
=====================

The grade is release 1.1 laid out again at a faster clock. Its function,
registers, cycle behaviour, pins, pin order, outline and supply straps are
those of 1.1, as its sign-off's frozen check confirms against the 1.1 DEF,
so the chip takes it in place of 1.1 without any change outside the
block's clocks. Its views are a set of their own, with the same file names
as 1.0's, built by ``make g144-views`` into the grade's build folder. None
of them may be mixed with the 1.0 or 1.1 files.

===========  ===========  ======================================================
Clock        Period       Requirement at the block's ports
===========  ===========  ======================================================
clk_core     6.944 ns     144 MHz, the reference of every core-domain port
clk_axi      13.888 ns    divided by two from clk_core, rising edges aligned with
                          clk_core's within 0.3 ns either way
===========  ===========  ======================================================

The port budgets of section 2 stay in ns. The insertion delays of the
grade's trees, as the grade's model comparison reads them, are these.

===========  ======  ===========  ============  ==========
Clock        Corner  Early (ns)   Late (ns)     Mean (ns)
===========  ======  ===========  ============  ==========
clk_core     slow    1.262        1.395         1.292
clk_core     fast    0.522        0.577         0.531
clk_axi      slow    0.952        1.052         1.009
clk_axi      fast    0.401        0.444         0.423
===========  ======  ===========  ============  ==========

Inside the block the segment SRAMs' clock pins are taken about 0.6 ns, and
the calibration SRAMs' read-port clock pins about 0.3 ns, ahead of the
clk_core registers, so that the reads fit the shorter cycle. The kit's
Liberty gives the SRAMs a minimum pulse width but no minimum cycle time, so
their operation at 6.944 ns rests on the Liberty tables alone, with no
cycle figure from the kit to check it against.

Through its Liberty models the grade agrees with its own flat timing as 1.0
does. Input groups agree within 1 ps. Output groups read 30 to 39 ps
pessimistic at the slow corner and 13 to 16 ps at the fast corner, and the
reset bound 0.92 to 1.26 ns optimistic, for the reasons of section 3. The
trial top of section 8 reaches all 402 signal pins of the grade's LEF and
joins its 31 VDD and 31 VSS straps.

11. The low-power product
=========================

The low-power product (release 1.3) is release 1.1 laid out again with
clock gates in front of its SRAM read registers and pipeline data, at 1.1's
clocks. Its function, registers, cycle behaviour, pins, pin order, outline
and supply straps are those of 1.1, as its sign-off's frozen check confirms
against the 1.1 DEF, so the chip takes it in place of 1.1 with no change.
Its views are a set of their own, with the same file names as 1.0's, built
by ``make lp-views`` into the product's build folder. None of them may be
mixed with the 1.0, 1.1 or 1.2 files.

11.1 Spare cells
----------------

The base layers carry 29 groups of spare cells for later changes in metal
only, fixed on a 200 um lattice over the standard-cell rows and clear of
the SRAMs, their halos and the tier window. Each group is one row of 12
abutted cells, 42.72 um wide. The cells of group N are named
spare_N_ROLE_INDEX, and its tie nets spare_N_high_0, spare_N_low_0 and
spare_N_low_1.

=======  ================  =====  ===============================================
Role     Cell              Count  Pins as placed
=======  ================  =====  ===============================================
tiehi    sg13g2_tiehi      1      drives the NAND2, AND-OR-invert and reset pins
tielo    sg13g2_tielo      2      drive every other input
inv      sg13g2_inv_2      2      input low, output open
nand2    sg13g2_nand2_1    2      inputs high, output open
nor2     sg13g2_nor2_1     2      inputs low, output open
a21oi    sg13g2_a21oi_1    1      inputs high, output open
mux2     sg13g2_mux2_1     1      inputs and select low, output open
flop     sg13g2_sdfrbp_1   1      CLK, D, SCD and SCE low, RESET_B high, outputs open
=======  ================  =====  ===============================================

The spare flops are on no scan chain and no clock tree, and the spare
cells and their tie nets are marked do-not-touch, which a change that uses
one must clear for the cells and nets that it rewires. A group's west edge
and row are listed in the flow's spares report (place/spares.rpt). The
lattice's lines lie at about 189, 389, 590, 790 and 990 um from the die's
south edge, and its columns 200 um apart from 146.56 um.

11.2 Clocks
-----------

The product runs at 1.1's clocks, and the port budgets of section 2 hold
unchanged. The new gates sit inside the block behind the trees, so the
insertion delays move a little from 1.1's. The product's model comparison
reads them as follows.

===========  ======  ===========  ============  ==========
Clock        Corner  Early (ns)   Late (ns)     Mean (ns)
===========  ======  ===========  ============  ==========
clk_core     slow    1.438        1.589         1.510
clk_core     fast    0.588        0.650         0.614
clk_axi      slow    1.076        1.189         1.127
clk_axi      fast    0.457        0.505         0.475
===========  ======  ===========  ============  ==========

Through its Liberty models the product agrees with its own flat timing as
1.0 does. Input groups agree within 9 ps. Output groups read 14 to 49 ps
pessimistic, and the reset bound 1.0 to 1.4 ns optimistic at the slow
corner, for the reasons of section 3. The trial top of section 8 reaches
all 402 signal pins of the product's LEF and joins its 31 VDD and 31 VSS
straps.

12. Changes in release 1.4
==========================

Release 1.4 adds the ENDED interrupt (interface specification, section 3)
as a change in metal only on the routed 1.3 layout. Its base layers are
those of 1.3, cell for cell and fill included, so a chip built on 1.3's
base masks takes 1.4 by new masks of Metal1 to Metal5 and Via1 to Via4
alone. Ports, pins, pin order, outline, supply straps and every other
function and cycle are those of 1.3, as the 1.4 sign-off's frozen check and
the comparison of the two RTL releases at every edge confirm. Its views
carry the same file names as 1.0's, built by ``make ended-views`` into
build/ended/views, and none of them may be mixed with those of earlier
releases.

==============================  =====================================================================
What the chip sees              Change from 1.3
==============================  =====================================================================
IRQ_STATUS [2], IRQ_ENABLE [2]  ENDED and its enable, both 0 after AXI reset
irq                             may also rise for ENDED, under IRQ_ENABLE [2]
Base layers and masks           unchanged below Metal1; Metal1 to Metal5 and Via1 to Via4 new
Timing views                    new, from the changed layout
Spare cells                     48 of 348 used by the change, the rest tied as before
==============================  =====================================================================

Software tells 1.4 from 1.3 by writing 1 to IRQ_ENABLE [2] and reading it
back: 1.3 returns 0 and 1.4 returns 1. The change is invisible to software
that never sets IRQ_ENABLE [2], since ENDED alone never moves irq, but a
read of IRQ_STATUS returns bit 2 set after a zone has ended, where 1.3 read
0, so software that compares the whole word with a constant must mask it.
Firmware that writes all ones to IRQ_STATUS to clear it clears ENDED too.

The clock trees are those of 1.3 with four new sinks on existing leaves,
and the model comparison of the 1.4 views in the record run of commit
9f031c6 reads the insertion delays below, within 2 ps of 1.3's (section
11.2). The Liberty models of 1.4 replace 1.3's for the chip's timing.

===========  ======  ===========  ============  ==========
Clock        Corner  Early (ns)   Late (ns)     Mean (ns)
===========  ======  ===========  ============  ==========
clk_core     slow    1.439        1.590         1.512
clk_core     fast    0.589        0.651         0.614
clk_axi      slow    1.076        1.189         1.129
clk_axi      fast    0.457        0.505         0.476
===========  ======  ===========  ============  ==========

13. The four-mode derivative
============================

Release 1.5 is a new layout of the block at MODES = 4 (specification,
section 14) on a smaller die. Its port names, pin sides, the order of pins
along each edge, clocks, modes, port budgets, supply layers and function
are those of release 1.4, and software sees only the differences that the
interface specification gives at the end of its section 3. Its pin
positions and outline are its own, so a chip takes it as a new macro, not
as a drop-in for 1.0 to 1.4. Its views carry the same file names as 1.0's,
built by ``make m4-views`` into build/m4/views, and none of them may be
mixed with those of earlier releases.

The next table gives the outline and the pins by edge, from the final DEF
of the derivative, in um from the die's lower-left corner.

================================  =========  ======================================
Item                              Edge       Place
================================  =========  ======================================
Die                                          1,675.20 x 1,047.06 um (1,754,035 um2)
Core                                         1,651.20 x 1,024.38 um at (12.00, 11.34)
ts_value, ts_strobe               west       y 163.38 to 223.86, 1.26 um apart
scan_in                           west       y 226.38 to 235.20
evt_in_data, evt_in_valid         west       y 237.72 to 519.96, 2.94 um apart
evt_out_data, evt_out_valid       east       the heights of evt_in, bit for bit
scan_out                          east       y 31.50 to 60.90
dac_code, dac_channel, dac_valid  south      x 801.60 to 852.00
AXI, irq, clocks, resets, test    north      x 708.00 to 823.20, 0.96 um apart
clk_core, clk_axi                 north      x 767.52 and 768.48
TopMetal1 straps                  all        27 VDD and 28 VSS, 4 um at a 60 um pitch
================================  =========  ======================================

The latency from the cycle that samples ts_strobe to the cycle that drives
zone 0's first code is 17 clk_core cycles (13 + MODES), fixed and the same
every frame, where releases 1.0 to 1.4 have 20. The chip's pulse sequencer
must be set for it.

The model comparison of the derivative's views (make m4-model-compare) in
the record run of commit 8f453fa reads the register arrivals below.

===========  ======  ===========  ============  ==========
Clock        Corner  Early (ns)   Late (ns)     Mean (ns)
===========  ======  ===========  ============  ==========
clk_core     slow    1.274        1.408         1.338
clk_core     fast    0.517        0.571         0.545
clk_axi      slow    0.832        0.919         0.880
clk_axi      fast    0.343        0.378         0.357
===========  ======  ===========  ============  ==========

The chip's feed points on the derivative's straps are those of its own
supply file (signoff/awg_m4.supply.toml), on the TopMetal2 lines of 1.0
(VDD from 60 um and VSS from 135 um, 150 um apart). Its 22 spare groups are
tied and fixed as in 1.3.

14. Changes in release 1.6
==========================

Release 1.6 adds the scan test of section 7 to the three parts and changes
the product's layout in metal only. The grade and the derivative keep their
layouts and views of 1.2 and 1.5.

The product of release 1.6 is release 1.4 with two pairs of 1.3's spare
inverters ahead of the SCE pin of u_axi_reset.stage1_reset_n, so that
scan_en reaches it late enough for hold in mode capture (section 7.1). Its
base layers are those of 1.3 and 1.4, cell for cell and fill included, so a
chip built on 1.3's base masks takes it by new masks of Metal1 to Metal5 and
Via1 to Via4 alone. Ports, pins, pin order, outline, supply straps and
function are those of 1.4, as the sign-off's frozen check and the proof of
the routed layout against the 1.4 RTL show, and sign-off reads 1.4's clock
skew and slew (0.178 ns, 99 ps). Its views carry the
same file names as 1.0's, built by ``make scan-eco-views`` into
build/scan_eco/views, and replace 1.4's.

==============================  =====================================================================
What the chip sees              Change from 1.4
==============================  =====================================================================
Function, registers, latency    none; 20 cycles from strobe to zone 0's first code
scan_en                         two inverter pairs more on one branch, into the clk_axi domain
Base layers and masks           unchanged below Metal1; Metal1 to Metal5 and Via1 to Via4 new
Timing views                    new, from the changed layout
Spare cells                     4 more spare inverters used, 45 of 49 free ones left
Pattern view                    build/atpg/product/patterns.view, from its final netlist
==============================  =====================================================================

The views hold the constraints of modes func and shift only. The chip times
mode capture with the figures of section 7.1; the block's capture
constraints are constraints/awg_capture.sdc in the repository and are not
copied into the views.

15. The deep-memory derivative
==============================

Release 1.7 is a new layout of the block with twice the segment and
descriptor memory (specification, section 16) on a larger die. Its port
names, pin sides, the order of pins along each edge, clocks, modes, port
budgets, supply layers and latency are those of release 1.4, and software
sees only the differences that the interface specification gives at the
end of its section 3. Its pin positions and outline are its own, so a chip
takes it as a new macro. Its views carry the same file names as 1.0's and
add awg_capture.sdc, the constraints of mode capture, built by ``make
deep-views`` into build/deep/views, and none of them may be mixed with
those of earlier releases.

The next table gives the outline and the pins by edge, from the final DEF
of the derivative, in um from the die's lower-left corner.

================================  =========  ======================================
Item                              Edge       Place
================================  =========  ======================================
Die                                          2,092.80 x 1,307.88 um (2,737,131 um2)
Core                                         2,068.80 x 1,285.20 um at (12.00, 11.34)
ts_value, ts_strobe               west       y 443.10 to 503.58, 1.26 um apart
scan_in                           west       y 506.10 to 514.92
evt_in_data, evt_in_valid         west       y 522.48 to 925.68, 4.20 um apart
evt_out_data, evt_out_valid       east       the heights of evt_in, bit for bit
scan_out                          east       y 31.50 to 60.90
dac_code, dac_channel, dac_valid  south      x 1,041.60 to 1,092.00
AXI, irq, clocks, resets, test    north      x 986.40 to 1,101.60, 0.96 um apart
clk_core, clk_axi                 north      x 1,045.92 and 1,046.88
TopMetal1 straps                  all        34 VDD and 35 VSS, 4 um at a 60 um pitch
================================  =========  ======================================

The latency from the cycle that samples ts_strobe to the cycle that drives
zone 0's first code is 20 clk_core cycles, fixed and the same every frame,
as in releases 1.0 to 1.6.

The model comparison of the derivative's views (make deep-model-compare)
in the record run of commit 42abfb1 reads the register arrivals below.

===========  ======  ===========  ============  ==========
Clock        Corner  Early (ns)   Late (ns)     Mean (ns)
===========  ======  ===========  ============  ==========
clk_core     slow    1.596        1.764         1.675
clk_core     fast    0.656        0.725         0.683
clk_axi      slow    1.099        1.214         1.163
clk_axi      fast    0.453        0.500         0.479
===========  ======  ===========  ============  ==========

The segment SRAMs' clock pins are taken 0.65 ns ahead of the clk_core
register mean, which the views carry like any other internal arrival.

The power budget of 26.8 mW holds on the derivative's workload, whose
frames take 42.4 % of its cycles (25.49 mW). Taken as linear in the frame
share between the workload and the frames run (37.60 mW, frames in 72.2 %
of its cycles), as section 6.1 derives, the budget holds up to a frame
share of about 46 %. The chip must keep the derivative's frames below that
share over any window that its supply budget averages, or budget about
49 mW for back-to-back frames.

The chip's feed points on the derivative's straps are those of its own
supply file (signoff/awg_deep.supply.toml), on the TopMetal2 lines of 1.0
(VDD from 60 um and VSS from 135 um, 150 um apart). Its 27 spare groups are
tied and fixed as in 1.3. Its scan test follows section 7, with every flop
on one of the eight chains and the pattern view in
build/atpg/deep/patterns.view.

16. Test-mode views (release 1.8)
=================================

16.1 Files
----------

The four parts in production have views for all three of the block's
modes. For release 1.9 ``make stall-product-views``, ``make
stall-g144-views``, ``make stall-m4-views`` and ``make stall-deep-views``
write them into ``build/stall/PART/views`` (PART is product, g144, m4 or
deep). Each
folder holds the layout, abstract, netlists and parasitics of section 1,
which serve every mode, and the constraints and Liberty models below. Each
model's library name is its file name without ``.lib``, and its cell is
awg. runs/released.sha256 holds the digests of each part's views of
releases 1.8 and 1.9. The views of releases 1.0 to 1.4 keep the func and
shift constraints and the func models alone.

=======  ===============  ===============================  ===============================
Mode     Constraints      Model, slow (1.08 V, 125 C)      Model, fast (1.32 V, -40 C)
=======  ===============  ===============================  ===============================
func     awg_func.sdc     awg_slow_1p08V_125C.lib          awg_fast_1p32V_m40C.lib
shift    awg_shift.sdc    awg_shift_slow_1p08V_125C.lib    awg_shift_fast_1p32V_m40C.lib
capture  awg_capture.sdc  awg_capture_slow_1p08V_125C.lib  awg_capture_fast_1p32V_m40C.lib
=======  ===============  ===============================  ===============================

In each mode the chip times the block with that mode's constraints and
that mode's model at each corner, with awg.lef for its outline and pins.
Flat timing at the chip reads awg_physical.v and the SPEF of the corner
with the same constraints. A model must not be read with another mode's
constraints. Each model was written in a session with one corner and its
own mode's constraints alone, with the clock trees propagated. The
test-mode models carry the setup and hold of every input that the mode
leaves free against the 40 ns clocks, and the clock-to-output delay of
every output, scan_out[7:0] included.

The tester holds scan_en and test_mode at 1 throughout shift, and
test_mode at 1 throughout capture. The shift models therefore have no arcs
on scan_en or test_mode, and the capture models none on test_mode. In
capture, scan_en is an ordinary tester input and carries setup and hold
arcs.

16.2 Resets in the test modes
-----------------------------

In shift and capture, test_mode bypasses both reset synchronizers, so each
reset port reaches the reset pins of its whole domain directly. The
block's sign-off bounds that path at 16 ns from the port to every reset
pin of the domain, recovery included and clock latency ignored. A reset
pulse replaces the capture edge of its tester cycle, so no removal check
applies. The chip must keep two rules.

* No clock edge may come on either clock while a reset changes.
* Each reset must be released at the block's pin at least 16 ns before
  the next rising edge of either clock at the block's clock pins.

The test-mode models carry the second rule as a recovery arc of 16 ns on
each reset port, rst_core_n against clk_core and clk_axi and rst_axi_n
against clk_axi, and no removal arc. The model writer turns the bound into
setup arcs that take the clock latency off it, so the view script replaces
them with the bound itself. The read-back compares each recovery value
with the bound in the part's SDC.

16.3 Model against flat timing
------------------------------

``make model-compare`` and its per-part forms time each model of each part
in a top of its own with the specification's port budgets, and compare the
result with flat timing of the routed netlist and SPEF in the same mode
and at the same corner, at every port. An input must agree within 10 ps
either way, and an output may read only pessimistic. The resets are left
out of the comparison, because their bound ignores clock latency, which
flat timing and a model clocked at its pins read differently. Section 16.2
gives the bound that applies to them.

The table gives, for each part and corner, the input nearest its limit
and the most pessimistic output, as model minus flat slack. The three
modes read the same differences at each corner, from the runs on the 1.7
record build, whose views equal the released ones (record r24), and the
record run of release 1.8 read the same (record r25).

=======================  ======  ==========================  ==========================
Part                     Corner  Input nearest its limit     Most pessimistic output
=======================  ======  ==========================  ==========================
Product (1.6 change)     slow    axi_awaddr[7] setup, -7.5   scan_out[0] setup, -68.1
                                 ps                          ps
Product (1.6 change)     fast    axi_awaddr[7] setup, -8.9   evt_out_data[10] setup,
                                 ps                          -38.1 ps
144 MHz grade            slow    axi_awaddr[8] setup, -2.7   axi_rdata[1] setup, -39.2
                                 ps                          ps
144 MHz grade            fast    axi_awaddr[7] setup, -7.2   axi_awready setup, -16.4
                                 ps                          ps
Four-mode derivative     slow    evt_in_data[74] hold, -6.6  evt_out_data[39] setup,
                                 ps                          -34.7 ps
Four-mode derivative     fast    evt_in_data[60] hold, -5.2  scan_out[6] setup, -36.8
                                 ps                          ps
Deep-memory derivative   slow    axi_awaddr[13] setup,       evt_out_data[19] setup,
                                 -11.8 ps (listed)           -68.7 ps
Deep-memory derivative   fast    axi_awaddr[13] setup, -5.9  axi_rdata[15] setup, -49.9
                                 ps                          ps
=======================  ======  ==========================  ==========================

Outputs read 5 to 69 ps pessimistic, because flat timing credits the
clock path that the launching register shares with the budget's reference
register and a pin-based model cannot. The least pessimistic output is
the four-mode derivative's axi_bvalid hold at the fast corner, 5.0 ps. The
deep-memory derivative's axi_awaddr[13] reads its setup 11.8 ps
pessimistic at the slow corner in the released func model, 1.8 ps beyond
the tolerance, and the same in both test-mode models written the same
way. The func model cannot change, so the comparison lists that port with
a bound of its own of 13 ps and fails if it moves past that bound or no
longer needs it. A pessimistic setup arc leaves the chip safe, at 11.8 ps
of margin given away on one address bit.

17. Changes in release 1.9
==========================

Release 1.9 changes the function of every part in production at one
point: a queue, descriptor or segment access is no longer handshaken while
the core domain is in reset (section 4 and the awg interface, section 4).
Each part is laid out anew from synthesis. Its port names, pin positions,
pin order, outline, supply layers, clocks, port budgets and latency are
those of its previous release, as each part's frozen check against that
release's layout shows, so a chip takes the new views in place of the old
ones. Its base layers and masks are new.

==============================  =====================================================================
What the chip sees              Change from the previous release of each part
==============================  =====================================================================
Function, registers, latency    core reset entered and left two clk_core edges later; core accesses
                                stall through the whole reset; latency unchanged
Ports, pins, outline            none
Base layers and masks           all new
Timing views                    new, from the new layouts, in build/stall/PART/views
Spare cells                     as many groups as before (none on the grade), none used
Pattern view                    new, build/atpg/PART/patterns.view, from the new final netlist
==============================  =====================================================================

The three readies of a core access are gated with rst_core_n in the test
modes (awg specification, section 17.1). The constraints bound that path
at 24 ns in shift and capture, and the test-mode models carry no arc for
it, so the bound is closed by the block's own sign-off, as the resets'
bound is (section 16.2). In the test-mode models rst_core_n now carries a
recovery arc against clk_axi as well as clk_core, since it reaches the
slave's decision in test mode.
