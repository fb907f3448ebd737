=============================================
awg electrode waveform engine: verification
=============================================

1. Method
=========

The reference model (model/awg_model.py) gives every DAC code of a
scenario at frame level, from the rules of the specification alone. The
vector generator (model/gen_cases.py) plays each scenario through the model
and writes its AXI program, strobes and expected codes to tests/cases/. The
testbench (tb/awg_tb.sv) drives the program into the block and checks every
DAC code, channel and valid in every cycle, the latency of 13 + MODES cycles,
the event bus two cycles behind its input, irq, every register read and every
AXI response. Where the specification leaves an order free, a frame may match
either of the two code sets that the model gives.

Every run starts with both resets at their minimum lengths, so a run from a
random start state shows that the lengths suffice.

A long run keeps a repeated part of its program or of its frame list once in
its vector files, behind a line that gives the number of passes. The
testbench plays that part once for each pass and checks every pass against
the same expected codes. The generator plays all passes through the model
and refuses the files when two passes differ in a command, a frame entry or
a code.

2. Runs
=======

The testbench has the eleven runs below, each selected by +test=NAME.

=========  ====================================================================
Run        Covers
=========  ====================================================================
workload   150 back-to-back frames with splices in every zone, including same-
           frame switches, AXI refills of inactive memory, set switches and a
           skip. Prints the throughput and latency figures and gives the
           activity for power.
splice     The split case of review finding R3, a commit in flight at a strobe,
           out-of-order pushes with ties, full zones, a push into a slot freed
           by a pop, a primitive of 64 segments, segment addresses wrapping at
           1,024, and the AXI and core resets alone.
order      The precedence between queue entries for every zone and slot: a new
           entry made due with one partner, earlier, later and tied, and later
           than all three.
wrap       Strobes across the 2^48 wrap (finding R6), and entries 2^47 - 1
           ticks in the past and 2^47 ahead.
horner     Horner ties at every step with odd and even next coefficients
           (finding R1), saturation both ways, and calibration ties of both
           signs.
calset     A set switch in every frame while AXI rewrites the outgoing set
           (finding R2), refused writes, CAL_SELECT while a switch is pending,
           partial strobes.
memories   Every memory and register while frames run, byte lanes, holes in the
           map, held responses, a write and a read offered together, and the
           segment and descriptor collisions.
early      Strobes 31 and 10 cycles apart, a strobe held for two cycles,
           exactly 32 cycles, the interrupt, and an IRQ_STATUS clear against an
           event at 16 offsets.
resets     Each reset alone and both together in mid-traffic, the first access
           after each, accesses that wait or proceed in core reset, a pending
           switch kept through a core reset, and the same with test_mode high,
           where both resets bypass their synchronizers.
transfer   Core, AXI and both resets at every cycle offset of a segment write,
           a descriptor write and a push (finding R4).
counters   A strobe held high, so that one edge in 32 starts a frame and the
           other 31 are early, which takes EARLY_COUNT past 8,192, to 0xFFFF
           and over its wrap to 0. Then 700 rounds with four due entries in
           every zone, the latest spliced and three skipped, which take
           SKIP_COUNT to 8,400. About 219,000 cycles.
=========  ====================================================================

3. Results
==========

3.1 Checks
----------

The sign-off command's function checks gave the results below on the frozen
RTL. The default draw of mutants comes from the first command and the draw
of seed 2 from the second. Both gave the same bench and coverage figures.

    signoff run signoff/awg.toml --only bench,coverage,mutants
    signoff run signoff/awg.toml --only bench,coverage,mutants --seed 2

======================  ==================================
Check                   Result
======================  ==================================
bench, eleven runs      all pass, 16 to 25 s
coverage, lines         718 of 718
coverage, branches      280 of 280
throughput              1.0000 codes per cycle
latency                 20 cycles in every frame, spread 0
======================  ==================================

The mutant results of the two draws are in the next table. The bars are 85 %
of all modules and 70 % of control logic.

======================  ==============================  ==============================
Mutants                 Default draw                    Seed 2
======================  ==============================  ==============================
all modules             30 of 30 caught                 26 of 30 caught (86.7 %)
control logic           19 of 20 caught, one set aside  20 of 20 caught
proved equivalent       1                               5, and 1 in control logic
======================  ==============================  ==============================

The counters run takes 0.8 s in the bench check, and each other run 0.02 to
0.07 s. The sign-off command's gate-level check passes all eleven runs on
the synthesized and the final netlist, from three random starts and from all
ones (signoff run signoff/awg.toml --only gatesim). There the counters run
takes 3.6 to 4.1 s on the synthesized netlist and 11.1 to 11.6 s on the final
one. The bench also builds and runs in the simulator of the latency check.

3.2 Survivors
-------------

The next table gives every mutant that no run catches, and the reason.

=========  ====================================  ================================================
Draw       Mutant                                Reason
=========  ====================================  ================================================
default    u_interp.stage3_valid never reset     The register loads the reset value of the stage
                                                 before it at the first clock edge of a reset.
                                                 The clocks run through every reset of at least
                                                 the minimum length, so it is 0 before any output
                                                 is judged.
default    u_axi.transfer_write never reset      Set aside by rule, without a proof, as a change
                                                 of only a RAM's idle pins, unused reads, word
                                                 order or scan mode.
seed 2     u_seq.zone_update never reset         As for stage3_valid. It loads zone_cycle, which
                                                 the reset holds at 0, at the first clock edge of
                                                 the reset, and every register that it feeds is
                                                 held in reset at that edge.
seed 2     u_seq.u_request_gate held open        The request registers then follow the AXI side
                                                 in every cycle. They differ only when an AXI
                                                 reset comes after the core took a push, commit
                                                 or descriptor write and before it applied it.
                                                 The cleared AXI side reads as a commit with an
                                                 empty mask, so the transfer is dropped as if the
                                                 core had not seen it. The specification fixes
                                                 no cycle by which the core has seen a request,
                                                 so a dropped transfer is an allowed outcome of a
                                                 transfer in flight at AXI reset, and no test can
                                                 tell the two apart.
seed 2     u_seg1 read enable stuck high         A write to the upper segment SRAM also puts the
                                                 written word on its output. Only the read
                                                 register behind the macro takes it, in the cycle
                                                 after the write, where the AXI read data is
                                                 gated off and the Horner slot is invalid. Every
                                                 later use follows a read, which replaces the
                                                 output, except the slot of an unloaded zone,
                                                 whose electrodes are forced to midscale.
seed 2     u_seq.push_valid base moved by 16     The base of entry_valid[4*push_zone +: 4]
                                                 becomes 4 x push_zone - 16, outside
                                                 entry_valid. The language makes that read
                                                 unknown, but the bench's simulator wraps the
                                                 base into range and reads the same four bits,
                                                 so every run behaves exactly as on the original
                                                 RTL.
=========  ====================================  ================================================

The draw of seed 2 also held skip_count[13] stuck at 0, which no run reached
before the counters run and which that run now catches.

4. Weaknesses
=============

The gaps below are known.

* The survivors of section 3.2 stay, since no legal test can catch them in
  the bench's simulator.
* Bits 14 and 15 of SKIP_COUNT are never set. The counters run stops at
  8,400 skips, and 16,384 or 32,768 skips would make it two or four times as
  long.
* The AXI side's release in test mode is not checked for the missing
  synchronizer delay, only its assertion.
* Interrupt timing is allowed 16 cycles after each change, so the one-cycle
  registration is not checked.
* DAC and event outputs are not judged for 4 to 6 cycles around each reset
  edge.
* Scan shift is checked by its own simulation, outside this testbench.

5. Release 1.1
==============

Release 1.1 stops EARLY_COUNT and SKIP_COUNT at 0xFFFF until core reset
(awg interface, section 3). The sources of release 1.0 are kept as they are.
The RTL change and the changes to the model, the vector generator, the
testbench and the list of runs are patches, which make eco-src applies to a
copy of the sources before it writes the copy's vectors from the patched
model. The vectors of the nine runs other than counters, saturation and
horner are the same, byte for byte, as in release 1.0.

5.1 Model
---------

The model clamps both counts at 0xFFFF, also where the skips of one frame
would pass it, and still sets the IRQ_STATUS bit at every event. Its unit
tests of the counters are listed in the next table. All 25 unit tests pass
on the patched copy (make eco-model-test, which CI and make signoff run),
and the first four below fail on the model of release 1.0.

=================================  ==================================================
Test                               Case
=================================  ==================================================
test_early_count_saturates         EARLY_COUNT from 0xFFFD by 3 early strobes to
                                   0xFFFF, held there by 27 more, with EARLY set
                                   again after a clear
test_skip_count_saturates_plus_3   SKIP_COUNT from 0xFFFD by one frame of 3 skips
test_skip_count_saturates_plus_12  SKIP_COUNT from 0xFFFD by one frame of 12 skips,
                                   and by one of 2, which ends exactly at 0xFFFF
test_skip_count_holds              frames of 1, 12 and 5 skips at 0xFFFF, with SKIP
                                   set again after a clear
test_counts_cleared_by_core_reset  both counts at 0xFFFF read 0 after core reset,
                                   then count 7 skips and 1 early strobe
=================================  ==================================================

5.2 Runs
--------

Two runs take the counts to 0xFFFF and past it. The counters run of release
1.0 is changed and the saturation run is added, which makes twelve runs, the
most that the sign-off command accepts. SKIP_COUNT rises by at most 12 in one
frame, three skipped entries in each zone, so a climb from reset to 0xFFFD
takes 5,461 frames of 12 skips and one frame of 1. Each of the two crossings
needs its own climb, because the count leaves 0xFFFF only at core reset. A
climb frame costs 16 pushes and one commit, about 208 cycles, with no read
and no wait beyond the 4 cycles that keep its first push after the pop of the
frame before.

The next table lists the steps of both runs and what the testbench reads
after each.

==========  ===============================================  ============================
Run         Step                                             Read back
==========  ===============================================  ============================
counters    strobe held high, 8,216 early strobes            EARLY_COUNT 8,216
            57,319 more early strobes                        EARLY_COUNT 0xFFFF
            IRQ_STATUS cleared, 32 more early strobes        EARLY_COUNT 0xFFFF,
                                                             IRQ_STATUS.EARLY 1
            5,461 frames of 12 skips, one frame of 1         SKIP_COUNT 0xFFFD
            one frame of 3 skips, a sum of 0x10000           SKIP_COUNT 0xFFFF
            IRQ_STATUS cleared, one frame of 12 skips        SKIP_COUNT 0xFFFF,
                                                             IRQ_STATUS.SKIP 1
            core reset                                       both counts 0
            one frame of 5 skips, one early strobe           SKIP_COUNT 5, EARLY_COUNT 1
saturation  5,461 frames of 12 skips, one frame of 1         SKIP_COUNT 0xFFFD
            one frame of 12 skips, a sum of 0x10009          SKIP_COUNT 0xFFFF
            IRQ_STATUS cleared, one frame of 12 skips        SKIP_COUNT 0xFFFF,
                                                             IRQ_STATUS.SKIP 1
            core reset                                       both counts 0
            one frame of 12 skips                            SKIP_COUNT 12
==========  ===============================================  ============================

In both runs bits 14 and 15 of SKIP_COUNT are set from the 16,384th and the
32,768th skip of the climb and cleared by the core reset. No run of release
1.0 set them, so the second gap of section 4 is closed. IRQ_ENABLE has both
bits set, so the testbench also checks irq through every clear and every new
event, and every code of every frame is checked as in the other runs.

The climbs needed one change to the testbench. It kept the time of each token,
by which a strobe waits for the AXI program, in 4,096 slots, fewer than the
5,462 strobes of one climb. It now reuses the slot of a token once its strobe
is timed, and fails only when more than 4,096 tokens wait at once. A program
that gives 4,128 tokens at once fails there, and one that gives 4,096 passes.

5.3 Checks and run times
------------------------

The function checks of the release 1.1 configuration gave the results below.
The lock check passes.

    make eco-src
    signoff run signoff/awg_eco.toml --only lock,design,bench,coverage -j 4

=========================  ==================================
Check                      Result
=========================  ==================================
bench, twelve runs         all pass, 21 to 23 s
coverage, lines            718 of 718
coverage, branches         282 of 282
simulation of all runs     11.1 to 11.8 s
throughput                 1.0000 codes per cycle
latency                    20 cycles in every frame, spread 0
=========================  ==================================

The two long runs take almost all of that time, as the next table shows. The
simulated time is the cycle count at 8.68 ns. The first wall time is from two
bench checks, which run four at once, and the second from the same binary run
alone. The other ten runs take 4,379 to 17,615 cycles and 0.02 to 0.1 s
each, where the counters run of release 1.0 took 218,683 cycles and 0.8 s.

==========  =========  =========  ============  ==========
Run         Cycles     Simulated  Bench check   Alone
==========  =========  =========  ============  ==========
counters    1,207,073  10.48 ms   5.1 to 6.1 s  4.0 s
saturation  1,139,195  9.89 ms    5.4 to 5.6 s  3.9 s
==========  =========  =========  ============  ==========

In the mutant check each long run takes 5 to 9 s without a mutant and up to
15 s with one. The sign-off command's gate-level check of the record run
(runs/r06_eco.rst) passed all twelve runs from each of the four starts, in
297 s for the whole check. Its long runs took the times below.

==========  ======================  ==================
Run         Synthesized netlist     Final netlist
==========  ======================  ==================
counters    22.8 to 23.9 s          48.8 to 55.2 s
saturation  20.0 to 21.9 s          45.2 to 52.2 s
==========  ======================  ==================

5.4 Mutants
-----------

Four draws were run on the patched RTL, the default one and those of seeds 2,
3 and 4, with the commands below. Seeds were drawn in turn until a draw
mutated the clamp itself. Seed 2 inverted bit 11 of the EARLY_COUNT increment,
which the resets run catches, and seed 4 held early_full at 1, which the
early run catches. Seed 2 also held skip_count[13] at 0, which the counters
run catches. No draw mutated skip_sum or the SKIP_COUNT update, so the second
fault of section 5.6 stands in for them.

    signoff run signoff/awg_eco.toml --only mutants -j 4
    signoff run signoff/awg_eco.toml --only mutants -j 4 --seed N

The results are in the next table. The bars are 85 % of all modules and 70 %
of control logic, so every draw passes. Mutants proved equivalent or set
aside by rule are replaced by others and are not counted.

=======  ============================  ============================  =====
Draw     All modules caught            Control logic caught          Time
=======  ============================  ============================  =====
default  30 of 30, 1 proved            19 of 20, 1 set aside         131 s
seed 2   26 of 30, 5 proved            20 of 20, 1 proved            192 s
seed 3   27 of 30, 6 proved, 2 set     18 of 20, 2 proved            229 s
         aside
seed 4   29 of 30, 2 proved            19 of 20, 1 proved            129 s
=======  ============================  ============================  =====

Seed 4 first caught 28 of 30. The second survivor held the carry of bit 7 at
0 for rows b and c of the last carry-save level of Horner step 2, a case that
random products reach about once in 200,000. The horner run now ends with two
frames of a primitive found by search with a bit-exact model of that
reduction. Its step 2 at t = 0xDB8E (coefficients -8402, 9963, 7725 and
-10258) rounds right only with that carry, and the run catches the mutant.

5.5 Survivors
-------------

The next table gives every mutant that no run catches in the draws above,
and the reason. For each reason that is new here, the outputs of the mutant
were traced in the ten short runs, from a zero start and from all ones, and
compared with those of the same build without a mutant.

=======  ========================================  ==================================================
Draw     Mutant                                    Reason
=======  ========================================  ==================================================
default  u_interp.stage3_valid never reset         As in section 3.2.
seed 2   u_seq.u_request_gate held open            As in section 3.2.
seed 2   u_seg1 read enable stuck high             As in section 3.2.
seed 2   u_seq.push_valid base moved by 16         As in section 3.2.
seed 2   u_seq.zone_update never reset             As in section 3.2.
seed 3   u_axi.u_read_gate open in every           axi_rdata loads 0 while a read waits for the core
         execute cycle of a read                   or the calibration memory, with axi_rvalid low.
                                                   The response then loads the right word.
                                                   AXI4-Lite gives axi_rdata no meaning while
                                                   axi_rvalid is low and the awg interface fixes no
                                                   value there, so no legal test can see it. The
                                                   traces differ only in those cycles.
seed 3   u_calib buffer 1, mode 6 also loaded by   Equivalent. Buffer 1 then also takes the last
         zones 0 and 2                             mode value of zones 0 and 2. Each arrives in the
                                                   cycle of that zone's first electrode, which takes
                                                   it from the mode stream, one cycle after zone 1
                                                   or 3 used the buffer for its last electrode.
                                                   Strobes 32 cycles apart keep that order.
seed 3   u_seq.read_stage never reset              Equivalent for resets of the minimum length. It
                                                   shifts in do_desc_read at every edge, which is 0
                                                   while request_busy is held in reset, so two
                                                   edges of a reset clear it. Every register that
                                                   it feeds is held in reset meanwhile.
seed 3   u_interp.slot_running never reset         After a core reset that cuts the read slots of a
                                                   frame, or from a start state with the register
                                                   set, the slots run once more with every zone
                                                   unloaded. The segment SRAMs stay disabled, and
                                                   the values go to calibration buffers that the
                                                   next frame fills again before use. An AXI
                                                   segment access then waits for a free slot as
                                                   behind any frame. From all ones the first
                                                   segment write was answered 4 clk_axi cycles
                                                   later, within the 16 of the awg interface,
                                                   section 2, and the traces differ only in that
                                                   delay and the AXI timing after it.
seed 3   u_interp.sram_enable stuck at 1           The segment SRAM at the held address is enabled
                                                   in idle cycles and in the slots of unloaded
                                                   zones. No register takes that data for an
                                                   output, since AXI read data is taken only after
                                                   an AXI read and the electrodes of an unloaded
                                                   zone are forced to midscale. The traces are
                                                   equal.
seed 4   u_seq.u_desc.read_data never reset        After a reset the read register holds the
                                                   macro's last output instead of 0. It is used
                                                   only in the cycle after a read of the descriptor
                                                   SRAM, by AXI or by a splice, which replaces it.
                                                   The traces are equal.
seed 4   u_seg1 read enable stuck high             As the survivor of seed 2 with the same effect,
                                                   in section 3.2.
=======  ========================================  ==================================================

5.6 On the RTL of release 1.0
-----------------------------

Two deliberate faults put the counter logic back into the patched copy.
tests/faults/eco_counters_wrap.patch gives the counter lines of release 1.0,
so that both counts wrap, and tests/faults/eco_skip_wrap.patch lets only
SKIP_COUNT wrap. The testbench gives the failures below on each, and its
other ten runs pass.

=================  ==========  ===========================================================
Fault              Run         First failure
=================  ==========  ===========================================================
eco_counters_wrap  counters    cycle 70,208, EARLY_COUNT reads 0x001F after 32 more early
                               strobes, expected 0xFFFF
eco_counters_wrap  saturation  cycle 1,138,478, SKIP_COUNT reads 0x0009 after 0xFFFD plus
                               12, expected 0xFFFF
eco_skip_wrap      counters    cycle 1,206,440, SKIP_COUNT reads 0x0000 after 0xFFFD plus
                               3, expected 0xFFFF
eco_skip_wrap      saturation  as for eco_counters_wrap
=================  ==========  ===========================================================

As [[fault]] entries with fails = "bench:run/test=saturation,seed=12" and
fails = "bench:run/test=counters,seed=11" respectively, the faults check of
the sign-off command catches both, in 45 s.

5.7 Weaknesses
--------------

The gaps below are known for release 1.1.

* No mutant draw changed skip_sum or the SKIP_COUNT update. The fault
  eco_skip_wrap is the evidence for that line.
* A SKIP_COUNT sum that ends exactly at 0xFFFF (0xFFFD plus 2) is checked
  only by the model's unit test. Both crossings in the testbench pass 0xFFFF.
* The two long runs make the simulation of all runs about ten times as long
  as in release 1.0, and writing their vectors takes about 25 s of make
  eco-src. At gate level each long run takes up to 55 s on the final
  netlist.
* axi_rdata is not checked while axi_rvalid is low, which leaves the read
  gate survivor of seed 3.
* Carries into the low columns of the carry-save trees change a result only
  near a rounding boundary, which random products rarely reach. One such
  mutant has a directed frame, and others of the same kind may survive other
  draws.

6. The 144 MHz grade
====================

The grade is built from the 1.1 sources, so its testbench, vectors, model,
faults and run list are 1.1's, locked with the RTL, and no RTL change was
made. What changes is the netlist and the layout, and the checks below run
on the grade's own netlists. The bench's clock stays at the design file's
8.680 ns, since every check of the bench counts cycles. The power workload
alone runs at 6.944 ns (the grade's sign-off configuration gives it
+period_ns=6.944 ahead of the design file's period).

=================================  ===========================================  ===========================
Check                              Result on the grade                          Run
=================================  ===========================================  ===========================
Bench, 12 runs                     pass                                         sign-off bench
Gate level, synthesized and final  24 of 24 runs pass, four starts each         sign-off gatesim
netlists
Equivalence, placed netlist        equivalent to the 1.1 RTL                    make g144-equivalence
Equivalence, sign-off              equiv and rtl pass against the 1.1 RTL       sign-off
Coverage                           as 1.1, the sources being the same           sign-off coverage
Mutants, default draw              30 of 30, and 19 of 20 control               sign-off mutants
Latency, final netlist             20 cycles in each of 150 frames              make g144-latency-final
Scan shift, final netlist          8 chains pass; chain 3 swapped and cut fail  make g144-scan-shift-final
Four-state reset, final netlist    11 control outputs known from cycle 2        make g144-reset-xcheck
=================================  ===========================================  ===========================

The control survivor is u_interp.stage3_valid never reset, as in 1.0 and
1.1, with the reason of section 5.5. The mutants and the coverage depend
only on the sources, so they match 1.1's; the draws of seeds 2 to 4 were not
repeated for the grade. The gate-level runs carry no delays, so they show
the grade's function, not its timing, which sign-off's static timing judges
at 6.944 ns.

7. The low-power product
========================

The product's RTL is the 1.1 RTL with the three power patches, applied by
make lp-src to a copy in build/lowpower/src. Its testbench, vectors, model,
faults and run list are 1.1's, so the locked bench runs unchanged on the
patched RTL and on the product's netlists. Because every gated register is
meant to hold in every cycle the value that 1.1's register holds, a shadow
compare checks that directly. It binds a renamed copy of the 1.1 RTL into
the patched design, drives both from the bench, and compares all 15
outputs and the 37 gated registers (1,317 bits) at every clk_core and
clk_axi edge after reset. Each test runs from the simulator's unknown start
and again with every register and memory word at 0.

=================================  ===========================================  ===========================
Check                              Result on the product                        Run
=================================  ===========================================  ===========================
Bench, 12 runs                     pass on the patched RTL                      sign-off bench
Gate level, synthesized and final  24 of 24 runs pass, four starts each         sign-off gatesim
netlists
Shadow compare with 1.1            24 of 24 runs equal at every edge            make lp-shadow
Faulted gates in the shadow        both fail as register mismatches, which      make test-lp-shadow
                                   the bench passes
Equivalence, placed netlist        equivalent to the patched RTL                make lp-equivalence
Equivalence, routed database       equivalent to the patched RTL                make lp-routed-equivalence
Equivalence, sign-off              equiv and rtl pass against the patched RTL   sign-off
Coverage                           100 % of lines and branches                  sign-off coverage
Mutants, default draw              30 of 30, and 19 of 20 control               sign-off mutants
Latency, final netlist             20 cycles in each of 150 frames              make lp-latency-final
Scan shift, final netlist          8 chains pass, spare flops off the chains;   make lp-scan-shift-final
                                   chain 3 swapped and cut fail
Four-state reset, RTL and final    11 control outputs known from cycle 2        make lp-reset-xcheck
netlist
Spare cells                        29 groups placed, fixed and tied; three      make lp-check-spares
                                   planted faults each found
=================================  ===========================================  ===========================

The default draw put three mutants on the new gating. Inverting the
electrode term of the calibration stage gate was proved equivalent by the
sign-off command, because the electrode changes only in cycles in which the
port B read registers load as well, so that term opens the gate in no cycle
that the others leave closed. Holding port A's read flag of u_cal1 at 0,
which clocks its read register in every cycle, was set aside by the
command's rule as a change to unused reads. Holding calibration stage 1's
flag at 1 was caught. A mutant that opens a gate more often than needed
cannot be caught by the bench or by the shadow, since the register then
loads the value that it holds. The control survivor is u_interp.stage3_valid
never reset, as in 1.0 to 1.2, with the reason of section 5.5.

The shadow sees only what the bench drives. The fault that drops the mode
stream's term from the calibration stage gate shows in 7 of the 12 tests,
and the fault that drops data_time's term from Horner stage 1's gate in 3.
From the unknown start, values that are unknown on both sides count as
equal, and the datapath registers hold unknown values for much of each run.
The zero start closes that gap but never exercises an unknown value. Both
designs use the kit's behavioural SRAM model, so the rule that a macro's
output changes only at a read is the model's, not checked against the
macro itself. No sequential equivalence proof of the patched RTL against
1.1's was run. Capture was not simulated in release 1.3, and 1.1's capture
responses do not carry over to the product (design review L8); release 1.6
simulates capture on the product's final netlist (section 10). Horner stage 6's flag is
written and never read; synthesis removes it.

8. Release 1.4
==============

Release 1.4 adds ENDED, bit 2 of IRQ_STATUS, and its enable, bit 2 of
IRQ_ENABLE (awg interface, section 3). The sources of release 1.3 are kept
as they are. The changes to the model, the vector generator, the testbench
and the design file are patches (ended/model.patch, ended/tb.patch and
ended/design.patch), which make ended-src applies after the RTL patch
before it writes the copy's vectors from the patched model into
build/ended/src/tests/cases. The testbench reads its vectors from there.
Writing the 52 vector files takes about 25 s.

8.1 Model
---------

The model sets ENDED at every zone update that turns an ended flag from 0
to 1, and a splice, which clears the flag, sets nothing. Reads and writes
of IRQ_STATUS and IRQ_ENABLE cover bits 2:0. For every frame that sets
ENDED, the vector generator writes the zones that end into the frame entry
and marks the set as exact where IRQ_ENABLE [2] is certain around it. It
also marks an exact set as one from irq low where irq is low and settled
before it, with no interrupt write, event or irq command in the bench's
settling time. It refuses a set within 4 cycles of a core reset, or from 4
cycles before an AXI reset to 8 cycles after it. It also refuses an
IRQ_STATUS access that allows one outcome only within 8 cycles of any
zone's set, and a strobe next to the end of a core reset unless the strobe
is marked to be judged at the exact edge at which the core leaves reset.

The unit tests of release 1.4 are listed in the next table. All 36 unit
tests pass on the patched copy (python3 build/ended/src/model/test_model.py).
On the model of release 1.3, with only the two new constants added, the
eleven below fail and the other 25 pass.

==============================  =====================================================
Test                            Case
==============================  =====================================================
test_ended_on_rise              zone 2 ends at its third frame and sets ENDED, which
                                a clear takes back and two frames more do not set
test_ended_zones_in_one_frame   all four zones end in one frame
test_ended_set_by_each_zone     zones 0 and 3 end in one frame, and a clear between
                                their edges is followed by a new set
test_ended_while_set            zone 1 ends while ENDED is set, and one clear
                                leaves it clear
test_ended_clear_rules          writes without bit 2, with lane 0 off, and of all
                                ones but bit 2 keep ENDED, all ones clear it
test_ended_enable               masking by IRQ_ENABLE [2], its lane 0, and a read of
                                all ones written
test_ended_core_reset           a reset before the end leaves ENDED clear, and one
                                after it clears the flags and keeps ENDED
test_ended_axi_reset            both bits clear, the flag stays, a splice sets
                                nothing and the next end sets ENDED
test_ended_in_vectors           the frame entry's flags, zones and irq-low mark,
                                with and without the enable
test_ended_refusals             a read next to a set and a set next to a core reset
                                are refused by the generator
test_strobe_at_core_release     a strobe at the last edge in a core reset is
                                ignored and one at the first edge out of it starts
                                a frame, and the same strobes unmarked are refused
==============================  =====================================================

8.2 Testbench
-------------

The testbench tracks bit 2 of IRQ_STATUS and IRQ_ENABLE with its other
bits, through writes, reads, the status taken over from a read and AXI
resets, so its own irq check and every register read follow the new bits.
Its other checks are those of release 1.3. The splice run starts with an
AXI reset and then a core reset, and now clears all three status bits
after them, because the core runs from its start state between the two
and can set ENDED there. A comparison of 1.4 against 1.3 from an unknown
start showed bit 2 unknown at the first read of that run.

The 16-cycle tolerance of the irq check is too loose to time ENDED, so the
testbench judges each exact set to the cycle. The first ended flag of the
frame is written at edge 4 + z, and ENDED is set at the first clk_axi edge
after it, S, which is edge 5 + z or 6 + z. irq must then be 1 at S + 2.
Where the vectors mark the set as one from irq low, irq must also be 0 at S
and S + 1, and the testbench fails if its own state disagrees with that
mark.

A clear of ENDED that may meet the end of a zone is judged from irq and
the read back. With ENDED already set and only its enable on, irq low at S
shows that the clear came first, and ENDED still set after irq stayed high
at S shows that both came in the same cycle. The run fails unless each of
the three orders occurred at least once.

Each new check was seen to fail on a bad input. Vectors that marked a set
with irq high as one from irq low, marked the masked set as exact, named no
zone in an ENDED entry, or stopped the clears short of the end each failed
with their own message. The RTL faults below, planted in scratch copies,
each failed the early run, and the one that ignores IRQ_ENABLE [2] in irq
also failed the workload, wrap and horner runs.

=====================================  ============================================
Fault                                  First failure in the early run
=====================================  ============================================
ENDED on the flag's level              irq high after a clear while a zone stays
                                       ended
IRQ_ENABLE [2] kept through AXI reset  IRQ_ENABLE reads 0x4 after the reset
clear wins against a set               irq low at S + 2 in a clear of the same
                                       cycle
two-cycle event cut to one             irq low at S + 2 for a flag written on a
                                       clk_axi edge
event one cycle late                   irq low at S + 2 for a flag written
                                       between clk_axi edges
irq without IRQ_ENABLE [2]             irq high with ENDED masked
IRQ_ENABLE [2] not read back           IRQ_ENABLE reads 0x0, expected 0x4
=====================================  ============================================

8.3 Cases
---------

The sign-off command accepts at most twelve runs, and the product has
twelve. The new cases are therefore appended to the early run, the run of
the interrupt, which keeps its name and seed. Its first part, and every
other run, keeps the steps of release 1.3. The cases are listed in the next
table.

============================  =====================================================
Case                          What it reaches
============================  =====================================================
each zone's end               zones 0 to 3 one at a time, each with its flag
                              written between clk_axi edges and on one, so 8 sets
                              from irq low
several zones in one frame    all four zones, and zones 1 and 3 with zone 2 one
                              frame later while ENDED is set
flags that stay high          frames after a clear with ended zones, which must
                              leave ENDED clear
the clear                     writes without bit 2, with lane 0 off, of all ones
                              but bit 2, and of bit 2 on a clear bit
enable masking                an end with IRQ_ENABLE [2] off, enables of all
                              ones, of bit 2 alone and with lane 0 off
clear against end             18 clears, one clk_axi cycle apart over the end of
                              zone 1, in both phases, with ENDED set by zone 0
core reset alone              one frame before a zone's end with two zones ended,
                              and with ENDED set, which it keeps, and the first
                              access after each reset
strobe at the core's release  a strobe held from the last edge in reset to the
                              first edge out of it, accepted once at the second
core reset stalls             a commit and a descriptor write issued in a core
                              reset wait for its end
AXI reset alone               with frames running, ENDED set, all enables on and
                              a core read in flight. The first access after it
                              reads IRQ_ENABLE 0, ENDED stays clear over frames
                              with the flag high, and a later end sets it
ten segments                  a primitive that advances within segments 8 and 9
                              and then ends
============================  =====================================================

The early run now has 180 frames, of which 53 set ENDED. The testbench
checked 52 exact sets, 33 of them from irq low (15 with the flag written
between clk_axi edges, 18 on one). Of the 18 clears against an end, 10 came
first, 2 in the same cycle and 6 after. The workload, splice, horner and
wrap runs have 5, 2, 2 and 1 frames that set ENDED, with IRQ_ENABLE [2]
off, and their IRQ_STATUS reads expect bit 2 where the awg interface now
sets it.

The run's length is given in the next table, with the simulated time at
8.68 ns and the wall time in the bench check and alone.

==========  =========  ==========  ==============  ============
Run         Cycles     Simulated   Bench check     Alone
==========  =========  ==========  ==============  ============
early 1.3   4,981      43.2 us     0.026 s
early 1.4   14,209     123.3 us    0.06 to 0.11 s  0.06 s
==========  =========  ==========  ==============  ============

8.4 Frames workload
-------------------

The frames case is written with the other vectors but is not a run of the
bench. It is meant for power alone (+test=frames). After the set-up, 255
strobes 32 cycles apart keep all four zones loaded on primitives of two
segments whose steps end no zone within the run, so the DAC bus is valid in
every cycle from 3,055 to 11,214. The run takes 11,303 cycles (98.1 us),
against 11,319 for the workload, and 0.05 s. It writes no bit 2 of the
interrupt registers and reads IRQ_STATUS only while no zone has ended, so
its results are the same for releases 1.1 to 1.4. It passes with the 1.4
testbench on the RTL of releases 1.4, 1.3 and 1.1, and with the 1.1
testbench, given the 1.4 vector folder, on the RTL of 1.1 and 1.3.

8.5 Checks
----------

The function checks of the release 1.4 configuration gave the results
below.

    make ended-src
    signoff run signoff/awg_lp_eco.toml --only lock,design,bench,coverage -j 4

=========================  ==================================
Check                      Result
=========================  ==================================
lock                       pass
design                     pass, 12 runs
bench, twelve runs         all pass, 20 to 28 s
coverage, lines            790 of 790
coverage, branches         310 of 310
simulation of all runs     10.2 to 14.5 s
throughput                 1.0000 codes per cycle
latency                    20 cycles in every frame, spread 0
=========================  ==================================

The ten short runs were also compared with release 1.3 at every edge, from
an unknown and a zero start (scripts/release_compare.py). All 20 pass, and
outside irq and bit 2 of the interrupt registers' read data the outputs of
both releases are equal.

8.6 Mutants
-----------

No mutant of the default draw lies on the new lines, so further draws were
run with the seed option until seeds 10 and 11 put mutants there.

    signoff run signoff/awg_lp_eco.toml --only mutants -j 4
    signoff run signoff/awg_lp_eco.toml --only mutants -j 4 --seed N

The results are in the next table. The bars are 85 % of all modules and
70 % of control logic, so every draw passes. Mutants proved equivalent or
set aside by rule are replaced by others and are not counted.

=======  ===========================  ===========================  =====
Draw     All modules caught           Control logic caught         Time
=======  ===========================  ===========================  =====
default  30 of 30, 2 proved           19 of 20, 3 set aside        225 s
seed 2   26 of 30, 5 proved, 1 set    20 of 20, 2 proved           251 s
         aside
seed 3   26 of 30, 7 proved, 2 set    17 of 20, 1 proved           320 s
         aside
seed 4   30 of 30, 1 proved           19 of 20, 2 proved           135 s
seed 5   29 of 30, 2 proved           18 of 20, 2 proved           202 s
seed 6   27 of 30, 2 proved, 2 set    17 of 20                     234 s
         aside
seed 7   28 of 30, 3 proved           19 of 20, 2 proved           175 s
seed 8   28 of 30, 3 proved           17 of 20, 1 proved           191 s
seed 9   28 of 30, 3 proved, 2 set    17 of 20                     214 s
         aside
seed 10  27 of 30, 3 proved           17 of 20                     201 s
seed 11  28 of 30, 4 proved, 1 set    18 of 20, 1 proved           304 s
         aside
=======  ===========================  ===========================  =====

The new lines drew three mutants, all caught. Seed 10 inverted bit 2 of the
clear mask in the IRQ_STATUS update, which the splice run catches, and
inverted the write condition of IRQ_ENABLE, which the wrap run catches.
Seed 11 inverted the term that takes the flag's old value out of the rise,
which the early run catches.

A first pass of seeds 5, 6, 9 and 10 left five more survivors, each a real
change at the ports that no run reached. The strobe register without its
reset, and the core's reset synchronizer bypassed, accept a strobe at the
last edge of a core reset. A commit or a descriptor write decoded as not
waiting for the core is answered with SLVERR in a core reset. Bit 3 of the
segment number stuck at 0 within a segment moves a zone from segment 8
back to segment 0. The cases of section 8.3 for the strobe at the core's
release, the core reset stalls and the ten segments were added for them,
and all five are now caught. The table above is from the second pass.

8.7 Survivors
-------------

The next table gives every mutant that no run catches in the draws above,
and the reason. For each reason that ends with "Traces equal", a copy of
the RTL with the mutant written in was traced at the ports in the ten
short runs and the frames case, from two random starts, against the same
build without it.

====================  ========================================  ==================================================
Seeds                 Mutant                                    Reason
====================  ========================================  ==================================================
default, 6, 8, 9, 11  u_interp.stage3_valid and stage6_valid,   As stage3_valid in section 3.2. Each loads, at the
                      u_calib.data_valid and sample_valid,      first clock edge of a reset, a value that the
                      u_interp.data_time, and zone 1's ended    reset holds, through a gate held open in reset.
                      flag, each never reset (six mutants)      Traces equal.
2                     u_seq.u_request_gate held open            As in section 3.2.
2                     u_seq.push_valid base moved by 16         As in section 3.2.
2                     u_seq.zone_update never reset             As in section 3.2.
3                     u_axi.u_read_gate open in every execute   As in section 5.5.
                      cycle of a read
3                     u_seq.read_stage never reset              As in section 5.5.
3                     u_calib buffer 1, mode 6 also loaded by   As in section 5.5.
                      zones 0 and 2
3                     u_interp.slot_running never reset         As in section 5.5.
3, 8, 10              u_interp.sram_enable stuck at 1, and      As sram_enable in section 5.5. The segment SRAMs
                      slot_loaded stuck at 1 (twice)            are also enabled in the slots of unloaded zones.
                                                                Traces equal.
6                     u_seq.u_desc.read_data never reset        As in section 5.5.
3, 10                 u_seg0.read_data never reset (twice)      As u_desc.read_data in section 5.5. Traces equal.
11                    u_seg1.read_idle never reset              The flag takes 1 in reset, so the read register
                                                                keeps 0 at the first edge after it, where it would
                                                                take the macro's last output. It is used only
                                                                after a read. Traces equal.
4, 5, 11              A_REN of u_seg0 or u_seg1 held high       A write also drives the written word on the
                      (three mutants)                           macro's outputs. The read register is clocked only
                                                                after an edge that reads, so it never takes that
                                                                word. Traces equal.
2, 6                  read register gate of u_seg0 open in      The macro's outputs change only at an edge that
                      every cycle, or of u_seg1 in every cycle  reads, so the register loads the value that it
                      without a write                           holds. Traces equal.
3                     products_update without its coefficient   In a frame the electrode number changes in every
                      and buffer terms                          cycle, and electrode 0 of each zone takes the
                                                                zone's last mode from the mode stream, which opens
                                                                the gate by the last term. Traces equal.
6                     products_update held open (twice)         The products load the values that they hold.
5, 8, 9, 10           Horner stage 1 gate without its upper     Every slot whose value is used follows a read of a
                      term, with that term stuck, or with the   segment SRAM, which clears word_held and opens the
                      time term inverted (six mutants)          gate. The other terms open it alone only in idle
                                                                slots, slots of unloaded zones and AXI accesses,
                                                                whose values no output uses. Traces equal.
7, 9, 10              Horner stage 1 gate held open (three      The stage loads the values that it holds.
                      mutants)
5, 6                  u_interp.slot_running never falls         The slots run on between frames and read every
                      (twice)                                   loaded zone at its unchanged state, and each
                                                                frame's own slots refill the mode buffers before
                                                                its electrodes read them. AXI segment accesses
                                                                then wait for the free slot of each zone. Only
                                                                their answer times differ, within the 16 clk_axi
                                                                cycles of the awg interface, section 2, and every
                                                                code matched the model.
7                     clock of queue entry 11's gate inverted   Zone 2's slot 3 loads half a cycle early. Its own
                                                                push compares only slots 0 to 2, and the new entry
                                                                is uncommitted, so nothing reads it before the
                                                                next rising edge. Traces equal.
7, 8                  u_seq.request_open without the read       A descriptor read is repeated in the two edges
                      stages (twice)                            after it, on the same word, while its answer is
                                                                already on its way. Traces equal.
9                     u_axi.execute_wait without its state and  It differs only for a refused write that meets the
                      refusal terms                             acknowledge of the last core request still high,
                                                                which the handshake has lowered by then. Traces
                                                                equal.
8                     u_axi.execute_wait without its            Equivalent on the block's clocks. The term holds
                      CAL_SELECT term                           a CAL_SELECT write while the AXI slave sees the
                                                                switch acknowledge high and its own request low.
                                                                The acknowledge falls at the first clk_core edge
                                                                after the request falls, which comes before the
                                                                next clk_axi edge, so no clk_axi edge sees that
                                                                state. A proof shows it, and a case puts the
                                                                write at every edge around the acknowledge with
                                                                equal outputs (section 8.10).
10                    u_calib.u_sum tie bit 10 stuck at 1, and  Carries into the low columns of the carry-save
                      carry bit 3 of product 6's tree stuck at  trees, as in section 5.7, change a code only for
                      0                                         rare patterns next to a rounding boundary, which
                                                                no run of the bench reaches. A search found a
                                                                frame for each, and the case ended_carry of
                                                                section 8.10 catches both.
====================  ========================================  ==================================================

8.8 Faults
----------

Two deliberate faults patch the RTL of the generated copy, so they apply
with patch -p1 on a copy of the project after make ended-src.
tests/faults/ended_level.patch sets ENDED at every update of an ended zone
instead of at the flag's rise, and tests/faults/ended_enable_reset.patch
keeps IRQ_ENABLE [2] through an AXI reset. Each fails the early run, and
the other eleven runs pass.

===================  ==========  =====================================================
Fault                Run         First failure
===================  ==========  =====================================================
ended_level          early       cycle 5,971, irq high after ENDED was cleared, while
                                 zone 0 stays ended
ended_enable_reset   early       cycle 13,138, IRQ_ENABLE reads 0x4 in the first cycle
                                 after the AXI reset, expected 0x0
===================  ==========  =====================================================

As [[fault]] entries, both with fails = "bench:run/test=early,seed=7", the
faults check of the sign-off command catches both in 55 s.

8.9 Weaknesses
--------------

The gaps below are known for release 1.4 and, where the derivative runs
the same cases, for release 1.5. The cases of section 8.10 closed the three
items that were open here at the release.

* The new cases of section 8.3 share the early run, since the sign-off
  command takes no thirteenth run. The cases of section 8.10 are a check
  of their own for the same reason, so the command's bench, coverage and
  mutant checks do not count them, and its mutant check of seed 10 still
  lists the two carry-save survivors that they catch.
* The testbench times only the first set of a frame. A second set in the
  same frame and a clear between two ends are timed only by the case
  ended_clears.
* The twelve runs do not sweep the reset edges of the awg interface,
  section 3. The cases ended_core and ended_axi do, with resets of the
  minimum length and one AXI reset of 60 cycles, for zones 0 and 3 at the
  AXI release and for zone 0 at its assertion, and with no reset in test
  mode.
* The awg interface gives no clk_axi edge at which a write takes effect.
  The cases of section 8.10 take a clear or an enable at the edge that
  raises axi_bvalid, which is how the RTL behaves, not a stated rule.
* The awg interface gives no rule for an end next to the assertion of an
  AXI reset. The case ended_axi holds the RTL to the AXI registers entering
  reset just after the second clk_axi edge that samples rst_axi_n low, as
  the synchronizer of the specification, section 2.2, gives.
* The software probe of the awg interface, section 3, is not run as one
  sequence, only its steps.
* The irq tolerance of 16 cycles stays for EARLY, SKIP and every clear in
  the twelve runs. The cases of section 8.10 time irq at every edge, but
  with EARLY and SKIP disabled.
* The trace comparisons of section 8.7 leave out the counters and
  saturation runs.
* The proof for the CAL_SELECT survivor of seed 8 cuts out the kit's clock
  gate and SRAM cells and leaves their outputs free. It starts from both
  resets held low for 12 clk_core cycles, and it was run at MODES = 7 and
  MODES = 4 only.
* The operand search frees the operands of one mode and holds the others
  at 0, and it was run for the two drawn mutants only. Other carries of the
  carry-save trees, as in section 5.7, may survive other draws. Its harness
  follows the ports of awg_cal_sum and awg_cal_round in release 1.4 and in
  the derivative's stage cut, and fails to build after a change of them.
* On the derivative the three survivors are those of the 1.4 draws.
  Product 6 does not exist at MODES = 4, so its carry mutant has no case
  there. The derivative's own mutant draws are not covered here.
* The strobe at a reset edge is judged only at the core's release, not at
  its assertion.
* The frames workload spends 3,035 of its 11,303 cycles in set-up. The 1.1
  testbench reads build/eco/src/tests/cases, where the frames case is not
  written, so a power run of 1.1 or 1.3 with that testbench needs the 1.4
  vector folder. make frames-power gives each release's design file the 1.4
  testbench and vectors for that reason.

8.10 Cases added after release 1.4
----------------------------------

The three items left open at release 1.4 are closed by cases of their own,
outside the sign-off command. tests/cases/ended_cases.py takes a patched
source copy, writes five vector sets from the copy's own model into a build
folder, and runs the copy's testbench on them with a port monitor bound in,
from a random start and from all ones. It runs on release 1.4
(build/ended/src) and on the derivative (build/m4/src) with the same sets.

    make ended-cases
    make m4-ended-cases
    make test-ended-cases
    make test-m4-ended-cases

The vector generator refuses an end near a reset, since its model does not
follow the synchronizers. The new sets keep those ends, and the script
writes the outcome of the awg interface, section 3, into the vectors. With
S the clk_axi edge that sets ENDED, an end is lost when S comes after edge
F + 1 of a core reset, or when A + 2 <= S <= G + 2 for an AXI reset whose
first clk_axi edges with rst_axi_n low and high again are A and G. The
testbench then checks these ends as any other, its exact irq check
included. From the monitor's trace the script also computes ENDED,
IRQ_ENABLE [2] and irq at every clk_axi edge, with a write taking effect at
the edge that raises axi_bvalid, and compares irq at every clk_core edge
and bit 2 of every IRQ_STATUS and IRQ_ENABLE read. A run passes when the
testbench passes, the trace matches, and the sweep reached every offset
that the set is built for.

The cases are listed in the next table. Both releases pass every run.

============  ========================================  ===================  ===================  ================
Case          What it times                             Release 1.4          Derivative           Command
============  ========================================  ===================  ===================  ================
ended_core    an end of each zone with its flag at an   48 ends, 28 set,     as 1.4, 9,315 irq    make ended-cases
              even and an odd edge E, and a core        12 lost, 8 not       edges
              reset with F - E from -2 to 3             written, 10,679 irq
                                                        edges, 97 reads
ended_axi     an end of zone 0 or 3 with S - G from     86 ends, 33 set, 53  as 1.4, 16,875 irq   make ended-cases
              -10 to 6, of zone 0 with S - A from -8    lost, 18,239 irq     edges
              to 4, and of zone 1 inside a reset of 60  edges, 255 reads
ended_clears  zones 0 and 3 ending in one frame, with   34 frames, 68 sets,  as 1.4, 7,829 irq    make ended-cases
              a clear at each clk_axi edge from S0 - 6  every order          edges
              to S0 + 10, in both phases                reached
ended_select  a second CAL_SELECT write at each         SLVERR at -10 to 0,  as 1.4               make ended-cases
              clk_axi edge from 10 before to 12 after   OKAY at 2 to 12, no
              the edge that takes the last switch's     acknowledge seen
              acknowledge                               with request low
ended_carry   the frames that the search found for the  codes 0xC67E and     tie frame only,      make ended-cases
              two carry-save survivors of seed 10       0xD390 as the model  code 0xA9D2
============  ========================================  ===================  ===================  ================

The outcome at each offset is the same on both releases and in both starts,
as the next table gives. With the flag at an odd edge the AXI sweeps start
two edges later, at G - 8 and A - 6. An end set at S <= A - 2 raises irq
from edge S + 2 to A + 1, and the reset clears both after edge A + 2. A
flag that stays high through an AXI reset sets nothing until the zone ends
again.

=========================  ===========================  ===========================
End                        Flag at an even edge E       Flag at an odd edge E
=========================  ===========================  ===========================
F = E - 2                  no flag written              no flag written
F = E - 1                  lost                         lost
F = E                      set (S = E + 1)              lost (S = E + 2)
F = E + 1 to E + 3         set                          set
S = G - 10 to G + 2        lost                         lost
S = G + 4 and G + 6        set                          set
S = A - 8 to A             set, cleared by the reset    set, cleared by the reset
S = A + 2 and A + 4        lost                         lost
S = A + 28, in the reset   lost                         lost
=========================  ===========================  ===========================

With zone 0's flag at an even edge the two sets are four clk_core edges
apart (S3 = S0 + 4), and the clear reaches every order: before both, with
the first set, between them, with the second and after both. A clear
between them gives irq high at S0 + 2, low at S0 + 4 and high again at
S0 + 6, so the set, the clear and the second set are each timed to the
edge. With the flag at an odd edge the sets are on adjacent clk_axi edges,
and a clear at either one leaves ENDED set.

The operands of the two carry-save survivors were found by a search. The
products, the sum and the rounding stage of the source copy are put side by
side with a copy carrying the mutant, without their stage registers, which
only delay the values, and Yosys builds the miter of the two codes. ABC's
dsat solves it in about a second. Only one mode's coefficient and mode
value are free. Both are any 16-bit value, which a frame presents at
t = 0, where the mode value is the segment's c0. The frame loads the found
coefficient into every electrode of one zone.

=============================  ============  ============  ==========  =========  ===========
Survivor                       Release       K             v           Model      Mutant
=============================  ============  ============  ==========  =========  ===========
tie bit 10 stuck at 1          1.4, mode 0   10,688        27,664      0xC67E     0xC67F
carry bit 3 of product 6 at 0  1.4, mode 6   28,522        12,288      0xD390     0xD38F
tie bit 10 stuck at 1          1.5, mode 0   7,424         23,628      0xA9D2     0xA9D3
=============================  ============  ============  ==========  =========  ===========

The first sum leaves 0x1C00 in the low 14 bits with every column of the
tree's two rows propagating but bit 10, so the mutant's tie rounds up a
fraction of 0.4375. The second is an exact tie, which the mutant's lost
carry of 16 turns into a value below it.

The CAL_SELECT survivor of seed 8 is equivalent on the block's clocks. A
proof in SymbiYosys (abc pdr) takes the RTL's AXI slave, calibration stage
and both reset synchronizers, clocks made from one global clock, every
other input free, and both resets low for the first 12 clk_core cycles. It
shows that no clk_axi edge out of reset sees the switch acknowledge high
with the request low, at MODES = 7 and 4. With clk_axi at the clk_core rate
the solver finds such an edge, so the proof rests on the divided clock. The
case ended_select puts the write at every edge around the acknowledge, and
the mutant's outputs equal the RTL's in every run of all five cases.

The script must fail a faulted RTL, a caught mutant and a wrong rule. The
patch files come from tests/faults, the other faults are written into the
copy by the script, and make test-ended-cases runs each one in its case on
release 1.4, make test-m4-ended-cases on the derivative.

=========================  =============  ===============================================
Fault or mutant            Case           First failure on 1.4
=========================  =============  ===============================================
ended_level.patch          ended_axi      cycle 6,015, irq high after a clear while a zone
                                          stays ended
ended_enable_reset.patch   ended_axi      cycle 3,246, IRQ_ENABLE reads 0x4 after the reset
event_kept_in_core_reset   ended_core     cycle 3,357, irq high for an end lost at F = E - 1
ended_kept_in_axi_reset    ended_axi      cycle 14,038, ENDED reads 1 after an AXI reset.
                                          From all ones cycle 3,083, irq high from the
                                          start value kept through the first reset
clear_wins                 ended_clears   cycle 4,323, irq low after a set that met a clear
                                          in the same cycle
select_dropped             ended_select   edge 4,721, CAL_SELECT shows a switch dropped
tie bit 10 (seed 10)       ended_carry    cycle 4,871, electrode 0 gives 0xC67F
carry bit 3 (seed 10)      ended_carry    cycle 4,879, electrode 8 gives 0xD38F
judged by the model        ended_core,    edges 3,357 and 3,255, irq low where the model
                           ended_axi      keeps the end
=========================  =============  ===============================================

The derivative fails the same cases at its own cycles, without the carry
mutant of product 6, which it does not have. The select survivor passes all
ten runs with outputs equal to the RTL's on both releases. A whole run of the
five cases takes about 15 s on 1.4 and 9 s on the derivative with four
jobs, and each test target takes about a minute.

9. Release 1.5, the four-mode derivative
========================================

The derivative runs the testbench of release 1.4 on its own RTL and its
own vectors. make m4-src copies the 1.4 sources to build/m4/src and applies
m4/modes.patch, which sets the default of MODES to 4 in awg.v, so that the
testbench's instance without parameters runs at four modes. It then
applies the stage cut (m4/stage_cut.patch) and the vector patch
(m4/model.patch), points the copy's design file and testbench at the copy,
and writes the vectors with the copy's model at MODES = 4 into
build/m4/src/tests/cases. The testbench takes MODES from the first line of
the vectors, so the latency of 13 + MODES = 17 cycles, the segment address
base + 4k + m of the awg interface, section 3, and the expected CONFIG
follow without a change to the testbench.

The vectors of releases 1.0 to 1.4 are not touched. python3
model/gen_cases.py --check passes, and so does the same check of the 1.4
copy against build/ended/src/tests/cases. Given --modes 7, the derivative's
model writes the 1.4 vectors of the other eleven cases byte for byte. Its
calset and memories vectors differ there by the cases of section 9.2 that
apply at every MODES.

9.1 Runs
--------

The twelve runs keep their names, seeds and steps. At MODES = 4 a frame
reads 16 segment words and 64 calibration words, where 1.4 reads 28 and
128. The next table gives the size of each run in the bench check of
section 9.3.

==========  =========  =========  ========  =========
Run         Frames     Codes      Accesses  Cycles
==========  =========  =========  ========  =========
workload    150        4,800      424       8,507
splice      43         1,376      391       6,023
order       120        3,840      1,176     16,225
wrap        40         1,280      150       3,067
horner      22         704        273       4,011
calset      34         1,088      439       5,245
memories    101        3,232      318       6,123
early       180        5,710      574       12,642
resets      35         1,029      311       5,475
transfer    0          0          5         7,495
counters    7,585      242,720    93,018    1,206,097
saturation  5,465      174,880    93,016    1,138,219
==========  =========  =========  ========  =========

Without m4/model.patch the calset run has 26 frames, 356 accesses and
4,349 cycles, and the memories run 67 frames, 241 accesses and 3,717
cycles. The other runs are the same with and without it.

9.2 Cases
---------

The awg interface, section 3, gives what the derivative changes for
software: CONFIG, the segment layout, the calibration macros and the
latency. The segment layout and the latency are checked in every frame of
every run. CONFIG, the calibration macros and the set switch of review
finding R2 were examined as below.

Every run reads CONFIG as its first access, and the memories and transfer
runs read it once more. The testbench compares bits 23:0 with the value
that the first line of the vectors carries, 0x00042024 at MODES = 4. A
first bench check of the derivative's RTL on the 1.4 vector folder failed
all twelve runs at that read ("CONFIG reads 00042024, but the vectors are
for MODES=7"), so no case was added for it.

The calset run already switches the set while AXI rewrites the outgoing
set, at MODES = 4 as at 7. The loop under "sets rotate 1, 2, 3 with a
switch in every frame" in build_calset of model/gen_cases.py switches in
24 frames. In 11 of them it rewrites the set that went out at electrode 0,
while the frame reads the new set from the same macros, and in the other
13 it writes the pending set, which is refused. Every code is checked
against the model, which takes one set for the whole frame, and every
rewritten or refused word is read back at the end. At MODES = 4 the switch
comes at edge 13 of the frame instead of 16, three cycles earlier, so it
falls on the other clk_axi phase than in release 1.4. Every set switch of
the twelve runs fell on that one phase, apart from the first switch of the
order run, after which that run does not access CAL_SELECT. A mutant of
the seed 2 draw that holds the switch acknowledge for one clk_core cycle
only survived, because the AXI side still sees it on that phase. The third
case below repeats the switches on the other phase.

The cases that m4/model.patch adds are listed in the next table. The
first two exist only where MODES leaves calibration macros out, and the
last two apply at every MODES.

=============================  ========  =========  =======================================================
Case                           Run       Accesses   What it reaches
=============================  ========  =========  =======================================================
calibration macros 2 and 3     memories  45         a full write, a write of lanes 1 and 2, and a read,
                                                    with held responses, at six words of each macro
                                                    (sets 0, 1, 4 and 7, first and last words included),
                                                    a write and a read offered together, and 0x9000 past
                                                    the window. All answer SLVERR and reads return 0.
                                                    Three of the same words of macros 0 and 1, written
                                                    before, read back unchanged.
writes to macros 2 and 3 of    calset    66         one write to every electrode's word in each of the two
the rotation's sets                                 macros, spread over sets 1 to 3, and a read of each
                                                    macro, before the rotation, all refused, and every
                                                    code of the rotation's frames checked after them
switches on the other          calset    17, and    six switches, one in each frame, with strobes on even
clk_axi phase                            8 frames   cycles, five rewrites of the outgoing set, their read
                                                    back, and CAL_SELECT at the end. A switch whose
                                                    acknowledge the AXI side misses stays pending, so the
                                                    next select is refused.
segment reads at every         memories  32, and    a segment read issued 0 to 30 cycles after the strobe,
offset                                   34 frames  in steps of two, in frames 64 cycles apart with the
                                                    strobes on odd and on even cycles, so that reads also
                                                    take the last free edge before a frame read
=============================  ========  =========  =======================================================

The model's unit tests gain test_four_mode_map, which reads CONFIG at four
modes, refuses reads and writes at macros 2 and 3 and follows a primitive
through two segments at base + 4k + m, and test_four_mode_vectors, which
checks that every access outside the map in the first two cases answers
SLVERR, that every such read returns 0, and that the cases vanish at
MODES = 7. All 38 tests pass on the copy (make m4-model-test). With the
decode of four calibration macros at every MODES written into the model,
these two and test_register_map fail.

The new cases were seen to fail on a bad RTL. The faults below were written
into scratch copies of the derivative's RTL. Each passes all twelve runs on
the vectors that the copy's model writes without m4/model.patch.

======================================  =========================================================
Fault                                   First failure with m4/model.patch
======================================  =========================================================
macro 3 decoded as macro 1              memories, access 0x8C00 answers OKAY, expected SLVERR,
                                        and calset, access 0x8C80 the same
a write outside the map answered        memories, the read back of 0x800C gives 0xC05A5A0C,
SLVERR but written into macro 0 or 1    expected 0x955A5AAF, and calset, electrode 0 of the
                                        first frame
switch acknowledge held for one         calset, the select after the first switch on the other
clk_core cycle (seed 2 mutant)          phase answers SLVERR, expected OKAY
======================================  =========================================================

The fourth case catches no fault. It was written for the seed 8 survivor
of section 9.5, and it is kept as a check of the segment channel against
frame reads at every offset.

9.3 Checks
----------

The function checks of the derivative gave the results below. They were
taken on a copy of build/m4/src made by the steps of make m4-src in a
folder of its own, with m4/modes.patch, m4/stage_cut.patch of commit
639682f and m4/model.patch, and with the design path of the configuration
set to that folder.

    make m4-src
    signoff run signoff/awg_m4.toml --only lock,design,bench,coverage,mutants -j 4
    python3 build/m4/src/model/test_model.py

=========================  ==================================
Check                      Result
=========================  ==================================
lock                       pass
design                     pass, 12 runs
bench, twelve runs         all pass, 37 s
coverage, lines            792 of 792
coverage, branches         310 of 310
simulation of all runs     12.2 s
throughput                 1.0000 codes per cycle
latency                    17 cycles in every frame, spread 0
model unit tests           38 of 38 pass
=========================  ==================================

The counters and saturation runs take 6.6 s and 5.7 s of the simulation,
and each other run 0.02 to 0.1 s. The coverage check leaves out six points
in constant functions or in code that constants switch off.

9.4 Mutants
-----------

The default draw comes from the command of section 9.3 and the others
from the command below, for seeds 2 to 11.

    signoff run signoff/awg_m4.toml --only mutants -j 4 --seed N

The results are in the next table. The bars are 85 % of all modules and
70 % of control logic, so every draw passes. Mutants proved equivalent or
set aside by rule are replaced by others and are not counted.

=======  ===========================  ===========================  =====
Draw     All modules caught           Control logic caught         Time
=======  ===========================  ===========================  =====
default  30 of 30, 2 proved, 1 set    19 of 20, 3 set aside        212 s
         aside
seed 2   26 of 30, 3 proved, 1 set    19 of 20, 2 proved           229 s
         aside
seed 3   26 of 30, 5 proved, 2 set    17 of 20, 2 proved           234 s
         aside
seed 4   30 of 30, 1 proved           19 of 20, 2 proved           108 s
seed 5   29 of 30, 2 proved           18 of 20, 2 proved           151 s
seed 6   28 of 30, 3 proved, 2 set    17 of 20                     193 s
         aside
seed 7   28 of 30, 2 proved           19 of 20, 2 proved           136 s
seed 8   27 of 30, 3 proved           17 of 20                     155 s
seed 9   28 of 30, 2 proved, 2 set    17 of 20                     202 s
         aside
seed 10  28 of 30, 4 proved, 1 set    17 of 20, 1 set aside        232 s
         aside
seed 11  28 of 30, 3 proved, 1 set    18 of 20, 1 proved           200 s
         aside
=======  ===========================  ===========================  =====

Before the cases of section 9.2, the draw of seed 2 caught 18 of 20 in
control logic. The survivor that it adds to the table below held the set
switch's acknowledge for one clk_core cycle only. The same mutant in the
RTL of release 1.4 fails the workload, calset and resets runs there.

9.5 Survivors
-------------

The next table gives every mutant that no run catches in the draws above,
and the reason. For each reason that ends with "Traces equal", a copy of
the derivative's RTL with the mutant written in was traced at the ports in
the ten short runs and the frames case, from two random starts, against
the same build without it.

====================  ========================================  ==================================================
Seeds                 Mutant                                    Reason
====================  ========================================  ==================================================
default, 6, 8, 9, 11  u_interp.stage3_valid and stage6_valid,   As in section 8.7. Traces equal.
                      u_calib.data_valid and sample_valid,
                      u_interp.data_time, and zone 1's ended
                      flag, each never reset (six mutants)
2                     u_seq.u_request_gate held open            As in section 3.2.
2                     u_seq.push_valid base moved by 16         As in section 3.2.
2                     u_seq.zone_update never reset             As in section 3.2. Traces equal.
2                     u_calib buffer 1, mode 3 loaded by every  At MODES = 4 mode 3 is a zone's last mode. Its
                      mode of zones 1 and 3                     value comes last in the zone's stream, in the
                                                                cycle of the zone's first electrode, which takes
                                                                it from the stream, so the buffer holds mode 3
                                                                again before electrode 1 reads it. The other
                                                                modes of zone 3 arrive after zone 1's last
                                                                electrode. At MODES = 7 the buffer would keep
                                                                mode 6. Traces equal.
3                     u_calib buffer 1, mode 2 loaded by mode   Buffer 1 also takes mode 2 of zones 0 and 2. At
                      2 of every zone                           MODES = 4 zone 2's mode 2 arrives in the cycle of
                                                                zone 1's last electrode, whose product register
                                                                takes the buffer's old value at that edge, and
                                                                the next frame's zone 0 comes no earlier after
                                                                zone 3. Between reads and during AXI accesses the
                                                                mode index holds 3. Traces equal.
3                     u_axi.u_read_gate open in every execute   As in section 5.5.
                      cycle of a read
3                     u_seq.read_stage never reset              As in section 5.5. Traces equal.
3                     u_interp.slot_running never reset         As in section 5.5. From a random start the AXI
                                                                answers and the strobes that wait on them move by
                                                                a few cycles, and every code matched the model.
3, 8, 10              u_interp.sram_enable stuck at 1, and      As in section 8.7. Traces equal.
                      slot_loaded stuck at 1 (twice)
3                     products_update without its coefficient   As in section 8.7. Traces equal.
                      and buffer terms
3, 10                 u_seg0.read_data never reset (twice)      As in section 8.7. Traces equal.
4, 5, 6, 11           A_REN of u_seg0 or u_seg1 held high       As in section 8.7. Traces equal.
                      (four mutants)
2, 6                  read register gate of u_seg0 open in      As in section 8.7. Traces equal.
                      every cycle, or of u_seg1 in every cycle
                      without a write
5, 6                  u_interp.slot_running never falls         As in section 8.7. The AXI answers and the strobes
                      (twice)                                   that wait on them move, and every code matched
                                                                the model.
5, 8, 9               Horner stage 1 gate without its upper     As in section 8.7. Traces equal.
                      term, with that term compared with 0, or
                      with the time term inverted (four
                      mutants)
7, 9, 10              Horner stage 1 gate held open (four       As in section 8.7. Traces equal.
                      mutants)
6                     u_seq.u_desc.read_data never reset        As in section 5.5. Traces equal.
7                     clock of queue entry 11's gate inverted   As in section 8.7. Traces equal.
7, 8                  u_seq.request_open without the read       As in section 8.7. Traces equal.
                      stages (twice)
8                     u_axi.execute_wait without its            Equivalent on the block's clocks, proved at
                      CAL_SELECT term                           MODES = 7 and 4 (section 8.10).
8                     gate of the segment channel's read data   The read data then loads in every cycle. The read
                      held open                                 registers behind the macros change only after a
                                                                read, so the word changes only where a frame read
                                                                follows the AXI read at the next edge. The bench
                                                                has five such reads, three in the memories run
                                                                and two in the order run, all on one clk_axi
                                                                phase, and the AXI side takes the word at the
                                                                first clk_axi edge after the acknowledge, before
                                                                the frame's word arrives. The sweep of section 9.2
                                                                put reads at every offset of a frame on both
                                                                phases, and none took that edge on the other one.
                                                                Traces equal.
9                     u_axi.execute_wait without its state and  As in section 8.7. Traces equal.
                      refusal terms
10                    u_calib.u_sum tie bit 10 stuck at 1       Caught by the case ended_carry of section 8.10 on
                                                                the derivative, outside the twelve runs.
11                    u_seg1.read_idle never reset              As in section 8.7. Traces equal.
====================  ========================================  ==================================================

9.6 Faults
----------

tests/faults/m4_modes7.patch sets MODES back to 7 in build/m4/src/rtl/awg.v,
so it applies with patch -p1 on a copy of the project after make m4-src.
The RTL then has seven multipliers, four calibration macros and a latency
of 20 cycles against vectors for four modes. Each of the twelve runs fails
at its first access, the read of CONFIG (cycle 46 in the splice run, cycle
26 in the others), and the workload run is the first of them.

==========  ========  ==========================================================
Fault       Run       First failure
==========  ========  ==========================================================
m4_modes7   workload  cycle 26, CONFIG reads 00042047, but the vectors are for
                      MODES=4 (00042024)
==========  ========  ==========================================================

As a [[fault]] entry, with fails = "bench:run/test=workload", the faults
check of the sign-off command catches it in 36 s. The latency check of the
testbench is not reached. On vectors written without the CONFIG read the
workload run fails at the first frame, where electrode 0 is not valid 17
cycles after the strobe, and with +measure_only the same run prints 20
cycles in all 150 frames and a spread of 0. The latency goals of the
configuration (at most 26 cycles, spread 0) would pass that RTL, so the
fault rests on the testbench's check of CONFIG and of every code at
13 + MODES cycles.

9.7 Weaknesses
--------------

The gaps below are known for release 1.5. Those of section 8.9 hold for
the derivative where it runs the same cases.

* The new cases share the memories and calset runs, since the sign-off
  command takes no thirteenth run.
* The latency goals do not tell a wrong MODES apart, as section 9.6 shows.
  Only the testbench's exact checks do.
* CONFIG is checked in bits 23:0. The awg interface, section 3, gives bits
  31:24 no value, and no run checks them.
* The awg interface gives no response time for an access outside the map.
  The testbench holds such an access to the 16 clk_axi cycles of a core
  request.
* Of the survivors, the tie bit 10 mutant of seed 10 is caught only by a
  case outside the sign-off command, and the segment read data gate of
  seed 8 rests on the clk_axi phase at which the channel takes a request.
  A change of that crossing would need the sweep of section 9.2 to be read
  again.
* The reasons for u_request_gate, push_valid and u_axi.u_read_gate were
  not traced again at MODES = 4. The traces leave out the counters and
  saturation runs, and they start from two random states, not from all
  ones.
* Apart from the new frames of section 9.2 and the first switch of the
  order run, every set switch of the twelve runs comes on one clk_axi
  phase. The switches of the workload and resets runs see that phase
  only.
* Code that MODES = 4 leaves out, such as calibration macros 2 and 3 and
  products 4 to 6, is not elaborated in the derivative, so its coverage
  and mutants come from the runs of release 1.4 alone.
* The derivative's model at MODES = 7 writes the 1.4 vectors for eleven of
  the thirteen cases. The calset and memories vectors differ there by the
  new cases, and the 1.4 vectors themselves come from the 1.4 copy.
* Gate-level simulation, the scan shift, the four-state reset check and
  power are run by make m4-signoff and are not part of this section.

10. Scan test
=============

Release 1.6 checks the scan test of the three parts in production on their
final netlists, in two ways that share no code. The capture simulation runs
the protocol of specification section 15.1 in the four-state simulator and
compares every unload with the RTL. The coverage run (section 10.3) uses
the project's own pattern generator and fault simulator.

10.1 Capture simulation
-----------------------

The check (capture/, make capture-parts) traces each chain of a final
netlist from scan_in through the SCD pins and the buffers, delay cells and
inverters of its links to scan_out, and holds the lengths to the flow's
chain report. The netlist runs with the kit's cell models and no timing,
and every macro runs behind the wrapper of specification section 15.3. A
run starts with a reset pulse in shift. Each pattern loads every chain,
gives one or two capture edges on both clocks with scan_en low, test_mode
high, both resets high and its own port values, and unloads while the next
pattern loads. Inputs change 10 ns after a rising edge, and scan_out is
strobed 5 ns before the next one.

The prediction is made without the netlist. For each pattern the RTL
starts from X, the loaded value of every chain flop is deposited into the
RTL register that the flop's name gives, the port values and edges are the
pattern's, and every register is read back in chain order. A name that
does not map is refused. A register that resets to 1 sits in a flop that
resets to 0 and holds its complement, and the driver inverts that bit both
ways. What the load does not set stays unknown in the prediction: SRAM
words and read data, and registers off the chains (the product's four ENDED
flops). Prediction bits that are unknown are don't care. Every known bit
must equal the netlist's unload, and an X in the netlist against a known
bit is a mismatch. The filler bits of the shorter chains must come out as
they were shifted in.

The patterns are drawn with seed 1: every chain flop, filler bit and input
port at random, with two capture edges in about one pattern of four. The
second pattern is a directed collision on u_cal0. Its load has port A write
a word while port B reads the same word at the first edge, and the second
edge lands the read word in b_read_data, whose 32 bits must unload X. An
earlier shift edge of the same load writes that word with known data, so
that only the collision rule can leave the read unknown. The table gives
the runs of commit 06ab1ee on the parts' final netlists.

=====================  ===================  =============  ==========  ======  ======
Part                   Patterns (two-edge)  Bits compared  Don't care  Result  Time
=====================  ===================  =============  ==========  ======  ======
Product (1.6 change)   65 (17)              222,083        19,197      pass    11 s
144 MHz grade          65 (16)              204,732        34,988      pass    10 s
Four-mode derivative   65 (19)              202,531        12,944      pass    9 s
=====================  ===================  =============  ==========  ======  ======

The don't-care bits are almost all SRAM read registers and, after a second
edge, the stages behind them. The grade has no clock gates in front of its
read registers, so every read register is unknown after a capture. Seeds 2
to 4 at 64 patterns passed on all three parts too. make test-capture sees
the check fail on a copy of the product's netlist with chain 3 cut at a
hold cell (the trace stops at the cut, and a run with the intact chain
order unloads 284 wrong bits in its first pattern), and on the collision
pattern with the collision rule taken out (32 bits unload known).

10.2 SRAM wrappers
------------------

Each wrapper keeps the kit's name and runs a run-time copy of the kit's
model inside it. make capture-compare-models runs each wrapper beside a
second copy of the kit's model on 200,000 seeded edges with every input
known (reads, writes, writes through, random and byte masks, port B
writing too, never a same-word access by both ports), and on 40,000 edges
with unknown enables, unknown addresses and same-word accesses. The known
phase compared 962,048 words on the four ports with no difference. In the
rule phase every difference was a word that a rule made unknown while the
kit's model gave a known value. With the bit masks ignored the comparison
fails on every port (611,455 differences). A directed bench checks each
rule before every capture run, and 3 of its 16 cases fail without the
collision rule.

The comparison found one gap in the whole-array rule. When a write with an
unknown enable or address meets a certain write at the same edge, the word
of the certain write stays known (1,738 words in the rule phase). awg never
gives that case, since each macro's read enable is the inverse of its write
enable and port B of the two-port macro never writes, so the capture runs
are not affected. The comparison counts such words and does not fail on
them.

10.3 Stuck-at coverage
----------------------

The pattern generator and fault simulator (atpg/) are the project's own,
since none of the installed tools generates patterns. The program reads a
final netlist with the cell functions of the kit's typical Liberty and
hand-written models of the scan flops, the clock gate and the three
macros behind the wrappers of specification section 15.3, traces the
chains, and holds their lengths to the chain report.

The generator works on the capture frame, a single combinational copy of
the logic from the loaded state and the ports to the captured state and
the strobed outputs. It keeps the random loads that detect new faults,
adds four reset patterns for the reset pins (both resets low on a load and
on its complement, then each reset alone), aims PODEM at the faults that
stay open, and compacts the set in passes. It then simulates
the whole set once as the tester runs it and writes the expected unloads
and strobes into the view. It never reads the evaluation sample.

The coverage run first simulates the view's patterns again and fails on
any strobe that differs from the view. It then draws the sample of
specification section 15.5 and simulates the whole sequence for each
sampled fault, 64 faulty machines to a word, each keeping its state from
the reset pulse to the last unload. A fault that is not detected is
classed by proof on the capture frame. It is untestable where it has no
test with the SRAM outputs unknown and the SRAM inputs unobserved, or none
with test_mode at 1 and scan_en at 0, and redundant where an exhaustive
PODEM finds no test with every SRAM input observed, every SRAM output free,
and test_mode and scan_en free. A search that runs out of its 2,000
backtracks leaves the fault undetected. A fault that the sequence detects
but a proof called redundant stops the run.

The table gives the runs of make atpg-product, atpg-g144 and atpg-m4 on
commit cebf71c, with the sample seed 62017 (6, 4 and 4 threads). The
record run of release 1.6 on commit cd0a2a2 ran them again at 8 threads
and wrote the same pattern views byte for byte and the same classes
(runs, record r20).

=======================  ===============  ==============  ==============
Figure                   Product (1.6)    144 MHz grade   Derivative
=======================  ===============  ==============  ==============
Faults in the list       201,924          199,068         172,526
On unused spares         1,638            0               1,496
Patterns (reset)         1,251 (4)        1,189 (4)       1,208 (4)
Tester cycles, time      617,236,         583,100,        538,005,
                         24.69 ms         23.32 ms        21.52 ms
Sample: detected         1,919            1,930           1,943
Untestable               32               46              16
Redundant                16               15              11
Undetected               16               9               12
Unused                   17               0               18
Test coverage            97.56 %          97.23 %         98.58 %
Wilson 95 % interval     96.78 to         96.41 to        97.95 to
                         98.15 %          97.87 %         99.02 %
Fault coverage           95.95 %          96.50 %         97.15 %
Generation, coverage     218 s, 308 s     225 s, 397 s    180 s, 345 s
=======================  ===============  ==============  ==============

Every part meets the bar. The untestable faults are those that only an
SRAM excites or observes, apart from one fault on each of the grade and
the derivative that no test reaches with test_mode at 1, whose search
with test_mode free ran out of backtracks. The product's undetected faults
are 11 without a one-edge test from a scan load (behind a flop off the
chains, a latch state or a second edge) and 5 whose proofs ran out of
backtracks. Among them is the stuck-at 1 at the output of a clk_core leaf
buffer (clkbuf_leaf_18_clk_core) and at the clock pin of one clock gate.
Of the product's 105 sampled clock-pin faults the rest are detected or
classed, each with its cause in the report. The reset bypass muxes' raw
reset pins are shown outside the sample as untestable, since they need
test_mode at 0.

make test-atpg sees the program fail on bad input. Its self-test checks
each cell kernel against its prime implicants, the sampler, the chain
check and the wrapper rules, and fails with the collision rule or the
unknown-write rule taken out. A buffer added on scan_en whose output drives
nothing leaves its four faults undetected, with or without proofs, and the
run fails. One expected unload bit inverted in a view is refused before
any fault is simulated. CI runs a short form on the placed netlist that it
builds, 192 patterns and 200 faults, held to a floor of 80 %.

10.4 Weaknesses
---------------

* Random loads reach rare states slowly. A hand-made RTL mutant (one term
  of the calibration products' clock enable removed) passed 65 patterns
  and was first caught by pattern 69 of a longer run.
* The capture check compares unloads only, not output ports, and no
  pattern pulses a reset in place of a capture edge or gives more than two
  edges.
* The prediction never knows SRAM read data, so the path from a macro's
  outputs into its read register is not checked there, nor is the
  product's ENDED logic off the chains.
* The directed collision covers a port A write against a port B read on
  u_cal0. The other macros and read-read collisions rest on the model
  bench.
* The wrapper comparison shares the kit's text between its two sides, so
  it finds only what the wrappers and the copy step add. It does not drive
  X on data or mask pins, and the two ports run only at the 2:1 clock
  relation of awg.

11. Release 1.7, the deep-memory derivative
===========================================

The deep-memory derivative runs the testbench of release 1.4 on its own
RTL and its own vectors. make deep-src copies the 1.4 sources to
build/deep/src, applies deep/rtl.patch and deep/model.patch, points the
copy's design file and testbench at the copy, and writes the vectors with
the copy's model into build/deep/src/tests/cases. The testbench needs no
patch, since nothing in it depends on the memory depth. The copy's model
takes the memory depth of CONFIG [27:24] and builds the derivative by
default. Given --depth 0 with --check, it writes the 1.4 vectors byte for
byte, and the vectors of releases 1.0 to 1.6 are not touched.

11.1 Runs
---------

The twelve runs keep their names, seeds and steps. The next table gives
the size of each run on the derivative.

==========  =========  =========
Run         Frames     Cycles
==========  =========  =========
workload    150        11,319
splice      55         11,523
order       120        17,615
wrap        40         4,379
horner      22         6,551
calset      26         6,941
memories    74         7,487
early       180        14,237
resets      35         9,263
transfer    0          7,449
counters    7,585      1,207,073
saturation  5,465      1,139,195
==========  =========  =========

The workload run keeps the product's frames in the same cycles (150 frames
in 11,319 cycles), with its descriptors at 5, 300, 130, 511, 260, 70, 400
and 255, so that its bases reach all four halves of the segment memory,
cross from u_seg0 into u_seg1 and wrap past 2,047. The generator compares
the timing of every frame entry and command of the derivative's workload
with the product's, under both orders of events that the model considers,
and stops with an error on any difference. With the last strobe moved by
one cycle it stopped with "frame entry 150 at cycle 6934 early and 19734
late, the product's at 6933 and 19733", and test_deep_workload_cycles of
the model tests repeats that refusal. On the RTL, one trace of each
workload gave the 150 strobes on the same cycles and every DAC code equal.

11.2 Cases
----------

The cases that deep/model.patch adds are listed in the next table.

=========  ===============================================================================
Run        Case
=========  ===============================================================================
memories   writes, reads and byte lanes on segments 1,024, 1,535, 1,536 and 2,047 and on
           descriptors 256, 383 and 511
memories   a write and a read back at 0x13FC, 0x1400, 0x17FC, 0x5FFC, 0x6000 and 0x7FFC,
           all answered OKAY
memories   three accesses at 0x1800, answered SLVERR with reads of 0, after which
           descriptor 0, segment 0 and the six words above read back unchanged
memories   a write and a read at 0x8000, calibration macro 0 set 0, answered OKAY
memories   held lanes: PUSH_START_LO written 0xEEDDCCBB, then 0 to lane 0 alone and to
           lane 3 alone, each read back
memories   frames on primitives 256, 383, 400 and 511, reading segments 600 (upper half of
           u_seg0), 1,040, 1,600 and 2,034 to 2,047
wrap       primitive 0 at base 1,023, whose segments 2,046 and 2,047 wrap to 0, and others
           at bases 1,010, 513 and 760
splice     primitive 255 pushed to zone 0 and 256 to zone 3, then the other way round, and
           primitive 258 to zone 1
splice     a product-format push of primitive 5 to zone 1, and a push with bits 31:27 set
splice     slot pops: every queue slot of every zone pops primitives 341 and 170
resets     writes to 0x7FFC, 0x17FC, 0x6000 and 0x1400 and a read of 0x7FFC, each stalled
           in a core reset
=========  ===============================================================================

Every run reads CONFIG as its first access and compares all 32 bits with
0x01042047. The model's unit tests gain six tests for the base in pairs
and its wrap, PUSH bit 26, the windows, CONFIG, the workload cycles and the
responses of the new cases. All 42 pass (make deep-model-test). Each rule,
broken in a copy of the model, failed at least one of them: the base not
doubled, the wrap at 1,024, bit 26 ignored, bit 8 taken from bit 24, either
window at the product's size, CONFIG without its depth field, and CONFIG
compared in 24 bits.

The cases were seen to fail on a bad RTL. The faults below were written
into scratch copies of the derivative's RTL.

======================================  ======================================
Fault                                   Runs that fail
======================================  ======================================
base not doubled (sign-off fault)       11 of 12, all but transfer
primitive bit 8 from PUSH [24]          11 of 12, all but transfer
(sign-off fault)
PUSH bit 26 ignored                     memories, splice, workload
descriptor window of 256                4 runs
segment window of 1,024                 7 runs
CONFIG depth 0                          all 12, at the CONFIG read
0x1800 decoded as descriptor 0          memories, at the new 0x1800 case
======================================  ======================================

The sign-off configuration holds the first two as [[fault]] entries, each
to fail the workload run.

11.3 Checks
-----------

The function checks of the derivative gave the results below in the
record run on commit 42abfb1 (record r23), with the ten ENDED runs (make
deep-ended-cases) on the derivative's own model. The working build and
the release run gave the same.

=========================  ==================================
Check                      Result
=========================  ==================================
bench, twelve runs         all pass, 91 s in sign-off
coverage, lines            790 of 790
coverage, branches         310 of 310
gate-level simulation      24 of 24 items pass
throughput                 1.0000 codes per cycle
latency                    20 cycles in every frame, spread 0
latency, RTL and netlists  20 cycles in 150 frames on the RTL, the
                           synthesized and the final netlist
reset, four states         11 control outputs known from cycle 2,
                           RTL and final netlist
ENDED cases                10 of 10 pass
model unit tests           42 of 42 pass
=========================  ==================================

The ENDED carry cases wrote their segments at the base itself until they
took the model's first segment of a base. On the derivative they then
failed 8 of 10 runs with codes that the frames read from segments twice
the base, and after the change all 10 pass, with the product's and the
four-mode derivative's vectors unchanged.

11.4 Scan test
--------------

The derivative is a new layout, so every design flop is on one of the
eight chains, the four of the ENDED interrupt included: the final netlist
holds 3,769 flops, 3,742 of them on the chains and the other 27 in the
unused spare groups. The scan shift check passes all eight chains on the
final netlist (3,742 flops, 64 pattern bits each), and fails with chain 3
cut. The capture simulation of the final netlist against the RTL (make
capture-deep) passed 65 patterns, 13 of them with two edges, with 225,920
bits compared and 17,310 don't care. The capture and pattern scripts take
the 1024x64 and 512x32 macros through wrapped models of their own, held
to the kit's models in the compare bench and tested in their upper
halves.

The coverage run (make atpg-deep) on the sample of 2,000 faults drawn with
seed 62017 gave the classes below.

=======================  ==============
Class                    Faults
=======================  ==============
Detected                 1,932
Untestable in this test  31
Redundant                13
Undetected               5
Unused                   19
=======================  ==============

The test coverage is 98.17 % (1,932 of 1,968), with a 95 % Wilson
interval of 97.48 to 98.68 %, and the fault coverage 96.60 %. The pattern
set has 1,243 patterns, 618,268 tester cycles or 24.73 ms at 25 MHz.

11.5 Mutants
------------

The default draw comes from the sign-off of section 11.3 and the others
from the command below, for seeds 2 to 10, each on build/deep/src as make
deep-src writes it.

    signoff run signoff/awg_deep.toml --only mutants -j 3 --seed N --out build/signoff/deep_mutants_N

The results are in the next table. The bars are 85 % of all modules and
70 % of control logic, so every draw passes. Mutants proved equivalent or
set aside by rule are replaced by others and are not counted. The default
draw ran beside the other checks of the sign-off, and the others alone
with three threads.

=======  ===========================  ===========================  ======
Draw     All modules caught           Control logic caught         Time
=======  ===========================  ===========================  ======
default  30 of 30, 2 proved           19 of 20, 3 set aside        1330 s
seed 2   26 of 30, 4 proved           20 of 20, 2 proved           236 s
seed 3   26 of 30, 7 proved, 2 set    17 of 20, 1 proved           367 s
         aside
seed 4   30 of 30, 1 proved           19 of 20, 2 proved           145 s
seed 5   29 of 30, 2 proved           18 of 20, 2 proved           206 s
seed 6   28 of 30, 3 proved, 2 set    17 of 20, 1 proved           269 s
         aside
seed 7   28 of 30, 3 proved           19 of 20, 2 proved           254 s
seed 8   28 of 30, 3 proved           17 of 20, 1 proved           257 s
seed 9   27 of 30, 3 proved, 2 set    17 of 20                     393 s
         aside
seed 10  27 of 30, 3 proved           17 of 20                     353 s
=======  ===========================  ===========================  ======

The derivative's own lines drew the nine mutants below. The new wrappers
awg_sram_sp1024x64 and awg_sram_sp512x32 drew 29 more, which are those
of the product's wrappers and are caught, set aside or listed in
section 11.6 as theirs were.

=======  ====================================================  ==============
Draw     Mutant                                                Verdict
=======  ====================================================  ==============
default  bit 6 of a zone's slot 2 term in the pop selection    caught
         inverted
default  the upper-half select of u_seg0's enable stuck at 1   caught
seed 2   a constant bit of the segment window's stall decode   caught, resets
         inverted (axi_awaddr[15:14])
seed 2   bit 28 of the sequencer's PUSH data inverted, which   caught
         sets one of the bits 31:27 that the slave clears
seed 3   bit 4 of the 11-bit frame segment sum stuck at 1      caught
seed 4   the segment window's term of the stall decode         caught, resets
         inverted
seed 6   bit 4 of a zone's slot 0 term in the pop selection    caught,
         stuck at 0                                            memories
seed 9   bit 6 of zone 0's slot 2 term in the pop selection    survived, see
         stuck at 0                                            section 11.6
seed 10  a constant bit of the segment window decode           caught
         inverted (address[13:12])
=======  ====================================================  ==============

Seven of the ten draws put mutants on the derivative's own changes:
the 9-bit primitive path, the 11-bit segment path, the window and
stall-in-reset decodes of u_axi, the PUSH data path and the upper-half
select. No draw mutated the base doubling of the first segment, CONFIG,
PUSH bit 26 itself, the descriptor window or the read side of the stall
decode. The faults of section 11.2 stand in for all of them but the last,
which only the stalled read of 0x7FFC in the resets run reaches, with no
fault behind it.

11.6 Survivors
--------------

The next table gives every mutant that no run catches in the draws above,
and the reason. For each reason that ends with "Traces equal", a copy of
the derivative's RTL with the mutant written in was traced at every
output port in the ten short runs and the frames case, from two random
starts, against the same build without it. The same comparison gave
3,918 differing cycles in the resets run for the stall decode mutant of
seed 2, which the bench catches there. The push_valid mutant goes out of
range of its vector, so the check's own build of it was traced at the DAC
and AXI ports instead.

====================  ========================================  ==================================================
Seeds                 Mutant                                    Reason
====================  ========================================  ==================================================
default, 6, 8, 9      u_interp.stage3_valid and stage6_valid,   As in section 8.7. Traces equal.
                      u_calib.data_valid and sample_valid,
                      each never reset (four mutants)
2                     u_seq.u_request_gate held open            As in section 3.2. Traces equal.
2                     u_seq.push_valid base moved by 16         As in section 3.2. The check's build of the
                                                                mutant gave traces equal to its build without
                                                                one.
2                     u_seq.zone_update never reset             As in section 3.2. Traces equal.
2, 6                  read register gate of u_seg0 open in      As in section 8.7, in awg_sram_sp1024x64. Traces
                      every cycle, or of u_seg1 in every cycle  equal.
                      without a write
3                     u_axi.u_read_gate open in every execute   As in section 5.5. The traces differ only in
                      cycle of a read                           axi_rdata while axi_rvalid is low, in 1,546
                                                                cycles of five runs.
3                     u_seq.read_stage never reset              As in section 5.5. Traces equal.
3                     u_calib buffer 1, mode 6 also loaded by   As in section 5.5. Traces equal.
                      zones 0 and 2
3                     u_interp.slot_running never reset         As in section 5.5. In 15 of the 22 traces an
                                                                early write was answered 2 to 8 clk_core cycles
                                                                later, within the 16 clk_axi cycles of the awg
                                                                interface, section 2, and the accesses and
                                                                strobes after it moved with it. Every code
                                                                matched the model.
3                     products_update without its coefficient   As in section 8.7. Traces equal.
                      and buffer terms
3, 8, 10              u_interp.sram_enable stuck at 1, and      As in section 8.7. Traces equal.
                      slot_loaded stuck at 1, alone or in the
                      zone bypass (three mutants)
3, 10                 u_seg0.read_data never reset (twice)      As in section 8.7, in awg_sram_sp1024x64. Traces
                                                                equal.
4, 5, 6               A_REN of u_seg0 or u_seg1 held high       As in section 8.7. Seeds 4 and 6 drew the same
                      (three mutants)                           mutant. Traces equal.
5, 6                  u_interp.slot_running never falls, or     As in section 8.7. The second is the same mutant,
                      its fall condition inverted               since the inverted branch runs only while the
                                                                flag is already low. Five runs took 32 to 270
                                                                cycles longer, since the AXI segment accesses
                                                                wait for free slots, and every code matched the
                                                                model.
5, 8, 9               Horner stage 1 gate without its upper     As in section 8.7. In the derivative the upper
                      term, with that term compared with 0 or   term compares segment bit 10, which selects
                      held, or with the time term inverted      u_seg1. Traces equal.
                      (four mutants)
7, 9, 10              Horner stage 1 gate held open (four       As in section 8.7. Traces equal.
                      mutants)
6                     u_seq.u_desc.read_data never reset        As in section 5.5, in awg_sram_sp512x32. Traces
                                                                equal.
7                     clock of queue entry 11's gate inverted   As in section 8.7. Traces equal.
7, 8                  u_seq.request_open without the read       As in section 8.7. Traces equal.
                      stages (twice)
8                     u_axi.execute_wait without its            As in section 8.7, proved at MODES = 7 and 4
                      CAL_SELECT term                           (section 8.10). Traces equal.
9                     u_axi.execute_wait without its state and  As in section 8.7. Traces equal.
                      refusal terms
9                     bit 6 of zone 0's slot 2 term in the pop  A real fault. No run pops a primitive with bit 6
                      selection stuck at 0                      set from slot 2 of zone 0. The slot pops case
                                                                below catches it.
10                    u_calib.u_sum tie bit 10 stuck at 1, and  Caught by the case ended_carry of section 8.10 on
                      carry bit 3 of product 6's tree stuck at  the derivative (make deep-ended-cases with each
                      0                                         mutant), outside the twelve runs.
====================  ========================================  ==================================================

The slot pops case closes the seed 9 survivor. It ends the splice run
with eight frames in which every queue slot of every zone pops primitive
341 and then 170, which set the odd and the even bits of the 9-bit number
between them. Entries 2^46 ticks ahead hold the slots below the one under
test, so the due entry takes that slot and is the only one that the frame
picks. The splice run grows from 47 frames in 9,663 cycles to 55 frames in
11,523 cycles, and no other vector file changes. All twelve runs pass the
clean RTL on the new vectors from two random starts, and all 42 model
tests pass.

The mutants below were written into copies of the RTL and run on both
sets of vectors.

==================================  ====================  ========================================
Mutant                              Before the case       With the slot pops case
==================================  ====================  ========================================
bit 6 of zone 0's slot 2 term       ten short runs pass   splice fails at frame 51, electrode 0
stuck at 0 (seed 9)
bit 8 of zone 3's slot 3 term       ten short runs pass   splice fails at frame 53, electrode 24
stuck at 0
each bit of each zone's and slot's  splice passes 104 of  splice fails all 288
term stuck at 0 or 1 (288 mutants)  288
==================================  ====================  ========================================

The draws of the table in section 11.5 were run on the vectors before
that case, so seed 9 lists the survivor there. The draw of seed 9 run
again on the vectors with the case caught 28 of 30 in all modules and 17
of 20 in control logic, the pick mutant by the splice run, in 152 s at
eight threads (build/signoff/deep_mutants_9b).

11.7 Draws of seeds 11 to 16
----------------------------

The draws below ran on build/deep/src with the slot pops case in its
vectors, with the command of section 11.5. The bars are those of
section 11.5, and every draw passes. Mutants proved equivalent or set aside by
rule are replaced by others and are not counted. The times are those of
each report.json. The draws of seeds 15 and 16 were seen running with
eight threads, so their times do not compare with those of section 11.5.

=======  ===========================  ===========================  ======
Draw     All modules caught           Control logic caught         Time
=======  ===========================  ===========================  ======
seed 11  27 of 30, 4 proved           18 of 20, 1 proved           224 s
seed 12  26 of 30, 1 proved, 1 set    17 of 20, 2 proved           179 s
         aside
seed 13  28 of 30, 2 proved, 1 set    20 of 20, 1 proved, 2 set    139 s
         aside                        aside
seed 14  29 of 30, 1 proved, 1 set    19 of 20, 1 proved           145 s
         aside
seed 15  27 of 30, 2 proved           18 of 20, 3 proved           139 s
seed 16  28 of 30, 1 proved, 1 set    18 of 20, 6 proved           161 s
         aside
=======  ===========================  ===========================  ======

Three mutants fell on the derivative's own lines outside the new
wrappers, and runs caught all three. Seed 11 held the segment window
decode of u_axi at 1 (wrap). Seed 13 set bit 1 of the select offset
11 x zone of a slot's first segment (wrap), and inverted the segment
window term of the read side of the stall decode (resets), which no
earlier draw had mutated.

The next table gives every mutant that no run catches in these draws,
and the reason. For each reason that ends with "Traces equal", a copy of
the derivative's RTL with the mutant written in was traced at every
output port in the ten short runs and the frames case, from two random
starts, against the same build without it, both on the vectors with the
slot pops case. Mutants that are the same as a row of section 8.7
or 11.6 were traced again in the same way.

====================  ========================================  ==================================================
Seeds                 Mutant                                    Reason
====================  ========================================  ==================================================
11, 14                u_interp.data_time, zone 1's ended flag   As in section 8.7. Traces equal.
                      and u_calib.data_valid, each never reset
                      (three mutants)
12, 15, 16            u_interp.data_axi, sample_upper,          As stage3_valid in section 8.7. Each loads at the
                      sample_frame and data_frame, zone 3's     first clock edge of a reset a value that the reset
                      time_value and u_seq.early_event, each    holds, zone 3's through a gate held open in reset.
                      never reset (six mutants)                 Traces equal.
11, 13                read register gate of u_seg0 or u_seg1    As the u_seg0 mutant of section 8.7. A write does
                      open in every cycle (twice)               not change the macro's outputs, so the register
                                                                loads the value that it holds. Traces equal.
12                    read register gate of u_seg1 open in      As in section 8.7. Traces equal.
                      every cycle without a write
11                    u_seg1.read_idle never reset              As in section 8.7. Traces equal.
11                    A_REN of u_seg1 held high                 As in section 8.7. Traces equal.
13                    u_seq.u_desc.read_data never reset        As in section 11.6. Traces equal.
12                    u_axi.execute_wait without its state and  As in section 8.7. Traces equal.
                      refusal terms
12                    u_interp.u_staged_gate open in every      The staged registers then load the segment fields
                      cycle outside reset and closed in reset   in every cycle. u_axi holds those fields from the
                                                                start of a transfer until it sees the
                                                                acknowledge, which comes after the access has
                                                                used them. In reset the registers keep their
                                                                first value, which nothing reads before the first
                                                                access. Traces equal.
12                    u_calib.coefficient_held stuck at 0       The same mutant as products_update held open in
                                                                section 8.7, since the flag is used only there.
                                                                The draw of seed 11 proved it equivalent. Traces
                                                                equal.
15                    products_update with its coefficient      The inverted term opens the gate whenever the
                      term inverted                             coefficients hold, which only adds loads. It no
                                                                longer opens after a coefficient change, as in the
                                                                products_update mutant of seed 3 in section 8.7.
                                                                Traces equal.
15                    u_interp.time_held stuck at 0             The same mutant as the Horner stage 1 gate held
                                                                open in section 11.6, since the flag is used only
                                                                there. Traces equal.
16                    u_interp.slot_running stuck at 1          As slot_running never falls in section 8.7, but
                                                                from reset, so the AXI segment accesses wait for
                                                                free slots before the first frame as well. Every
                                                                run took 242 to 764 cycles longer, and transfer
                                                                2,382, since its reset sweep covers the longer
                                                                transfer. The DAC codes and the strobe to DAC
                                                                latency matched the clean build's in every run,
                                                                and the read data in every run but transfer,
                                                                which makes more accesses. The bench passed all
                                                                22.
12                    u_axi.push_start_low[25] cleared by a     A real fault, which the held lanes case below now
                      write whose lane 3 strobe is off          catches. The only write to PUSH_START_LO with lane
                                                                3 off kept the byte 0x11, whose bit 25 is clear.
14                    carry bit 10 of u_step1_reduce's tree,    A real fault. The carry is lost when a[10] is set
                      level 1, group 1, without its a terms     and one of b[10] and c[10] is. The frames case
                                                                catches it at frame 103, electrode 6, one code
                                                                off, but it is not one of the twelve runs of the
                                                                check, and none of those catches it. A short run
                                                                that reaches the Horner operands of that frame
                                                                would catch it in the check.
15, 16                tie detection of u_calib.u_sum with bit   A real fault. A sum one LSB below a tie rounds
                      0 or bit 9 of the low columns stuck at 1  up, where its low 14 bits are 0x3FFE or 0x3DFF
                      (two mutants)                             and it is not negative. No run reaches either
                                                                pattern. Traces equal. One mode with K = 1 and
                                                                v = 8191, or K = 1 and v = 7680, gives each
                                                                pattern on the product and sum modules alone.
====================  ========================================  ==================================================

The held lanes case closes the seed 12 survivor. After the two writes of
lanes 0 and 3 and of lanes 1 and 2, the memories run writes 0xEEDDCCBB,
then 0 to lane 0 alone and 0 to lane 3 alone, with a read after each, so
that every bit of every held lane is seen at 0 and at 1. The draw of seed 12 run again on the vectors with the case caught 27 of
30 in all modules, the push_start_low mutant by the memories run, in 207
s at eight threads (build/signoff/deep_mutants_12b), and the bench,
coverage and default draw pass on them.

The faults of seeds 14, 15 and 16 have no case in the check yet and stay
open (section 11.8). The ended_carry case of section 8.10 was searched for
bit 10 of the same tie detection and was not run on the two tie mutants.
A case for them needs a frame of its own, found in the same way.

11.8 Weaknesses
---------------

* The workload's frame cycles are held to the product's by the model and
  the generator. On the RTL, cycle equality was shown by one comparison of
  traces, not by a check that runs each time.
* The frames case, which prices frames after its set-up, reads the lower
  half of u_seg0 and descriptors 0 to 3 only.
* The transfer run's reset sweep covers segment 300 and descriptor 77; the
  upper halves are stalled only at the fixed points of the resets run.
* When only the depth of CONFIG differs, the testbench's message still
  names MODES, and the product's vectors on the derivative's RTL fail at
  the first frame rather than at CONFIG, since they compare bits 23:0.
* No mutant draw reached the base doubling, CONFIG, PUSH bit 26, the
  descriptor window or the read side of the stall decode. The sign-off
  faults and the model tests stand for all but the last.
* Draws of seeds 2 and 3 caught 26 of 30, close to the bar of 85 %.
* The capture models act on A_CLK edges only, as for the earlier macros;
  the wrappers tie the BIST pins low. The model bench checks the deeper
  macros in their upper halves only, and the compare bench both halves.
* The shadow comparison takes the deep wrappers, but no deep shadow run
  exists, since the script needs both releases to list the same RTL files.
* Three survivors of the draws of seeds 14 to 16 are real faults that no
  run of the check catches: carry bit 10 of u_step1_reduce's tree without
  its a terms (seed 14), which only the frames case catches, and the tie
  detection of the calibration sum with bit 0 or bit 9 of the low columns
  stuck at 1 (seeds 15 and 16). Section 11.7 gives the operands that would
  reach each. Release 1.8 gives each a run of the extra bench, which
  catches it (section 12).

12. Release 1.8: the extra bench
================================

Each part's design file already holds the twelve runs that the sign-off
command allows, and its testbench and released vectors stay as they are.
The runs for the adder survivors of release 1.7 and the ENDED sets of
section 8.10 therefore form an extra bench of each part in production: the
locked testbench of the part's source copy, named in an [[extra_bench]]
table of the part's sign-off configuration, on vectors under test names of
their own. tests/cases/extra_cases.py writes them from the part's own
model into the copy's tests/cases once the copy is made, with the operand
search of section 8.10 run again each time, and make runs it before every
sign-off and CI run. It fails when the configuration lists other runs
than it writes, and it never overwrites a file that it did not write.

::

    make extra-vectors
    make extra-survivors
    make test-extra-vectors
    make test-extra-survivors

The sign-off command counts the extra bench in its coverage and mutant
checks, in make signoff and in CI, but not in a release run, where only
the design file's twelve runs count. Its bench check and the gate-level
runs take the twelve runs alone. An extra run that fails fails the
coverage check, as a listed run without vectors was seen to do. The port
monitor's trace comparison and the sweep check of the ENDED cases stay
checks of the project's own in make signoff (section 8.10).

12.1 Runs
---------

The grade has no ENDED interrupt, and product 6 exists only at MODES = 7,
so the four-mode derivative has no carry 3 run. That gives ten extra runs
on the product and the deep-memory derivative, nine on the four-mode
derivative and five on the grade.

====================  ======  ===========================================  =======  =====  =========  ====
Run                   Seed    Survivor or set                              Product  Grade  Four-mode  Deep
====================  ======  ===========================================  =======  =====  =========  ====
extra_horner_carry10  41      carry bit 10 of Horner stage 1 (seed 14)     yes      yes    yes        yes
extra_tie_bit0        42      tie detection bit 0 (seed 15)                yes      yes    yes        yes
extra_tie_bit9        43      tie detection bit 9 (seed 16)                yes      yes    yes        yes
extra_tie_bit10       44      tie detection bit 10 (seed 10)               yes      yes    yes        yes
extra_carry3          45      product 6 carry bit 3 (seed 10)              yes      yes    no         yes
extra_ended_core to   31 to   the five ENDED sets of section 8.10          yes      no     yes        yes
extra_ended_carry     35
====================  ======  ===========================================  =======  =====  =========  ====

Each survivor run loads one primitive into zone 0 with the operands in one
mode and every other mode at 0, and switches to a calibration set in which
electrodes 0 to 7 carry the coefficient in that mode. It then runs two
frames, at local time 0 and at the descriptor's step. A run takes 3,365
cycles at MODES = 7 and 1,869 at MODES = 4, most of them calibration
writes. The ENDED vectors equal those of the ENDED cases but for their
title line.

12.2 Operands
-------------

The Horner run takes zone 0, mode 1 of frame 103 in the deep-memory
derivative's frames case, where stage 1 gives -29,183 and the mutant
-29,184. With a coefficient of 1.0 (16,384) the code is the mode value
itself, -18,786, which the mutant gives as -18,787. The tie operands are
those of section 11.7, and the searched ones come from the search of
section 8.10 on each part.

====================  ====  ======  ================================  ======  ======  ======  ====================
Run                   Mode  K       c3, c2, c1, c0                    t       Model   Mutant  Parts
====================  ====  ======  ================================  ======  ======  ======  ====================
extra_horner_carry10  1     16,384  -18,456, -18,045, -2,423, -6,695  0x9A80  0x369E  0x369D  all four
extra_tie_bit0        0     1       0, 0, 0, 8,191                    0       0x8000  0x8001  all four
extra_tie_bit9        0     1       0, 0, 0, 7,680                    0       0x8000  0x8001  all four
extra_tie_bit10       0     10,688  0, 0, 0, 27,664                   0       0xC67E  0xC67F  product, grade, deep
extra_tie_bit10       0     7,424   0, 0, 0, 23,628                   0       0xA9D2  0xA9D3  four-mode
extra_carry3          6     28,522  0, 0, 0, 12,288                   0       0xD390  0xD38F  product, grade, deep
====================  ====  ======  ================================  ======  ======  ======  ====================

The Horner and tie operands are fixed rather than searched on each part.
They hold on all four, because those stages are the same RTL in each, as
the mutated copies of section 12.4 show.

12.3 Mutant draws
-----------------

The draws that left the five survivors were run again on the deep-memory
derivative with the extra bench, with the command of section 11.5 at four
threads, and the product's default draw with coverage (record r24). The
table compares them with sections 11.5 and 11.7.

================  ===================  ===================  ============================================  ======
Draw              All modules          Control logic        Survivor caught, by                           Time
================  ===================  ===================  ============================================  ======
deep, seed 10     29 of 30 (was 27)    17 of 20 (was 17)    tie bit 10 by extra_tie_bit10, carry bit 3    166 s
                                                            of product 6 by extra_carry3
deep, seed 14     30 of 30 (was 29)    19 of 20 (was 19)    Horner carry bit 10 by extra_horner_carry10   166 s
deep, seed 15     28 of 30 (was 27)    18 of 20 (was 18)    tie bit 0 by extra_tie_bit0                   242 s
deep, seed 16     29 of 30 (was 28)    18 of 20 (was 18)    tie bit 9 by extra_tie_bit9                   203 s
product, default  30 of 30, 2 proved   19 of 20, 3 set      none needed                                   206 s
                                       aside
================  ===================  ===================  ============================================  ======

The product's coverage with the extra bench is 790 of 790 lines and 310 of
310 branches, as without it. Every other survivor of these draws is a row
of sections 8.7, 11.6 or 11.7. For a release run the command counts the
twelve runs alone, which catch 90.0 % and 85.0 % at seed 10, 96.7 % and
95.0 % at seed 14, 90.0 % and 90.0 % at seed 15 and 93.3 % and 90.0 % at
seed 16. The command's mutant of seed 15 holds total_sum[0] at 1 at the
input of the low-column XOR. Bit 0 of the carry row is a constant 0, so
that is bit 0 of the XOR held at 1, as the copies of section 12.4 write
it.

12.4 Mutated copies
-------------------

tests/cases/extra_survivors.py builds the locked bench on a part's RTL and
on a copy with each survivor that the part has, written in by
tests/cases/ended_mutants.py, and runs every extra run from a random start
and from all ones. It passes when the RTL passes every run and each
survivor fails its own run from both starts. The table gives the runs that
fail each copy. The RTL passes all of them on every part.

==================  ====================================  ======================================
Survivor            Runs that fail                        First failure
==================  ====================================  ======================================
Horner carry 10     extra_horner_carry10                  frame 1, electrode 0, 0x369D
tie bit 0           extra_tie_bit0                        frame 0, electrode 0, 0x8001
tie bit 9           extra_tie_bit9                        frame 0, electrode 0, 0x8001
tie bit 10          extra_tie_bit10, extra_ended_carry    frame 0, electrode 0, 0xC67F (0xA9D3
                                                          on the four-mode derivative)
product 6 carry 3   extra_carry3, extra_ended_carry       frame 0, electrode 0, 0xD38F
==================  ====================================  ======================================

The grade fails only the survivor runs, since it has no ENDED sets, and
the four-mode derivative has no carry 3 copy. make test-extra-survivors
pairs tie bit 0 with the bit 9 run, and the select survivor of seed 8
with extra_ended_select. Both copies pass those runs, so the check fails,
as it must. make test-extra-vectors gives the writer a configuration
without extra_ended_carry, which it refuses.

12.5 Bench time
---------------

Bench time is the sum of the runs alone, without the build, in the
simulator's CPU time. report.json gives it for the twelve runs only, and
the extra runs are summed in the same way from the coverage check's logs
of the same session, whose build is instrumented (record r24).

==========  ==========  ==========  ==========
Part        Twelve      Extra       Together
==========  ==========  ==========  ==========
Product     16.79 s     0.49 s      17.28 s
Grade       14.19 s     0.07 s      14.26 s
Four-mode   14.25 s     0.34 s      14.60 s
Deep        15.55 s     0.47 s      16.02 s
==========  ==========  ==========  ==========

The figures depend on the machine's load. Across the draws of section
12.3 the deep-memory derivative's twelve runs took 10.5 to 19.3 s, and its
extra runs 0.27 to 0.51 s.

12.6 Weaknesses
---------------

* The extra bench does not count at a release. The command's bench check
  and gate-level runs do not take it; only coverage and mutants do.
* In CI the product, the four-mode and the deep-memory derivatives count
  the extra bench. The grade counts it in make signoff only.
* The Horner and tie operands are fixed, not searched on each part.
* The draws were run again with the extra bench for seeds 10, 14, 15 and
  16 on the deep-memory derivative and the product's default draw only.

13. Release 1.9: core accesses near a core reset
================================================

Release 1.9 gives each part a case of its own in the transfer run of its
bench, since the design file holds the twelve runs that the sign-off
command allows. It sweeps one core reset of the minimum length, 8 clk_core
cycles, over the offer of each core-bound access: a PUSH after
PUSH_START_LO, a QUEUE_COMMIT, a descriptor read and a segment write. Each
access is offered at every clk_core edge from F - 10 to F + 3, with F on
a clk_axi edge and between two, in mode func and in scan capture, and
runs to its response. The wider start lets some accesses complete before
the reset. stall/tb.patch adds the task to each part's copy of the
testbench, and stall/model.patch writes its lines into the transfer
vectors from the copy's model.

The case checks the rules of the awg interface, sections 3 and 4, at
every clk_axi edge. The next table gives the checks.

=================================  =====================================================
Check                              Pass rule
=================================  =====================================================
No handshake in reset              none at edges F + 4 to R + 3 (func), none at an edge
                                   with rst_core_n low (capture)
In flight                          a handshake at or before F + 3 answers OKAY or
                                   SLVERR, and a push in flight leaves QUEUE_STATUS 0
Held off                           handshake within 4 clk_axi cycles after the core
                                   domain leaves reset, OKAY, and the push holds its
                                   entry (QUEUE_STATUS 1)
Data                               descriptor read data and segment read-back
Answer time                        within 16 clk_axi cycles of the handshake
Reset edges                        the event bus cleared at exactly edges F + 3 to R + 4
                                   (func) or F to R (capture)
=================================  =====================================================

The model takes a core reset lag of four edges in mode func, and the
ENDED cases of section 8.10 and the extra bench take the 1.9 rule through
the option --core-stages 4 (an end is lost when its clk_axi edge comes
after F + 3). The reset x-check runs each copy's bench, which checks every
cycle from edge 3, where the core domain has entered reset.

13.1 Results
------------

The next table gives the runs on each part's 1.9 copy (development runs
of record r27 in build/tbwork2, at four threads).

==============================  ==============  ==============  ==============  ==============
Run                             Product         Grade           Four-mode       Deep-memory
==============================  ==============  ==============  ==============  ==============
Twelve runs, 1.9 RTL            pass, 14.5 s    pass, 16.3 s    pass, 19.5 s    pass, 18.6 s
Transfer, RTL without the fix   fails           fails           fails           fails
Model tests                     36 of 36        25 of 25        38 of 38        42 of 42
ENDED cases, 1.9 rule           10 runs pass    none            10 runs pass    10 runs pass
ENDED cases, 1.4 rule           2 of 10 fail    none            not run         not run
Extra runs                      10 of 10        5 of 5          9 of 9          10 of 10
==============================  ==============  ==============  ==============  ==============

Without the RTL change each part's transfer run stops at the reset edge
check, since that core domain enters reset at F + 1::

    BENCH FAIL transfer cycle 727: stall push in func, F between clk_axi
    edges, offered at F-10: event bus cleared at cycle F+1 (R-7)

The handshake check alone was seen to fail on a copy whose readies are
decided on the core reset net instead of the synchronizer's output
("handshake at edge F+5 (R-3), while the core domain is in reset"), and
the capture sweep on a copy without the test-mode gate ("handshake at
edge F+1 (R-7)"). The transfer run grows from 7,495 to 17,351 cycles.

13.2 Weaknesses
---------------

* The case has no run of its own, since the design file holds twelve.
* The 4 clk_axi cycles allowed after the reset for a held-off access are
  the testbench's bound; the interface gives none.
* In capture the descriptor read and the segment write in flight answered
  SLVERR only, never OKAY.
* Only the minimum reset length is swept, with no AXI reset in the sweep
  and scan_en at 0 in capture.
* The general protocol check samples at the falling edge, so the case
  clears its record where the test-mode gate drops a ready after that
  edge.
* The loose reset windows of the rest of the bench stay as they are. The
  exact edges are checked inside the case only.
* The ENDED core sweep (F - E from -2 to 3) reaches a lost end only at
  -2 with the flag on an odd edge; -3 and -4 are not swept.
* The proof harness of the CAL_SELECT survivor (section 9.5) still builds
  the two-flop core reset of release 1.8 and leaves the slave's new
  inputs free.
