=============================================
awg electrode waveform engine: design review
=============================================

1. Findings
===========

The plan was read against the requirements before any design work. Each
finding below gives the failing case, its severity, the fix in the
specification and the test or run that covers it. A run named as
+test=NAME is a run of the top-level testbench.

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
R1    high      Horner stage 2 held a 36-bit add, the     c(next) x 2^16 is one more carry-save     Per-stage slack of the placed and
                rounding increment and the coefficient    row of stage 1, and stage 2 is one        routed runs (runs/r01 to r03, 1.142
                add in series, about 3 ns longer than     compound add with the tie parity from     ns routed), and +test=horner (ties
                the lightest calibration stage, against   sum bit 16 XOR c(next) bit 0. The         with odd coefficients at every step,
                a 1.3 ns balance target.                  calibration takes its rounding constant   against the model).
                                                          as a row.
R2    medium    The set switched at the strobe while      The set switches at electrode 0's read,   +test=calset (a switch every frame
                electrodes 17 to 31 of the last frame     travels with the read stream, and writes  while AXI rewrites the outgoing
                were still read, so a frame mixed two     to the active and pending sets are        set).
                sets or a write met a read of one word.   refused with SLVERR.
R3    high      With only heads compared, the halves B    All four entries of every queue are       +test=splice (A, B and C as
                and C of one split (start 1,016 in zones  compared. All due entries pop, the        described, and a commit for two
                0 and 1) switched 32 cycles apart after   latest is spliced, skipped ones are       zones across a strobe).
                an older entry A (1,000) in zone 0.       counted, and a commit releases several
                                                          zones.
R4    high      A core reset with a segment write         Requests are held levels. An outstanding  +test=transfer (core, AXI and both
                waiting cleared the request pulse, so     request ends with SLVERR at a core        resets in each cycle of a segment
                bvalid never rose and the AXI master      reset, and new core accesses stall in     write, a descriptor write and a
                hung.                                     reset.                                    push).
R5    medium    MODES = 7 needs a seventh multiplier and  MODES multipliers and ceil(MODES / 2)     Synthesis at MODES 4 to 7 (runs/r02,
                a fourth calibration macro, which the     macros. MODES = 7 was chosen, and the     specification section 10) and the
                floorplan could not place.                floorplan was redrawn (section 3).        placed and routed runs at MODES = 7.
R6    medium    The unsigned compare start <= timestamp   An entry is due when bit 47 of            +test=wrap (strobes across the 2^48
                failed at the 48-bit wrap, blocking or    (timestamp - start) modulo 2^48 is 0.     wrap).
                starting entries at the wrong time.
R7    low       SRAM hold was given as 0.85 ns. Data and  The figure is corrected. The SRAM clock   Sign-off timing (runs/r03): hold
                mask pins need 1.05 ns.                   advance helps hold, and the rest is       +0.372 ns slow and +0.063 ns fast
                                                          repair with a 0.15 ns margin at global    over every endpoint, the SRAM pins
                                                          route.                                    included.
====  ========  ========================================  ========================================  ====================================

2. Second review
================

A second reading of the plan raised the cases below.

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
S1    high      An asynchronous reset assertion cleared   Both edges of each reset are              +test=resets and +test=transfer, and
                SRAM address flops while write enable     synchronized, so every register changes   recovery and removal in the sign-off
                was still high, and dropped request       only at its clock's edge. The minimum     timing run (runs/r03).
                levels that the other domain sampled      lengths cover the synchronizer.
                mid-cycle.
S2    medium    The clock ports were taken as aligned,    0.3 ns is added to the setup and hold     Placed and sign-off timing in mode
                so crossings closed hold with 50 ps, and  uncertainty between the clocks, and the   func, with the added uncertainty
                a skew of 0.2 ns at the top broke them.   integration notes limit the port skew to  (runs/r02, r03).
                                                          0.3 ns.
S3    medium    "Latest due" could mean the latest start  Latest is the greatest start time in      +test=splice and +test=order (out-
                time or the last pushed entry.            modulo order, ties to the last pushed,    of-order pushes and ties in every
                                                          ordered at push.                          zone and slot).
S4    medium    A push to a full queue had no outcome,    Such a push answers SLVERR at once and    +test=splice (full zones, a push
                and waiting for space could hang AXI.     changes nothing. Pushes wait out the      into a slot freed by a pop).
                                                          pop.
S5    medium    DAC codes of a zone with no primitive     The zone gives 0x8000 with dac_valid      Every run (each starts from reset
                since reset were undefined.               high until its first splice.              with unloaded zones) and
                                                                                                    +test=resets.
====  ========  ========================================  ========================================  ====================================

3. Review of the seven-SRAM floorplan
=====================================

MODES = 7 brought a fourth calibration macro, and the floorplan was redrawn
(specification, section 9). The changed plan was read again against the
requirements, with the cases below.

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
F1    high      At MODES = 7, zone 3's last Horner step   t, the loaded flag and the coefficients   +test=workload (back-to-back frames
                (edge 39) comes after zone 3's state      travel with each mode (specification      with every zone stepping, against
                update for the next frame (edge 7 of      section 5). The RTL carries them.         the model).
                that frame), so a pipeline that read t
                from the zone state would mix two
                frames' t.
F2    medium    u_desc's VDD! stripes are 38.8 um long,   A second macro grid joins the turned      scripts/check_floorplan.tcl (supply
                and a TopMetal1 strap at another offset   SRAM's stripes, and the floorplan check   tests) in CI, seen to fail on the
                could miss them, leaving the SRAM         counts a via on every supply stripe of    faulted copy, and the sign-off grid
                unpowered.                                every SRAM.                               and macro checks.
F3    medium    Rows in the DAC window and beside u_desc  The grid check fails any row that no      The flow's grid check in CI and the
                are cut by macros at both ends and are    strap reaches (specification section 9).  sign-off grid check.
                fed only where straps cross them.
F4    medium    No share of the 2 % drop limit was given  The block takes 1 % and the chip 1 %      Sign-off static drop, 0.029 % on
                to the block, though the chip's drop      (integration notes, section 6), with      each rail fed over every strap
                adds to it.                               the chip's TopMetal2 straps stated.       (runs/r03), 0.11 % fed at the
                                                                                                    assumed TopMetal2 crossings
                                                                                                    (runs/r04).
F5    low       MODES = 7 costs a seventh macro, and      MODES is the plan's sizing parameter,     Specification, section 10.
                nearest the cell estimate is no function  accepted from 4 to 7, and seven modes
                requirement.                              give each zone more freedom of electrode
                                                          shape. The choice stands.
====  ========  ========================================  ========================================  ====================================

The same reading worked through the areas and utilization, the stacking and
window widths, the macro orientations, the pin counts on each edge, the SRAM
read margins, the data paths across the block, the frame schedule at
MODES = 7 and the event bus, and found them sound.

4. Review of the release 1.1 change
===================================

The change of release 1.1 was read against the specification's new text
(sections 3.1 and 4.3) and against the 1.0 layout it is made on.

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
E1    medium    A frame that skips up to 12 entries can   The count saturates on the 17-bit sum,    +test=counters (0xFFFD plus 3) and
                cross 0xFFFF without ever equalling it,   not on equality (specification section    +test=saturation (0xFFFD plus 12)
                so a saturation that tests the count for  4.3).                                     in the patched bench, and the two
                0xFFFF would still wrap.                                                            faults that put wrapping back.
E2    medium    axi_bresp[0] and axi_rresp[0] are two     Each port has its own tie cell in 1.1     Sign-off structure and LVS on the
                ports on one net in 1.0. The LEF cannot   (integration notes, section 9).           1.1 layout, and the 1.1 netlist in
                state it, and the chip's LVS would see                                              the views read back.
                two of its nets joined.
E3    low       Two clk_core leaf buffers of 1.0 drive    Both are removed by the change, named     The frozen check of the 1.1
                nothing and load the tree.                as its only exceptions.                   sign-off (clock tree and placement).
E4    low       The change is made on a database whose    Every new cell takes fill sites near its  The frozen check (placement 0
                cells must not move, with fill in every   logic, priced by the wires over them;     moved), the router's check and DRC
                free site.                                the rest stays locked and the fill is     of the 1.1 layout.
                                                          restored.
====  ========  ========================================  ========================================  ====================================

5. Review of the 144 MHz grade
==============================

Section 11 of the specification was read against the requirements, the
kit's Liberty and the routed 1.1 layout timed at the grade's clocks, before
any layout of the grade. The reading recomputed the SRAM, port, crossing,
reset and stage budgets and the power, drop and utilization figures.

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
G1    medium    1.1's adder margin scaled to 1.2 ns puts  The margin is 0.5 ns, from the measured   The grade's routed stage spread,
                the compound adds over 1 ns ahead of the  slacks (specification section 11.4).      0.762 ns (record r09). Placed, before
                carry-save stages, which lose 1.736 ns,                                             repair, it reads 2.754 ns (record
                for a spread of about 1.5 ns.                                                       r08).
G2    medium    The tree's levels lie 0.12 to 0.18 ns     The target is 0.65 ns, and the tree       The ADVANCE lines of the grade's
                apart, so a 0.75 ns segment advance       stage stops where a pin lands more than   tree stage, and the SRAM paths at
                lands at 0.62 or 0.82 ns and takes up to  0.10 ns from its target. Synthesis must   sign-off (record r09).
                0.09 ns more than planned from the        give the inputs 0.25 to 0.3 ns.
                inputs.
G3    low       The tree stage gave every SRAM pin one    Each pin is listed with its own           The grade's tree stage log.
                advance, and the grade needs two.         advance.
G4    low       A read register's setup of 0.32 to 0.51   The derivation is corrected.              The SRAM paths at sign-off (record
                ns needs 0.37 to 0.56 ns of segment                                                 r09).
                advance, not 0.38 to 0.41 ns.
G5    low       The mean clock arrival quoted (1.387 ns)  The 1.1 figure, 1.358 ns, is quoted.      Specification section 11.1.
                is 1.0's, not 1.1's.
G6    low       The worst clk_axi to clk_core path ends   The expected slack is stated.             Sign-off timing of the grade, class
                on a calibration B-port address, which                                              axi_to_core (record r09).
                the 0.35 ns advance leaves at about
                +1.05 ns, not +1.405 ns.
G7    low       The macros' input setup times range from  The range is corrected. Nothing else      Specification section 11.2.
                -1.27 to +0.97 ns, not -0.61 to +0.85.    changes.
G8    medium    No budget class ended on a clock gate's   A gate_enables class is timed. The        The gate_enables class on the grade's
                enable. Two miss at 6.944 ns: a mode      reset net's repeaters are built by the    routed layout (record r09).
                buffer's gate from the reset (-0.079 ns)  layout's repair at the grade's clock.
                and a queue entry's gate (-0.019 ns).
G9    medium    The integration guide gives 1.0's clocks  The grade's views are built in a folder   The grade's views read back, faulted
                and tree, and the grade's views would     of their own, and the integration guide   and compared with flat timing, and
                share 1.0's file names.                   gives the grade's figures in a section    pin access of its LEF (record r09).
                                                          of its own.
G10   medium    The window between u_cal2 and u_cal3 is   The grade's global route stops on any     The grade's global route (record
                at 99 % of routing capacity in 1.0, and   overflow, and cells move only where a     r08).
                the grade adds repair buffers there.      report shows the reason.
G11   medium    The 5 to 10 % growth of cell area was     The figure comes from the grade's         The floorplan's starting band and the
                not derived. 10.6 % more would leave the  synthesis (0.1 % over 1.0), and the       placed band of the floorplan check
                floorplan's band of 51 to 55 %.           placed band is stated.                    (record r08).
G12   low       The design file gives the bench 8.680 ns  The specification states that the bench   The grade's sign-off bench and gate-
                clocks, and it is locked with the 1.1     keeps 1.1's clock and that static timing  level runs, and its power workload
                sources.                                  alone judges the grade's period. The      at 6.944 ns (verification, section
                                                          power workload runs at 6.944 ns.          6).
G13   low       The drop of 0.13 % came from a rounded    The figure is 0.14 %.                     Sign-off static drop of the grade
                base. 1.32 mV at 28.30 mW scales to                                                 (record r09).
                0.14 % at 37 mW.
G14   low       Section 11 referred to section 2.1 for    The references are corrected.             Specification section 11.
                port budgets that it does not hold, to a
                dash that its table lacks, and to a run
                number that the run list uses already.
====  ========  ========================================  ========================================  ====================================

The same reading found sound: the frame and latency figures in ns and
MS/s, the cycle behaviour at every port, the port and crossing budgets, the
calibration B-port and descriptor budgets, hold at the fast corner, the
macros' pulse widths and the absence of any minimum period, the reset
bounds, the power estimate and the grid's current densities.

6. Review of the low-power product
==================================

Sections 12.1 to 12.3 of the specification were read against the
requirements, 1.1's sign-off power report with its per-instance table and
pin activities, the kit's SRAM models and Liberty, and the 1.1 RTL, before
the product's layout was judged. The reading recomputed the breakdown and
each measure's saving from the duties that the gates would have on the
workload, and worked the gate conditions through resets, frames, AXI
accesses of both SRAM ports, set switches, unloaded zones and scan, with
1.1 and the patched RTL simulated side by side.

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
L1    low       From the gates' duties on the workload    The savings are 1.25 and 1.21 mW          The stage power of each measure at
                (35.9 % and 42.5 % open) the Horner and   (specification section 12.2).             global route, and sign-off's power
                calibration stages save 1.25 and 1.21                                               of the product (record r10).
                mW, not 1.05.
L2    low       The tree's saving of 0.30 mW was not      The leaf buffers that feed the gated      Sign-off's clock group of the
                derived. The leaf buffers that feed the   registers are counted, at 1.10 mW.        product against 1.1's (record r10).
                gated registers draw 1.71 mW on 1.1 and
                save about 1.1 mW with their gates.
L3    low       The register table added up to 1,827      The totals take in both clocks, and the   Specification section 12.1.
                registers and 10.40 mW, not 1,699 and     duties are split into reads and writes.
                10.08. The workload has no port A read,
                and the segment duties held 256 AXI
                writes.
L4    low       Port B reads of zones that are not yet    The reads are named with their power      Specification section 12.1.
                loaded are unused: 160 on each macro,     and left as they are, since the margin
                about 0.17 mW.                            does not need them.
L5    low       The goal holds with 34 % of each          The figures are corrected.                Specification section 12.2.
                estimate, not 57 %, and the free
                registers, clock buffers and reads are
                82 % of the total, not 85 %.
L6    low       The saving comes nearly all from the      The specification states that the saving  Specification section 12.2.
                workload's cycles without frames. While   depends on the workload and what it is
                frames run the gates open at nearly       while frames run.
                every edge, so continuous frames save
                about 1 mW.
L7    medium    As written, the flags that open the       The flags that hold the gates closed are  The shadow compare, which checks every
                gates were cleared by reset. The gates    cleared by reset, so every gate is open   gated register against 1.1 at each
                would then stay closed at the first edge  at the first edge after reset. The RTL    edge through every reset of the bench,
                after reset, where 1.1 loads non-zero     was written so.                           from an unknown and a zero start
                values (for example u_seg0's read                                                   (make lp-shadow, record r10).
                register, and Horner stage 1 from its
                constant rows).
L8    low       In capture the gates follow their flags   The specification states that 1.1's       Shift only in 1.3. The scan check runs
                as scanned in, so a gated register        capture responses do not carry over.      shift through every chain (record
                keeps its scanned value where 1.1 would   The function is unaffected.               r10). Release 1.6 simulates capture
                capture.                                                                            on the product's final netlist
                                                                                                    (section 9, T3).
====  ========  ========================================  ========================================  ====================================

Sections 12.4 to 12.6 were read in a second pass against the kit's LEF and
Liberty, the floorplan and the product's placed and routed database, whose
cell density was measured by region.

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
L9    medium    The 30 % blockages leave the window and   The specification states what the         The corner report at all four corners
                its mouths empty, and the rows south of   blockages do. The report is run at all    of the window (record r10). No change
                the mouth between the two corner          four corners of the window, the north     to the layout.
                blockages fill to 99 % (1.1: 62 %). The   mouth among them.
                tightest area moves to the north mouth,
                which the corner report did not cover.
L10   medium    All 32 of u_cal2's port B read registers  The specification states that the rule    The calibration read class at sign-off,
                sit north of the tier, a median of 337    of section 8 is kept in the logic, not    +1.717 ns (record r11). The placement
                um from their pins through repair         in the placement. A fence at the pins     stands as an open item.
                buffers (1.1: 14 of 32, 173 um), against  had made routing worse.
                section 8's registers at the pins.
L11   low       The net and gcell figures of section      The figures are those of the record,      Specification section 12.5.
                12.5 did not match the record, and its    counted in gcell layers.
                counts were gcell layers, not gcells.
L12   low       Metal3 and Metal5 are also full at the    The specification says so, and that a     The corner report (record r10).
                corner, and Metal2 and Metal4 leave no    later fix in metal finds no vertical
                vertical track for a later fix in metal.  track there.
L13   low       The congestion report of the global       The record names the corner report as     The corner report (record r10).
                route stage names the overflow of the     the figure, since it reads the markers
                router's first pass, which its repair     of the final routes.
                then cleared.
L14   low       The advance tolerance was justified by    The setting's reason gives the setup      The tree stage's ADVANCE lines (record
                1.1's landing of 0.66 ns, which it would  kept at any landing that it takes.        r10).
                refuse, and the range was misstated.
L15   low       The placed stage spread (1.531 ns) says   The specification judges the spread on    The routed stage spread, 1.058 ns
                nothing of the routed one: calibration    the routed layout.                        (record r11).
                stage 2 lost 0.745 ns after placement.
L16   low       The spare group has no XOR, XNOR, OAI or  The specification gives how a group       Specification section 12.4. No change
                stronger cell, though the design uses     builds them. The group is kept.           to the group.
                2,085 XNOR2 and 1,428 OAI21 cells.
====  ========  ========================================  ========================================  ====================================

7. Review of the release 1.4 change
===================================

Section 13 of the specification and the ENDED paragraphs of the interface
specification were read against the requirements, the patched RTL, the
constraints and the first ECO run's change report, before the layout was
signed off. The reading simulated the patched RTL for zones ending at edge
4 + z in both clk_axi phases, with resets asserted and released at each
edge around an end, clears at the set's edge and splices, and timed the
routed change on its own extraction at both corners.

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
E1    medium    An end near a reset had no outcome that   The interface specification gives the     ended-cases on 1.4 and the
                a test can check at the ports: with       outcome in terms of the first edge that   derivative: ends at F - 2 to F + 3 of
                rst_core_n falling after edge 3 and the   samples each reset pin, through the       a core reset and round an AXI reset's
                end at edge 4, ENDED is set although the  synchronizers.                            release and assertion, in every
                end's clk_axi edge comes after the pin                                              zone and phase (verification, 8.10).
                fell.
E2    medium    The four new flops are off the scan       Kept off the chains, as the release's     Scan shift of 8 chains on the final
                chains, against full scan, and irq's old  plan asks. Specification section 13.1     netlist (ended-scan-shift). The loss
                term is then observed in capture only     lists the loss.                           stands as an open item.
                while the new term is 0.
E3    low       Zones 0 and 3 ending in one frame leave   The interface specification says that     ended-cases: a clear at each clk_axi
                ended_event low between their sets, so a  each end sets ENDED at its own clk_axi    edge round the two ends of one frame,
                clear at that edge is followed by a new   edge.                                     irq timed 1, 0, 1 between them
                set and irq rises twice.                                                            (verification, 8.10).
E4    low       A new flop's clock went on an upper       Leaves only, whose loads are all clock    Runs 23 and 24 (record r12); skew
                branch that also drives six leaf buffers  pins, at the common depth of the tree.    0.178 ns at sign-off (record r13).
                and u_seg0's advanced clock, 0.27 ns
                early.
E5    low       The flop distances, the crossing's hold   Section 13.3 gives the measured           Record r12.
                and the wire lengths of section 13.3 did  figures.
                not match the routed change.
E6    low       The mask check failed only on base        It fails on any mask outside Metal1 to    test-gds-layers, with a square added
                layers, so a change on TopMetal1 or a     Metal5 and Via1 to Via4.                  on TopMetal1.
                top via would pass.
E7    low       One reused net rested on random vectors   Reuse above 20 variables is proved by a   test-ended-patch, which shows both
                alone (35 variables), and changed         SAT miter. Changed registers stay found   proofs refuse unequal pairs. The
                registers are found on random vectors.    on random vectors, with the result's      equivalence checks of the result.
                                                          equivalence checks behind them.
E8    low       The read timing named an internal edge,   The interface specification gives         Interface specification, section 3.
                the clear's byte lane was not stated,     axi_rvalid's edge, axi_wstrb[0] and a
                and the release probe could raise irq     probe that clears ENDED first. The
                for an earlier end. The plan cited a log  plan cites the run record.
                file.
====  ========  ========================================  ========================================  ====================================

8. Review of the four-mode derivative
=====================================

Two readings broke the derivative's plan before its floorplan was fixed.
The first was made on the plan's own section on the derivative and its
limits, before they were fixed (D1 to D5). The second read only the
requirements, section 14 of the specification and the derivative's limits,
with the kit's SRAM and cell views, and recomputed the sizes, channels and
paths (R1 to R10). Section 14 gives the fixes.

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
D1    high      A power goal scaled from 1.3 on the 1.1   The goal is the block's budget on the     Sign-off power on the derivative's
                workload (20.5 mW) was a guess either     chip, 26.8 mW, on the derivative's own    workload (m4-signoff), and its frames
                side, since frames take about 56 % of     workload over the whole run, with no      run beside 1.4's as a figure
                the derivative's workload against 42 %,   time window.                              (m4-frames-power).
                and a window over the set-up alone would
                read about 8 mW.
D2    high      Four products reduce 9 rows instead of    The derivative's RTL patch moves the low  Stage slack at the first placement
                15, two carry-save levels fewer, so       six bits of the upper add into stage 2,   and on every routed layout (route
                calibration stage 2 keeps 1.4 to 2.1 ns   with the same three stages and 17         report), bench and equivalence of the
                more slack and the 1.3 ns spread fails.   cycles.                                   patched RTL.
D3    medium    The 1.0 rows do not fit the smaller       The segment SRAMs are stacked in one      Floorplan check and its faults
                core, with 82 um between the segment      north corner, u_desc takes the other,     (m4-check-floorplan,
                SRAMs for 146 um of pins and keep-outs,   the calibration SRAMs flank the DAC       m4-test-check-floorplan), trials of
                and 1,654 um of south row in 1,651 um.    window. Placed trials chose the corner.   run r15.
D4    medium    The cell ceiling of 52,000 had no         Twice the planned size, as at every       Sign-off size check; 18,686 cells
                derivation.                               level; 26,000 is 30,000 scaled by the     synthesized beside r02's 18,567.
                                                          counts at four and six modes.
D5    low       The limits carry 2 % drop per rail where  The limits keep the requirements' 2 %;    Sign-off drop check and the
                the project gives the block 1 %.          the project holds its own 1 % share.      project's figure against 1 %.
R1    high      Calibration stage 2 at 3.974 ns against   As D2. The routed stages of u_calib lie   Route report of the derivative
                1.802 ns for the tightest stage, a        within 0.39 ns, and the spread with       (record r16).
                spread of 2.172 ns, and no cut stated.    u_interp is 0.673 ns.
R2    medium    With u_desc in the north-east corner its  The trial with u_desc in the north-west   Named path classes in the placed
                read data crosses 1.9 to 2.3 mm to the    corner was chosen, beside the sequencer.  report, both trials (run r15).
                sequencer, not 1.4 mm, with no budget.
R3    low       The descriptor's address side (about 2.1  Address and enables leave registers of    As R2 (descriptor_inputs).
                mm) was not covered.                      the sequencer, so each wire has a cycle.
R4    low       The 1,654 um south row could not be       Section 14.2 gives the terms: 40 um of    Specification, section 14.2.
                reproduced.                               rows between the keep-outs of u_desc and
                                                          u_cal0.
R5    low       Cells after scan are 353,002 um2, and     Corrected; the spares are stated as       Floorplan report.
                the spares raise the start to 53.14 %.    outside the starting utilization.
R6    low       The power row gave the limit, not an      16.8 mW estimated at global route.        make m4-stage-power (run r15).
                estimate.
R7    low       No pitch was given for the timestamp and  1.26 um, from 163 to 235 um on the west   Floorplan check, pin_timestamp.
                scan inputs, which do not fit at the      edge, under the event bus.
                event bus's 2.94 um.
R8    low       The calibration logic's stated place had  It sits in the lower part of the band     Specification, section 14.2.
                no height.                                along the calibration SRAMs' pins.
R9    low       The other trial had no figures.           Both trials' slacks and overflow are      Run r15.
                                                          given.
R10   low       No drop estimate or grid for the new      The grid is drawn by query: 27 VDD and    Sign-off drop check; supply file of
                die.                                      28 VSS straps, with their own feed        the derivative.
                                                          points.
====  ========  ========================================  ========================================  ====================================

9. Review of the scan test
==========================

One reading broke the scan test plan of release 1.6 before it was fixed.
It took the requirements, specification section 15, the capture limits and
the project's constraints and scan documents, and worked the plan in
operation, at mode changes and against its figures (T1 to T5, and L1 to L3
for the lower findings).

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
T1    high      A stuck-at 0 at the driver of u_seg0's    Classes are taken in the order            Class counts of each part's coverage
                ADDR[0] is undetectable with every SRAM   detected, untestable in this test,        report (make scan-test), with a
                output free, so it met both redundant     redundant. Redundant needs a proof with   sampled SRAM-input fault and a
                and untestable through an SRAM. The SRAM  every SRAM input observed, every SRAM     bypass fault shown in their classes.
                inputs and the logic that feeds only      output free, and test_mode and scan_en
                them are 1 to 2 % of the faults, and the  free.
                synchronizer side of the reset bypass
                is alike with test_mode at 1.
T2    high      A sample of at least 2,000 faults with    Exactly 2,000 faults, drawn with the      Coverage report of each part, with
                a fixed seed fixed neither size nor       seed of specification section 15.5        its seed, sample size and interval.
                seed, and the pass rule was unstated. At  after the pattern set is fixed and never
                a true 94.5 % a sample shows 95 % or      given to the generator. A part passes
                more in about 16 % of draws.              when the lower end of the 95 % Wilson
                                                          interval is at least 95 %.
T3    high      A stuck-at 0 on a chain flop's clock pin  The fault simulation runs the whole set   Sampled clock-pin faults in the
                leaves it X from power-up, so the         as one sequence from a reset pulse, and   coverage report, each with its class
                chain's unload is X and no value is       each faulty machine keeps its state, so   and cause.
                known. Clock pins are about 5 % of the    a stuck clock leaves a known reset
                faults.                                   value.
T4    medium    Both clocks rise together in capture,     The capture and fault simulations wrap    Directed collision pattern of the
                so a load can write a word of u_cal0 on   each macro model: a same-word access by   capture check and its self-test
                port A while port B reads it. The kit's   both ports at one edge, or an unknown     without the rule (make capture-parts,
                model returns the old word, and an        enable or address, makes the read data    test-capture); the wrappers held to
                unknown enable or address is no access,   unknown, and an unknown write makes the   the kit's models
                so expected unloads credit what silicon   whole array unknown.                      (capture-compare-models).
                leaves undefined.
T5    medium    func holds scan_en at 0 and shift at 1,   Mode capture leaves scan_en free with     Sign-off of each part in mode
                so no mode times scan_en to the scan      the tester's 0 to 16 ns, and its paths    capture, slow and fast (record r18).
                enables of the flops and clock gates,     are timed for setup and hold at both      The product's miss of 0.094 ns was
                and a tester that moves scan_en right     corners.                                  mended in metal (awg_lp_scan).
                after an edge can make a flop take its
                chain neighbour.
L1    low       Output ports were credited at any time,   An output port counts only at a strobe    Pattern views, which list the
                though the pattern view listed no output  that the view lists.                      strobes of every pattern; the fault
                strobes.                                                                            simulation compares only there.
L2    low       Spare cells would drop the 48 spares      Unused faults are those of spare cells    Unused count of the product's
                that release 1.4 uses.                    whose outputs drive nothing.              coverage report.
L3    low       The plan said no other mode times both    Corrected; shift does.                    Specification, section 15.2.
                clocks at one period.
====  ========  ========================================  ========================================  ====================================

10. Review of the deep-memory derivative
========================================

One reading hunted the deep-memory derivative's plan against its budgets
before the plan was fixed. It took the requirements, the derivative's
limits with the capture limits after them, the specification, the
interface, the run records and the kit's macro views (X1 to X4). Section
16 of the specification gives the fixes.

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
X1    medium    The 26.8 mW budget was to hold on the     The workload is the product's frames in   Sign-off power on the derivative's
                derivative's own workload with no frame   the same cycles (150 frames in 11,319     workload (deep-signoff), its frames
                share fixed. At about 16.1 + 22.2 x f mW  cycles), with segment and descriptor      run beside it as a figure
                for a frame share f it meets the budget   numbers over both whole memories. Power   (deep-frames-power), and the model
                at the product's 42.4 % and misses at     on continuous frames is a figure without  test that the workload's frames fall
                56 % (28.5 mW).                           a target, and the integration notes give  on the product's cycles.
                                                          the share up to which the budget holds.
X2    medium    A second descriptor word needs 4 KiB and  The descriptor stays one 32-bit word      +test=wrap and +test=memories (bases
                a larger macro, which breaks the die      with its count and step ranges, and its   into segments 1,024 to 2,047 and past
                goal at 51 %, and two reads a splice      base counts pairs of segments: segment    2,047), and the sign-off fault with
                move the latency to 21 cycles.            2 x base + k x MODES + m, modulo 2,048.   the base not doubled. No mutant draw
                                                                                                    of seeds up to 10 reached the shift.
X3    low       A 9-bit primitive field at PUSH [24:16]   Primitive bit 8 is PUSH [26], and the     Bench pushes of primitives 255 and 256
                takes zone bit 0, so a product write of   zone stays at [25:24].                    to zones 0 and 3, the sign-off fault
                primitive 5 to zone 1 would push 261 to                                             with bit 8 taken from PUSH [24], and
                zone 0.                                                                             the interface table of release 1.7.
X4    low       The segment read at 7.58 ns keeps +0.14   The product's advance of about 0.5 ns on  Per-class slack at the first
                to -0.05 ns with no clock advance, and    the segment SRAMs' clock pins is kept,    placement (segment read, segment
                the plan named the inputs' hold as the    paid by the inputs' setup at the slow     inputs, read hold), and sign-off of
                advance's cost, where it is the inputs'   corner and the read path's hold at the    the routed derivative.
                setup and the read path's hold.           fast corner, both read at the first
                                                          placement.
====  ========  ========================================  ========================================  ====================================

11. Review of the test-mode views and open bench cases
======================================================

One reading hunted the plan of release 1.8 at its limits, at mode changes
and against its budgets before the plan was fixed. It took the
requirements, the plan, the constraints, the integration and verification
notes, the view rules, the sign-off configurations and the sign-off
command's own help (V1 to V5). No limit changed. Section 12 of the
verification notes and section 16 of the integration notes give the fixes.

====  ========  ========================================  ========================================  ====================================
ID    Severity  Failing case                              Fix                                       Covered by
====  ========  ========================================  ========================================  ====================================
V1    high      The sign-off command allows twelve bench  The new runs and the ENDED sets form an   The deep-memory derivative's draws
                runs and every part has twelve. Adding    extra bench of each part: the locked      of seeds 10, 14, 15 and 16 run again
                five survivor runs and five ENDED sets    testbench on vectors that make writes     with the extra bench, each survivor
                fails the design check, and appending     before every sign-off and CI run, under   caught; each survivor written into a
                them to existing runs changes released    new test names, which counts for          copy of every part's RTL failing its
                vectors that 1.1 and 1.4 share.           coverage and mutants but not at a         own run (make extra-survivors); the
                                                          release.                                  extra runs in each part's coverage.
V2    high      No model can read every port within 10    Every port but the resets agrees within   The model comparison of every mode
                ps when the resets' bound is a maximum    10 ps, and an output reads only           and corner on every part (make
                delay that ignores clock latency, which   pessimistic. The resets stay out of the   model-compare and its per-part
                every model reads 0.3 to 1.4 ns           comparison, and the integration notes     forms), with a faulted model of each
                optimistic, and the func models must      give their bound.                         test mode refused.
                stay byte for byte.
V3    high      Reset ports timed at both edges           The test-mode models carry a 16 ns        Read-back of every test-mode model,
                contradict the signed-off test            recovery arc on each reset port and no    with copies refused for a removal
                constraints, which drop removal because   removal arc, and the integration notes    arc, a missing recovery arc and a
                a reset pulse replaces the capture edge   say that no clock edge may come while a   wrong bound; integration notes,
                of its tester cycle.                      reset changes.                            section 16.2.
V4    high      The capture simulation runs its own 65    Each part's pattern view also runs whole  make pattern-sim-PART in make
                random patterns with the resets held      on its final netlist with the kit's cell  signoff for the four parts, with
                high. It never runs the pattern views,    models and the SRAM wrappers, reset       faulted views (a flipped unload or
                so checking the view's strobes would      patterns included, against every unload   strobe bit, a strobe taken out or
                check nothing of it.                      and strobe. The random patterns stay,     cut short) refused in test-capture.
                                                          with the outputs predicted as well.
V5    medium    Shift holds scan_en and test_mode by      No arcs on scan_en or test_mode in        Read-back of each test-mode model,
                case analysis and capture holds           shift and none on test_mode in capture;   with copies refused that carry an
                test_mode, so a read-back that wants      the integration notes say that the        arc on scan_en in shift or on
                arcs on every input fails every shift     tester holds them at 1.                   test_mode in capture.
                model.
====  ========  ========================================  ========================================  ====================================

Against V2, one input misses the 10 ps in a released model: the
deep-memory derivative's axi_awaddr[13] reads its setup 11.8 ps
pessimistic at the slow corner in the func model and in both test-mode
models. The comparison lists it with a bound of its own and fails if it
moves (integration notes, section 16.3).

The reading also found three smaller points. The ENDED cases searched
their carry operands at run time from a scratch folder, so make now
writes those vectors, search included, before every sign-off and CI run.
No digest recorded the 1.7 views, so the digests of every view of the
four parts as built from tag awg-1.7 joined runs/released.sha256 before
any view script changed, and only the new models carry the mode in their
names. The bench time had no stated measure, so it is the sum of the runs
alone, without the build (verification notes, section 12.5).
