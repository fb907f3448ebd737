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

2. Runs
=======

The testbench has the runs below, each selected by +test=NAME.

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
=========  ====================================================================

3. Results
==========

The sign-off command's function checks gave the results below at commit
51824a2 (lock, design, bench, coverage and mutants).

======================  ==================================
Check                   Result
======================  ==================================
bench, ten runs         all pass, 18 s
coverage, lines         718 of 718
coverage, branches      280 of 280
mutants, all modules    30 of 30 caught
mutants, control logic  19 of 20 caught, one set aside
throughput              1.0000 codes per cycle
latency                 20 cycles in every frame, spread 0
======================  ==================================

The control survivor is u_interp's stage3_valid without a reset, and the
mutant set aside by rule is u_axi's transfer_write without a reset. All ten
runs also pass on the synthesized netlist from three random starts and from
all ones, with cell models made from the kit's Liberty, in a simulation of
the project's own rather than the sign-off command's gate-level check.

4. Weaknesses
=============

The survivors and gaps below are known.

* u_interp's stage3_valid and u_seq's zone_update without a reset survive,
  because the clocks run through the minimum reset length and the pipeline
  is flushed before any output is judged. No legal test can catch them.
* The upper bits of SKIP_COUNT and EARLY_COUNT need over 8,192 events, which
  no run reaches.
* A request latch of the sequencer that an AXI reset corrupts after the core
  has taken the request does nothing, which the order-free outcome of the
  specification allows, so no expectation can tell it apart.
* A write-through on the upper segment SRAM's read enable changes its output
  only in cycles that no register uses.
* The AXI side's release in test mode is not checked for the missing
  synchronizer delay, only its assertion.
* Interrupt timing is allowed 16 cycles after each change, so the one-cycle
  registration is not checked.
* DAC and event outputs are not judged for 4 to 6 cycles around each reset
  edge.
* Another draw of mutants (seed 2) caught 25 of 30, one under the bar, with
  the survivors above.
* Scan shift is not simulated yet, and gate-level simulation of the final
  netlist waits for the routed block.
