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
