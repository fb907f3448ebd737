============================================
awg electrode waveform engine: specification
============================================

1. Design
=========

The awg engine turns queued waveform primitives into electrode voltages for
the 32 DACs of one trap-controller chip. It is one flat block on IHP SG13G2
with seven SRAM macros, clocked by clk_core at 115.2 MHz (8.680 ns) and by
clk_axi at 57.6 MHz. It produces one 16-bit offset-binary DAC code per
clk_core cycle, so each electrode is updated once per 32-cycle frame
(3.6 MS/s).

The electrodes form four zones of eight (electrode e belongs to zone e / 8).
Each zone plays one primitive at a time. A primitive is a chain of segments,
and each segment holds one cubic for each of the zone's MODES modes. In each
frame the interpolator evaluates every mode of every zone at the zone's local
time, and the calibration stage mixes the mode values of a zone into its eight
electrode codes through an 8 x MODES coefficient matrix. A pulse sequencer
outside the block starts each frame with ts_strobe and schedules primitives
by their 48-bit start time.

The block also passes the pulse sequencer's 96-bit event bus to the modulator
drivers through two flop stages, and holds a 32-bit AXI4-Lite slave for the
queues, descriptors and memories. Ports and registers are in the awg
interface specification.

1.1 Units
---------

The units below are one module each. SRAMs, clock gates and reset
synchronizers are instantiated through wrappers only.

=========  ================  ==========  ===================================================
Instance   Module            Clock       Function
=========  ================  ==========  ===================================================
u_axi      awg_axi           clk_axi     AXI4-Lite slave, registers, interrupt, core requests
u_seq      awg_sequencer     clk_core    frame timing, queues, due compare, splice, zone state
u_interp   awg_interp        clk_core    segment address, segment SRAMs, Horner pipeline
u_calib    awg_calib         both        mode buffers, calibration SRAMs, matrix, DAC register
u_event    awg_event_pipe    clk_core    two flop stages of the event bus
=========  ================  ==========  ===================================================

1.2 Parameters
--------------

MODES is the number of modes per zone. It sets the number of multipliers in
the calibration stage (MODES) and of calibration macros (ceil(MODES / 2)).
The accepted range is 4 to 7, and the choice is recorded in section 10.

==============  =====================  =============================
Parameter       Value                  Derived from
==============  =====================  =============================
MODES           7                      cell count, section 10
CAL_MACROS      4                      ceil(MODES / 2)
Latency L       20 cycles              13 + MODES
==============  =====================  =============================

2. Clocks, resets and test
==========================

2.1 Clocks
----------

clk_core (8.680 ns) times every unit except the AXI slave. clk_axi
(17.360 ns) is divided from clk_core outside the block. Both enter as ports
and their rising edges must arrive aligned, within the skew that the awg
integration notes allow (0.3 ns either way). The constraints time the two
clocks together, so every transfer between them is a synchronous path of one
clk_core period. No synchronizer is used between them.

A signal that clk_core drives into the clk_axi domain is held for at least two
clk_core cycles, so that one clk_axi edge samples it. Requests from clk_axi to
clk_core are held levels until acknowledged (four-phase handshake), never
pulses.

2.2 Resets
----------

rst_core_n and rst_axi_n are active low and asynchronous at the ports. Each
passes through an awg_reset_sync in its own domain, which synchronizes both
the assertion and the release, with two flops (stage1_reset_n and
stage2_reset_n). In the core domain two more flops (delay1_reset_n and
delay2_reset_n of u_core_reset) follow the synchronizer, so the domain
enters and leaves reset two clk_core edges after the synchronizer's output.
Every register of a domain therefore enters and leaves reset at a clock edge
of that domain, so no SRAM pin and no signal sampled by the other domain changes
between edges. The clocks must run while a reset is asserted.

The next table gives those edges. F is the first edge of the domain's own
clock that samples its reset pin low, and R the first that samples it high
again. A domain stays in reset for as many cycles of its clock as its pin is
low.

=======  ==========  =======================  =======================  ======================
Domain   Pin         Enters reset just after  Leaves reset just after  First edge that loads
=======  ==========  =======================  =======================  ======================
core     rst_core_n  F + 3                    R + 3                    R + 4
AXI      rst_axi_n   F + 1                    R + 1                    R + 2
=======  ==========  =======================  =======================  ======================

Edge R + 4 is also the first clk_core edge that can accept a strobe. In
releases 1.0 to 1.8 the core domain has no delay flops, and enters reset
just after edge F + 1 and leaves it just after edge R + 1.

The AXI slave decides its readies one clk_axi edge before the handshake. For a
PUSH or QUEUE_COMMIT write or a descriptor or segment access it reads the
core synchronizer's output, which the core domain follows two clk_core edges
later, so it raises the readies only when the core domain will still be out
of reset at the handshake edge. No such
access is handshaken at a clk_axi edge at which the core domain is in reset.
The awg interface, sections 3 and 4, gives the edges at the ports.

The next table gives what each reset clears and what the other domain sees.
SRAM contents are never cleared.

===========  ==============================================  ================================================
Reset        Clears                                          Seen by the other domain
===========  ==============================================  ================================================
rst_core_n   queues, zone state (every zone unloaded),       a queue, descriptor or segment request that is
             frame timing, counters, active calibration      in flight at the reset ends with SLVERR, and its
             set (0), pipelines, DAC outputs, event pipe,    write may or may not have taken effect. New such
             switch acknowledge                              accesses stall, without a handshake, until the
                                                             core domain leaves reset. Register and
                                                             calibration accesses proceed. Core-side
                                                             registers read their reset values.
rst_axi_n    AXI slave state, IRQ_STATUS, IRQ_ENABLE,        frames continue with the current settings, and a
             PUSH_START_LO, CAL_SELECT [14:12], a pending    pending set switch that the core has not taken
             set switch, irq                                 is dropped. A queue, descriptor or segment
                                                             request that clk_core has already seen
                                                             completes, with no response.
===========  ==============================================  ================================================

The minimum reset lengths below let every pipeline, handshake and held signal
clear. rst_core_n must stay low for at least 8 clk_core cycles. At that
length the core domain is in reset at four clk_axi edges, so that the AXI
slave sees it. rst_axi_n must stay low for at least 8 clk_axi cycles. The
core completes any request that it has seen within 12 clk_core cycles, so by
the time the AXI slave leaves reset the core has lowered its acknowledge and
holds no old request.

While a domain is in reset, none of its ports accepts a transfer. In core
reset ts_strobe and the event bus are ignored and dac_valid and evt_out_valid
are low. In AXI reset axi_awready, axi_wready and axi_arready are low.

2.3 Test
--------

Scan is full, with eight chains stitched by location after placement: chains 0
to 6 on clk_core and chain 7 on clk_axi, so no chain mixes clocks. In mode
shift, scan_en and test_mode are 1 and both clocks run at 40 ns. test_mode
bypasses both reset synchronizers and the core domain's delay flops, so the
reset ports reach the registers directly. Clock gates are the kit's sg13g2_slgcp_1 behind awg_clock_gate, with
the test enable on scan_en. Each gate is held open while its domain is in
reset, so every register behind it sees a clock edge during reset whatever
state it starts in. In mode func, scan_en and test_mode are 0. With test_mode
high and scan_en low (scan capture) the block works as in mode func, with the
resets applied directly. The outcomes of section 2.2 hold in capture only with
the minimum reset lengths given there. In capture each domain is in reset
exactly while its pin is low, and the AXI slave decides a PUSH or QUEUE_COMMIT
write or a descriptor or segment access on rst_core_n itself. A ready that it
raised for such an access before rst_core_n fell is held low while the pin is
low, by a gate on axi_awready, axi_wready and axi_arready that only test_mode
enables, and the access is decided again once the pin is high.

3. Frames
=========

3.1 Strobe and frame
--------------------

Edge 0 of a frame is the clk_core rising edge that samples ts_strobe high,
with ts_value, and accepts the strobe. Later edges of the frame are counted
from it. A strobe is accepted when the core domain is out of reset and either
no strobe has been accepted since the reset ended or at least 32 edges have
passed since edge 0 of the last accepted frame. Frames can therefore run back
to back. A strobe that comes earlier is dropped. It increments EARLY_COUNT
and sets IRQ_STATUS.EARLY, and never moves a running frame. Every edge that
samples ts_strobe high counts as one strobe. From release 1.1, EARLY_COUNT
stops at 0xFFFF and holds there until core reset, while IRQ_STATUS.EARLY is
still set by each dropped strobe. In release 1.0 it wrapped to 0.

3.2 Schedule
------------

The next table gives the edge, counted from edge 0, at which each step of a
frame happens. Zone z and mode m count from 0, and electrode e from 0 to 31.

=====================  ===================================================
Edge                   Step
=====================  ===================================================
0                      strobe and timestamp sampled
1                      due flags of all sixteen queue entries registered
2                      due entries popped, descriptor SRAM reads zone 0
2 + z                  descriptor SRAM reads zone z, if zone z splices
4 + z                  zone z state updated for this frame
4 + 8z + m             segment SRAM reads zone z, mode m
11 + 8z + m            mode value of zone z, mode m
9 + MODES + e          calibration SRAMs read electrode e
13 + MODES + e         DAC code of electrode e launched
=====================  ===================================================

At MODES = 7 the code of electrode 0 is launched at edge 20, and the last of
the frame at edge 51. The latency L from edge 0 to the launch of electrode 0's
code is 13 + MODES cycles, the same in every frame. The requirement allows 26.

3.3 DAC bus
-----------

dac_valid is high after each edge that launches a code, with the code on
dac_code and the electrode number on dac_channel. Codes come for electrodes 0
to 31 in order, one per cycle, so dac_valid stays high through back-to-back
frames. Between frames dac_valid is low, and dac_code and dac_channel hold the
last code and channel. After core reset they are 0 until the first code. The
DACs never stall the bus.

4. Sequencer
============

4.1 Queue entries
-----------------

Each zone holds up to four entries. An entry is a 48-bit start time and an
8-bit primitive number. A push (register PUSH) adds an uncommitted entry to the
named zone. A commit (register QUEUE_COMMIT) marks every uncommitted entry of
each zone named in its mask as committed. Only committed entries take part in
the due compare, so software can release the entries of several zones in one
write.

A push to a zone that already holds four entries, committed or not, changes
nothing and is answered with SLVERR. The queue has no other order than the
push order that breaks ties in section 4.3.

u_seq applies pushes and commits at any edge except edges 1 and 2 of a frame,
when the compare and the pop take place. An operation that waits there is
applied at edge 3. An operation applied at or before edge 0 takes part in that
frame's compare. A push therefore never meets a pop, and a slot freed at edge 2
can be filled from edge 3.

4.2 Due rule
------------

A committed entry with start time S is due at a strobe with timestamp T when
bit 47 of (T - S) modulo 2^48 is 0. Every entry of every queue is compared at
each accepted strobe. The rule holds across the timestamp's wrap at 2^48, and
an entry up to 2^47 - 1 ticks in the past is due.

4.3 Pop and splice
------------------

At edge 2, every due entry of every zone is removed. A zone with one or more
due entries splices the latest of them. Entry A is later than entry B when
(S_A - S_B) modulo 2^48 is nonzero with bit 47 at 0, or when S_A equals S_B and
A was pushed after B. The order between two entries is decided when the later
of them is pushed, so the frame only selects. The due entries that are not
spliced are skipped. SKIP_COUNT increases by their number and IRQ_STATUS.SKIP
is set. Zones decide on the same timestamp, so zones whose entries share a
start time switch in the same frame.

From release 1.1, SKIP_COUNT stops at 0xFFFF and holds there until core
reset. A frame that skips up to 12 entries and would take the count past
0xFFFF leaves it at 0xFFFF, and IRQ_STATUS.SKIP is set as before. In release
1.0 the count wrapped. A count that saturates shows that events were lost,
where a wrapped one, read seldom, cannot.

4.4 Descriptors
---------------

The descriptor SRAM holds 256 descriptors of 32 bits.

=======  ==========  =======================================================
Bits     Field       Meaning
=======  ==========  =======================================================
9:0      base        first segment of the primitive
15:10    count       number of segments, 0 meaning 64
31:16    step        local time step per frame, unsigned 0.16
=======  ==========  =======================================================

4.5 Zone state
--------------

Each zone holds its descriptor fields, a segment number within the primitive
(seg), a local time t (unsigned 0.16), a loaded flag and an ended flag. At
edge 4 + z of every frame the state of zone z is updated as follows.

* A splicing zone loads its new descriptor with seg = 0 and t = 0, and is
  loaded and not ended.
* A loaded zone that has not ended adds step to t. If the sum is below 2^16 it
  becomes t. Otherwise, if seg is below count - 1, seg increases by one and t
  becomes the sum minus 2^16. In the last segment the zone ends, with t held
  at 0xFFFF.
* An ended zone keeps seg and t.
* A zone that has not spliced since core reset is unloaded. Its eight
  electrodes get the midscale code 0x8000 with dac_valid high in every frame.

Mode m of zone z reads segment (base + seg x MODES + m) modulo 1,024.

5. Interpolator
===============

A segment word holds four signed 16-bit coefficients {c3, c2, c1, c0}, with c0
in the low bits. Each mode value is a cubic in t, evaluated by Horner's rule
on a signed accumulator of 20 bits.

    acc = c3
    acc = RNE(acc x t / 2^16) + c2
    acc = RNE(acc x t / 2^16) + c1
    acc = RNE(acc x t / 2^16) + c0
    v   = saturate(acc) to signed 16 bits

RNE rounds the exact quotient to the nearest integer, and a tie to the even
one. With q = floor(x / 2^16) and r = x - q x 2^16, the result is q + 1 when
r > 2^15 or when r = 2^15 and q is odd, and q otherwise. Since t < 1, the
accumulator stays within -2^17 to 2^17 - 1, so 20 bits never overflow.

Each Horner step fills two pipeline stages of about equal delay. The first
reduces the partial products of acc x t, with c(next) x 2^16 as one more row,
to carry-save form. The second is one compound add that rounds from the low 16
bits. Because c(next) x 2^16 adds nothing to the low 16 bits, the tie parity
of the rounding is sum bit 16 XOR c(next) bit 0, and the result equals rounding
before the add.

The local time t, the loaded flag and the remaining coefficients travel down
the pipeline with each mode. At MODES = 7 the last Horner step of zone 3,
mode 6 is at edge 39, after zone 3's state has already been updated for the
next frame (edge 7 of that frame), so the pipeline never reads the zone state
after the segment read.

6. Calibration
==============

6.1 Matrix
----------

For electrode e of zone z the code is formed from the zone's mode values
v[0] to v[MODES - 1] of the same frame and the coefficients K[e][m] of the
active set. K is signed Q2.14 (16 bits).

    S    = sum over m of K[e][m] x v[m]       (exact, 34 bits)
    y    = S / 2^14 rounded to nearest, ties away from zero
    y    = saturate(y) to signed 16 bits
    code = y + 0x8000                         (offset binary, MSB inverted)

The datapath has MODES multipliers and three stages of about equal delay. The
first forms Booth partial products and reduces each product to carry-save
form. The second reduces all rows, with the rounding constant as one more row,
to two, and resolves the carry out of the low 14 bits and the tie flag. The
third adds the upper bits, applies ties away from zero, saturates and inverts
the MSB.

6.2 Calibration sets
--------------------

The calibration SRAMs hold eight sets of coefficients for the 32 electrodes.
Macro i holds modes 2i and 2i + 1, at word address set x 32 + e, with mode 2i
in bits 15:0. Port A of each macro is on clk_axi and serves AXI. Port B is on
clk_core and reads one word from each macro per cycle, for one electrode.

A write to CAL_SELECT requests a switch to a set. The core takes the request at
the first read of electrode 0 (edge 9 + MODES of a frame) after the request
reaches it, which can be in the frame that is running, and every read of that
frame uses the new set. The set number travels with the read stream, so a
frame never mixes two sets. Because one frame's 32 reads end before the next
frame's first read, the outgoing set has been read in full when the switch
takes place. A pending switch is kept through a core reset and taken at the
first frame after it.

The two-port macro has no collision handling, so an AXI write that targets the
active set or the pending set is refused with SLVERR and writes nothing. A
write to CAL_SELECT while a switch is pending is refused with SLVERR. Reads of
any set are always allowed.

7. Event bus
============

evt_in_data and evt_in_valid pass to evt_out_data and evt_out_valid through
two clk_core flop stages, so the outputs launched at edge k + 1 carry the
inputs sampled at edge k. The bus is not interpreted. In core reset both
stages are cleared.

8. Memories
===========

The SRAMs are the kit's macros. Their read data is registered in flops at the
DOUT pins with no logic in between, because the slow-corner clock-to-output
leaves about 1.5 ns of a clk_core cycle. A_DLY and B_DLY are tied to 1 and the
BIST inputs to 0.

=====================  =====================================  ==================================  ===========
Instance               Macro                                  Contents                            Clock
=====================  =====================================  ==================================  ===========
u_interp.u_seg0        RM_IHPSG13_1P_512x64_c2_bm_bist        segments 0 to 511                   clk_core
u_interp.u_seg1        RM_IHPSG13_1P_512x64_c2_bm_bist        segments 512 to 1,023               clk_core
u_seq.u_desc           RM_IHPSG13_1P_256x32_c2_bm_bist        256 primitive descriptors           clk_core
u_calib.u_cal0 to 3    RM_IHPSG13_2P_256x32_c2_bm_bist        modes 2i and 2i + 1, eight sets     A clk_axi, B clk_core
=====================  =====================================  ==================================  ===========

The next table gives which edges of a frame the frame itself uses on each
single-port memory. AXI accesses take every other edge, and wait for one
otherwise.

================  ===============================================  ===========================
Memory            Frame's edges                                    Longest wait of AXI
================  ===============================================  ===========================
Segment SRAMs     4 + 8z + m, for each zone z and mode m            MODES edges
Descriptor SRAM   2 + z, for each zone z that splices               4 edges
================  ===============================================  ===========================

9. Floorplan
============

The block is a rectangle of 1.6:1, long axis east-west, between the pulse
sequencer (west) and the modulator drivers (east). Its size follows from a
starting utilization of 53 % (standard cells after scan, plus macros, over the
core), as section 10 derives.

The segment SRAMs form the north row (R0, pins facing south), with the north
pin window between them. The four calibration SRAMs form two facing tiers
around the calibration channel: u_cal0 and u_cal1 in the south row (MX, pins
facing north) with the DAC pins in the window between them, and u_cal2 and
u_cal3 in the second tier (R0, pins facing south) 222 um above the south row.
u_cal3 sits at the east edge, so the window between u_cal2 and u_cal3 is 261
um wide. The mode values come south through it, and placement no longer
splits the calibration sum across a macro. u_desc is turned R90 at the
south-west corner, with its pins facing east toward the sequencer and the
timestamp pins on the west edge just above it. The band between the second
tier and the north row is free of macros from edge to edge and carries the
event bus on Metal3, with bit i at the same height on the west and east
edges.

Every SRAM has a keep-out of 15 um. Signals use Metal1 to Metal5 on tracks of
0.48 um (x) and 0.42 um (y). Over an SRAM only Metal5 is open, and it carries
the macro grid, so a Metal5 routing obstruction over each macro keeps signal
wires off the SRAMs. Signals pass the macros through the windows and the
event bus band. The grid uses Metal1 rails and TopMetal1 straps (4 um wide,
VDD and VSS pairs at a 60 um pitch), which are the block's supply pins. Each
rail joins a strap of its net through a via stack two cuts wide, so that a
strap blocks only a few vertical tracks on Metal2 and Metal4 below it. Metal5 straps cross the Metal4 supply pins (VDD!, VDDARRAY! and VSS!) of
the SRAMs in R0 and MX. The turned u_desc has east-west Metal4 stripes, which
are joined to the TopMetal1 straps by stacked vias. TopMetal2 is left to the
chip.

The rows in the DAC window and between u_desc and u_cal0 are cut short by
macros at both ends, so their Metal1 rails are fed only where a TopMetal1
strap of each net crosses them. The flow's grid check fails any row that no
strap reaches, and its floorplan check counts a via on every supply stripe
of every SRAM, since a shifted strap could miss u_desc's 38.8 um VDD! stripes.

scan_en and test_mode enter at the north centre beside the clock pins,
because they fan out to the whole block as the clocks do.

10. Sizing
==========

10.1 Modes per zone
-------------------

MODES was set from the first synthesis at the slow corner. The table gives
the cell counts at each accepted size (run r02).

=======  ===========  ===========  ======
MODES    Cells        Logic cells  SRAMs
=======  ===========  ===========  ======
4        18,567       17,606       5
5        20,139       19,140       6
6        21,521       20,365       6
7        22,925       21,807       7
=======  ===========  ===========  ======

MODES = 7 lands nearest the planned 30,000 cells, so the block has seven
multipliers and four calibration macros, and the floorplan of section 9 holds
seven SRAMs.

10.2 Die
--------

The core is sized from the synthesized netlist at MODES = 7 (run r02).

=====================================  ==================
Item                                   Value
=====================================  ==================
Standard cells after synthesis         360,683 um2
Scan flops swapped in (3,688)          +53,532 um2
Macros (2 x 512x64, 256x32, 4 x 2P)    734,760 um2
Core at 53 %                           2,167,877 um2
Core (3,894 sites x 307 rows)          1,869.12 x 1,160.46 um
Die                                    1,893.12 x 1,183.14 um
Starting utilization                   52.97 %
=====================================  ==================

The core margins are 12.0 um on the west and east and 11.34 um on the south
and north, and the die is snapped to whole rows (3.78 um) and sites
(0.48 um).

From the RTL freeze on, the die and core are fixed figures of the floorplan
settings and are no longer computed from the netlist. The floorplan stops
when the starting utilization of a netlist on that core leaves the band of
51 to 55 %.

10.3 RTL freeze
---------------

The RTL is frozen as it stands at commit ca9dce3, with MODES = 7. The die
that 53 % starting utilization gives at 1.6:1 for the frozen netlist is the
die of section 10.2: 1,893.12 x 1,183.14 um, with a core of 1,869.12 x
1,160.46 um at 52.97 %. From the freeze on, an RTL change needs a reason from
a report, a review or a failing test.

10.4 Planned size
-----------------

The requirements' figure of 30,000 standard cells was an estimate. At
MODES = 7, the top of the accepted range, the block synthesizes to about
23,000 cells and places to about 29,000, with the scan flops, clock trees,
hold cells and repair buffers. Nothing is padded to reach the estimate and
no function is cut.

11. Speed grade of 144 MHz
==========================

The grade is release 1.1 at a faster clock. Function, cycle behaviour,
memories, MODES, outline, pins and pin order are those of 1.1. Only the
clocks change, and with them the layout, which is implemented again from
synthesis of the 1.1 sources.

==================================  ========================  ========================
Item                                1.1                       Grade
==================================  ========================  ========================
clk_core                            115.2 MHz, 8.680 ns       144 MHz, 6.944 ns
clk_axi (clk_core / 2, aligned)     57.6 MHz, 17.360 ns       72 MHz, 13.888 ns
Updates per electrode               3.6 MS/s                  4.5 MS/s
Scan shift                          25 MHz, 40 ns             25 MHz, 40 ns
Port budgets, uncertainty, OCV      as 1.1                    unchanged in ns
Latency, strobe to zone 0's code    20 cycles (173.6 ns)      20 cycles (138.9 ns)
Routed stage spread                 within 1.3 ns             within 1.3 ns
Static drop per rail                1 % block share           1 % block share
==================================  ========================  ========================

The grade's constraints differ from 1.1's only in the two func-mode periods.
The shift constraints are shared. The testbench and the design file are
those of 1.1, so the bench still runs its clock at 8.680 ns. Its checks
count cycles and its gate-level runs carry no delays, so the grade's period
is judged by static timing alone.

11.1 Starting point
-------------------

The budgets below come from the routed 1.1 layout timed at the grade's
clocks, one corner per session, with its own extraction (make grade-budget,
record r07). The table gives the worst setup path of each class at the slow
corner, and the mean clock arrivals at the launching and capturing pins. On
that layout clk_core reaches its registers at 1.358 ns on average at the
slow corner. The total negative slack is -3.12 ns.

================  ==========  ==========  ==========  ====================================
Class             Slack (ns)  Launch      Capture     Worst endpoint
================  ==========  ==========  ==========  ====================================
Segment read      +0.002      0.847       1.224       u_seg0 read register
Segment inputs    +0.075      1.467       0.766       u_seg0 A_MEN
Descriptor read   +0.423      1.329       1.340       u_desc read register
Descriptor input  +1.324      1.452       1.202       u_desc
Calibration read  -0.077      1.399       1.283       u_cal3 B-port read register
Calibration in    +0.534      1.406       1.245       u_cal1 B port
Sequencer         -0.175      1.434       1.274       u_seq.due, 48-bit due compare
Gate enables      -0.079      1.405       0.790       mode-buffer gate, from the reset
Horner stage 2    +0.032      1.434       1.315       u_interp.stage2_acc
Calib. stage 3    +0.072      1.428       1.305       u_calib.stage3_code
================  ==========  ==========  ==========  ====================================

The 1.1 netlist was synthesized for 8.680 ns, so its logic paths were never
pushed below about 6.4 ns. Synthesis at the grade's clock is expected to
recover the sequencer, the Horner and the calibration stages, and a second
clock gate's enable (-0.019 ns, from the request latch to a queue entry's
gate). The worst gate enable runs from the core reset synchronizer through
about 25 repeaters (5.3 ns) to a mode buffer's gate, whose clock pin sits
0.6 ns ahead of the register mean. That net's repeaters are built by the
layout's repair, which works at the grade's clock. The SRAM read paths are
set by the macros and need the plan of section 11.2.

11.2 SRAM paths
---------------

The kit's slow-corner Liberty gives the segment SRAMs a clock-to-output of
6.42 to 6.59 ns across its table, 6.49 ns at the load and clock slew they
have here, and the calibration SRAMs 5.30 ns. A read register with a scan
flop needs 0.32 to 0.51 ns of setup, and 0.26 ns of uncertainty is taken.
With the 5 % OCV derate on the SRAM clock (late) and on the capture clock
(early), a read path meets setup only if the capture clock arrives after
the SRAM clock by

    D >= 1.05 x t(CK->Q) + t(setup) + 0.26 - CRPR - T

At T = 6.944 ns this gives D >= 0.37 to 0.56 ns for the segment SRAMs, with
t(CK->Q) = 6.49 ns. For the calibration SRAMs' B port, t(CK->Q) takes in the
0.62 ns wire from u_cal3's B_DOUT to its register as well, and D >= -0.04 ns.
On the 1.1 layout D is 0.38 ns and -0.12 ns, hence the slacks of section
11.1.

The remedy is a planned advance of the SRAM clock pins, built into the clock
tree as in 1.1. The tree stage takes each pin up its branch to the net whose
arrival lands nearest the target, below the mean clk_core arrival at the
registers. The tree's levels lie 0.12 to 0.18 ns apart, so the stage stops
where a pin lands more than 0.10 ns from its target. 1.1 asked for 0.50 ns
and got 0.55 and 0.66 ns at sign-off. The grade's targets are the following.

==========================  ===========  ===========  ===================================
Pins                        1.1          Grade        Reason
==========================  ===========  ===========  ===================================
u_seg0, u_seg1 A_CLK        0.50 ns      0.65 ns      read needs 0.37 to 0.56 ns
u_cal0 to u_cal3 B_CLK      none         0.35 ns      read 0.08 ns short, +0.27
u_desc A_CLK                none         none         read +0.42 ns, inputs +1.32 ns
u_cal0 to u_cal3 A_CLK      none         none         clk_axi, 13.888 ns, over 6 ns free
==========================  ===========  ===========  ===================================

An earlier SRAM clock moves the same amount from the SRAM's input paths,
less the change in reconvergence credit. The address, data and enable setup
times of these macros range from -1.27 to +0.97 ns at the slow corner, with
the enable pins at the high end when their slew is large. At 0.65 +- 0.10
ns the segment reads keep about +0.1 to +0.3 ns, and the segment inputs
(+0.075 ns on 1.1, a 25-level path from the sequencer's zone index to A_MEN)
must gain 0.25 to 0.3 ns in synthesis. The calibration reads keep about
+0.2 to +0.4 ns and the calibration B inputs +0.2 to +0.6 ns at the 0.35 ns
advance. Write paths use the same input pins and are covered by the same
class. The calibration A port, written from AXI on clk_axi, is not
advanced.

Hold moves the other way. At the fast corner the segment read paths have
1.98 ns of hold slack and the input paths 0.15 ns, so the advance costs the
reads about 0.1 ns of hold and gives the inputs as much.

The kit's Liberty gives the macros a minimum clock pulse width (0.40 ns slow)
but no minimum cycle time, and neither do the clock gates and flops. The
grade's SRAM cycle of 6.944 ns therefore rests on the Liberty tables alone,
with no separate cycle check from the kit.

11.3 Ports and clock crossings
------------------------------

The port budgets stay as given in ns, measured from the mean clock arrival,
so their share of the cycle grows. On the 1.1 layout at the grade's clocks
every port class meets them.

===========================  ============  ==========  ============
Ports                        Budget (ns)   Clock       Slack (ns)
===========================  ============  ==========  ============
ts_value, ts_strobe in       4.3           clk_core    +0.476
evt_in_* in                  3.9           clk_core    +0.575
evt_out_* out                3.9           clk_core    +1.836
dac_* out                    3.5           clk_core    +2.156
axi_* in                     7.8           clk_axi     +3.224
axi_*, irq out               7.8           clk_axi     +4.545
===========================  ============  ==========  ============

Transfers between the clocks take the inter-clock uncertainty of 0.56 ns
(setup) and 0.35 ns (hold) in both directions, and one clk_core cycle. They
show +1.405 ns (clk_axi to clk_core) and +1.495 ns (clk_core to clk_axi).
The worst of the first ends on a calibration B-port address, whose clock the
grade advances by 0.35 ns, so about +1.05 ns is expected. The request latch
and its handshake are unchanged, so no exception is added.

11.4 Pipeline stages
--------------------

On the 1.1 layout at 6.944 ns the nine stages span +0.032 to +1.028 ns, a
spread of 1.0 ns against the limit of 1.3 ns. The compound adds of Horner
stages 2, 4 and 6 and calibration stage 3 end 0.3 to 0.6 ns behind the
carry-save stages there. In 1.1 they got 1.5 ns of extra margin in synthesis
and ended 0.3 to 0.7 ns above it. The same margin at the grade's clock would
put them more than 1 ns ahead of the carry-save stages, which lose the whole
1.736 ns, and the spread would reach about 1.5 ns. The grade's margin is
therefore 0.5 ns, and the spread is judged at placement. Only if a stage
cannot close by synthesis and layout is the RTL changed, by a patch that
keeps the cycle behaviour at every port.

11.5 Power and drop
-------------------

1.1 draws 28.26 mW on the workload at the typical corner, with 0.008 mW of
leakage. The workload's activity per cycle does not change, so dynamic power
scales with the clock to 35.3 mW, and the cells that faster synthesis and
repair add are taken at about 1 mW more. The grade's budget is 37 mW. 1.0
dropped 1.32 mV (0.11 %) at 28.30 mW, which scales to 0.14 % of each rail at
37 mW, against the block's share of 1 %. The grid's current densities stay
far inside the technology's limits.

11.6 Floorplan and flow
-----------------------

The outline, macro places, pins and power grid of 1.0 stay. The grade's
netlist at 6.944 ns has 22,994 cells and 370,772 um2 of standard cells, the
same as 1.0's within 0.1 %, so its starting utilization stays near 53 %,
inside the floorplan's band of 51 to 55 %. That band leaves room for 10 %
more cell area. Repair at the faster clock adds buffers, and 1.0 placed at
55.0 % and routed at 56.2 %, so the grade is expected near 57 % placed,
inside the placed band of 51 to 60 %. The tightest routing area of 1.0 is
at 99 % in the window between u_cal2 and u_cal3. The grade's global route
stops on any overflow there as everywhere, and cells are moved only where a
report of the grade shows the reason.

The grade is built in its own folder from its own settings, which override
1.0's, so that 1.0 and 1.1 rebuild unchanged. Its views keep the file names
of 1.0's in a folder of their own, and the awg integration guide gives the
grade's clocks, clock arrivals and SRAM advances in a section of its own.

12. Low-power product
=====================

The low-power product (release 1.3) is release 1.1 at the same clocks with
less power and with spare cells in its base layers. Function, cycle
behaviour, register map, memories, MODES, clocks, modes, port budgets,
outline, pins and pin order are those of 1.1. The layout is implemented
again from synthesis of the 1.1 sources, with a power patch applied after
the 1.1 patches.

==================================  ========================  ========================
Item                                1.1                       1.3
==================================  ========================  ========================
Power on the workload, typical      28.26 mW                  26.8 mW or less
clk_core, clk_axi, scan shift       8.680, 17.360, 40 ns      unchanged
Port budgets, uncertainty, OCV      as specified              unchanged
Latency, stage spread, drop         as specified              unchanged
Spare cells                         none                      about 1 % of cell area
==================================  ========================  ========================

Power is measured as for 1.1, on the workload test of the testbench at
8.680 ns, at the typical corner, with the sign-off command's default power
settings.

12.1 Starting point
-------------------

1.1's sign-off power report (awg_eco, --record run on the clean checkout of
commit 3e788a6) gives the groups below. Leakage is 0.008 mW in all.

==================  ==========  =====================================================
Group               Power (mW)  Main parts
==================  ==========  =====================================================
Sequential          11.04       3,688 registers, 1,827 of them on a free clock
Macro               8.57        SRAM reads whose data is used
Clock               4.60        956 tree buffers (4.51 mW) and 50 clock gates
Combinational       4.04        21,830 logic cells, repair and hold cells
Total               28.26
==================  ==========  =====================================================

A register whose clock runs costs 4.6 uW at 115.2 MHz even when its data
holds (the segment SRAM u_seg1's read register, read in 2.4 % of cycles,
averages 4.56 uW a flop), and about 0.1 uW behind a closed gate. A fit of
every flop's internal power against its pin toggle rates gives 19.95 fJ a
clock toggle, or 4.60 uW on the free clk_core. The registers on a free
clock take 10.40 mW, or 94 % of the sequential group. By unit, from the
per-instance table:

=================================  =========  ==========  =========================================
Registers on the free clock        Count      Power (mW)  Activity on the workload
=================================  =========  ==========  =========================================
u_calib stage 1 and 2 data         469        2.84        about half the cycles
u_interp Horner stage data         432        2.38        follows the segment reads
u_event both stages                194        1.64        follows evt_in every cycle
SRAM read registers, clk_core      272        1.60        reads: seg0 33.5 %, seg1 2.4 %, cal 42.4 %
SRAM read registers, clk_axi       128        0.32        no port A read in the workload
Control, counters, tags            332        1.62        mostly small registers
=================================  =========  ==========  =========================================

The macros' power follows from their reads. The workload writes the
memories over AXI and then runs its 150 frames back to back, so frames
occupy 4,800 of its 11,319 cycles (42.4 %, dac_valid's duty). The segment
SRAMs are enabled in 35.6 % and 2.5 % of cycles (reads and AXI writes) and
each calibration port B in 42.4 %, so at the
typical Liberty's read energies (69.0 pJ for the 512x64, 26.0 pJ for the
two-port 256x32) they draw 2.83, 0.20 and 4 x 1.27 mW, against 2.86, 0.28
and 4 x 1.34 mW measured. The 19 mW that every slot of continuous frames
would cost is therefore not drawn here. Port B is enabled only while the
electrode stream runs, and a segment SRAM only in the slot of a mode read or
an AXI access. The only reads whose data is unused are port B's for zones
that are not loaded yet, whose electrodes sit at midscale: 160 reads on each
macro in the workload, about 0.17 mW in all, which the plan does not take.
The read enables
(A_REN, B_REN) stay as in 1.1. The timer takes pin states as independent,
so tying REN to MEN would square the read probability and cut the reported
read energy by more than half with no change in the silicon.

The grade's power scaled with its clock (35.32 mW = 1.25 x 28.26) although
16,080 of its cells were resized, because registers on a free clock,
clock buffers and reads make up 82 % of the total and resizing touches none
of them. The saving must therefore come from clocks that stop.

12.2 Measures
-------------

The table gives each measure, the power that it reaches on 1.1 and the
saving expected from the duty of its registers' new clock. A gated flop
saves 4.5 uW times the share of cycles in which its gate is closed. On the
workload the read-register gates would open in 33.5 % (seg0), 2.4 % (seg1),
42.4 % (port B), 0.5 % (descriptor) and 0 % (port A) of their cycles, each
Horner stage gate in 35.9 % and each calibration stage gate in 42.5 %. The
leaf buffers of the tree that feed these registers draw 1.71 mW on 1.1 and
stop with their gates. Each of the 19 new gates costs about 2 uW and each
of the 24 new flag registers 4.6 uW.

=================================================  ============  ==============
Measure                                            Reaches (mW)  Saving (mW)
=================================================  ============  ==============
M1 SRAM read registers clocked after reads only    1.92          1.22
M2 Horner stage data clocked after input changes   2.38          1.25
M3 Calibration stage 1 and 2 data likewise         2.84          1.21
Tree leaves behind the new gates (M1 to M3)        1.71          1.10
New gates and flag registers                                     -0.16
Total                                                            4.62
=================================================  ============  ==============

The expected total takes 1.1's 28.26 mW to about 23.6 mW, 3.2 mW under the
goal of 26.8 mW. The goal still holds if each measure saves only 34 % of its
estimate. Nearly all of the saving comes from the workload's cycles without
frames, where the gates stay closed. While frames run the calibration gates
open at 4,798 of 4,800 edges and the Horner gates at 4,064, so a chip that
runs frames without a break saves about 1 mW. The following were weighed
and not taken.

* The event bus stages must pass evt_in to evt_out in every cycle, so their
  clock cannot stop.
* A tree built for power has little room. The cells' Liberty limits every
  net to 8 loads, and 1.1's leaves already average 4.7 sinks in clusters
  bounded by distance. The tree is rebuilt by the same stage, and the gated
  branches lower its power by the share above.
* Hold cells and delay cells draw 0.18 mW in all, and sizing moved 1.2's
  power by nothing that could be seen.

12.3 Registers behind the new gates
-----------------------------------

Every new gate opens only in a cycle that follows an edge at which one of
the inputs of its registers may have changed. In any other cycle those
inputs equal their values of the cycle before, so the combinational logic
in front of the registers gives the same D, which the registers loaded at
the edge before and still hold. The ungated registers of 1.1 would load that
same value again. The flags that hold the gates closed are cleared by
reset, so every gate is open at the first edge after reset, and every gated
register loads there, exactly as it does in 1.1. By induction over the cycles, each register of 1.3 holds in every
cycle the value that the register of the same name holds in 1.1, and the
ports and AXI reads see the same sequence. The new flag registers and gates
are the only added state.

=========================  =========================================  ==================================================
Registers                  Gate opens after an edge at which          Why their inputs are otherwise unchanged
=========================  =========================================  ==================================================
SRAM read registers        the SRAM port read (MEN with REN)          the kit's macro changes DOUT only at a read
Horner stage 1 data        a segment read register loaded, or         its only inputs are the two read registers,
                           data_upper or data_time changed            data_upper and data_time
Horner stage k data        stage k - 1's data was clocked             stage k - 1's data registers are its only inputs
Calibration stage 1 data   a port B read register loaded, a mode      its inputs are the coefficient words, the mode
                           buffer could load (mode_valid), the        buffers, data_electrode, and mode_value, which
                           electrode changed, or Horner stage 6       enters only while electrode 0 of a zone is
                           was clocked while data_electrode is 0      in stage 1
                           of a zone
Calibration stage 2 data   calibration stage 1's data was clocked     stage 1's data registers are its only inputs
=========================  =========================================  ==================================================

The macros' outputs change only at an edge that reads: the kit's model
loads its output register when MEN and REN are both high, and the wrappers
drive REN low during a write. The valid, zone, mode, loaded and channel tags
that travel with the data stay on the free clock. Like every gate of the
design, the new ones are sg13g2_slgcp_1 behind awg_clock_gate, with the
test enable on scan_en, so every gate is open in shift. In capture a gate
follows its flags as scanned in, so a gated register captures only where
the pattern opens its gate, and 1.1's capture responses do not carry over
to 1.3.

12.4 Spare cells
----------------

A later fix in metal only needs gates of the kinds that small logic
changes use, and a flop like the design's own. One group holds two
inverters (sg13g2_inv_2, which together also make a buffer), two NAND2, two
NOR2, an AND-OR-invert (sg13g2_a21oi_1), a MUX2 and a scan flop with reset
(sg13g2_sdfrbp_1). Its 21 inputs are tied through one tie-high and two
tie-low cells, since the cells' Liberty allows 8 loads on a net. The group
is one row of 12 abutted cells, 42.72 um wide and 161.5 um2 in area, of
which 139.7 um2 is logic. An XOR, which the design uses 2,085 times as
sg13g2_xnor2_1, takes the MUX2 and an inverter of a group, and an
OR-AND-invert takes three of its gates.

1 % of 1.1's 483,995 um2 of standard cells is 4,840 um2, or 30 groups. A
lattice of 200 um over the core has 45 points. Those on an SRAM, its halo
or a placement blockage take no group, which leaves 29 on the rows, so the
groups follow the rows' own density. 29 groups are 4,683 um2, 0.97 % of
1.1's cell area, with no cell more than about 310 um from a group. The
groups are made and fixed before global placement, found by query from the
rows and macros, and named spare_N_ROLE_INDEX. Their inputs sit on their
tie nets, their outputs stay open, and the flop's clock, data, scan input
and scan enable are tied low and its reset high, so the flops stay off the
scan chains and the clock trees. The tree and repairs must leave them as
they are, so the cells and tie nets are marked do-not-touch.

12.5 Floorplan and the tier window
----------------------------------

The outline, macro places, pins and power grid of 1.0 stay. Nothing
crosses the SRAMs of the second tier, so every net between the calibration
channel and the logic north of the tier passes either the window between
u_cal2 and u_cal3 or the channel west of u_cal2. In the product's first
layout with spares 197 nets had a route within 22 um of u_cal2's south-east
corner, and 124 of them only passed: AXI writes and reads of the
calibration port A, the mode values, clock, scan and reset nets among them.
Placement filled the window with calibration logic at 1.1's density of
60 %, and global routing of 1.2 and of the first 1.3 layouts ran out of
vertical tracks at the mouths, by one or two tracks, on 6 of 8 placement
seeds of 1.3.

The window and the mouths at u_cal2's south-east and u_cal3's south-west
corners therefore take partial placement blockages, set at 30 %, so that
the nets that pass keep the tracks that local pins and short nets would
take. On 8 placement seeds this took the runs that stop on an overflow from
6 to none, and the gcell layers with no track left at u_cal2's corner from
a median of 84 to 50 of 200. The placer keeps such a blockage empty rather
than at 30 %, and the rows just south of the mouth, between the two corner
blockages, fill to 99 % where 1.1 had 62 %. All 32 of u_cal2's port B read
registers then sit north of the tier, a median of 337 um from their pins
through repair buffers (1.1: 14 of 32, 173 um), which costs their paths
nothing at 8.680 ns. The rule of section 8 that read data is registered at
the pins with no logic between is thereby kept in the logic, not in the
placement. Metal2 and Metal4, the only layers that run north to south at
the mouths, stay full in most of their gcells, and Metal3 and Metal5 in a
few, so a later fix in metal finds no free vertical track there. The
corner report of the flow gives the use against capacity per layer at each
corner of the window after global routing.

12.6 Flow
---------

The product is built in its own folder from its own settings, which
override 1.0's, so that 1.0 to 1.2 rebuild unchanged. Placement buffers
nets to a slew of 0.75 ns before its timing is read, where Liberty alone
allows 2.5 ns, so that the placed report shows no path on a slow slew. The
placed stage spread still differs from the routed one, which the
specification limits, so the spread is judged after routing. The segment
SRAMs keep 1.1's clock advance of 0.50 ns, landed within 0.15 ns, since the
reads keep over 1.4 ns of setup at 8.680 ns anywhere from 0.35 to 0.65 ns. The ECO stage
routes again any net whose wiring the router's check faults. Each measure is
judged at global route with the flow's power report on the workload's
activity, in builds of the product with none, one, two and all three of the
power patches.

13. ENDED interrupt in metal
============================

Release 1.4 adds an interrupt source for the end of a zone's sequence, so
that a host need not poll ZONE_STATUS. It is a change in metal only on the
routed 1.3 database: the logic is made of 1.3's spare cells and of new
connections to existing pins on Metal1 to Metal5 and their vias, so that
the base masks of 1.3 are used again. Every cell of 1.3, fill included,
stays as and where it is. The function is given in the interface
specification, section 3.

==================================  ==========================  ==============================
Item                                1.3                         1.4
==================================  ==========================  ==============================
IRQ_STATUS [2], IRQ_ENABLE [2]      read 0, writes ignored      ENDED and its enable
Cells, places, fill, base layers    as built                    unchanged
Power on the workload, typical      24.01 mW                    26.8 mW or less
Clocks, modes, port budgets         as specified                unchanged
Everything else at the ports        as specified                cycle for cycle as 1.3
==================================  ==========================  ==============================

13.1 Logic
----------

The rise of an ended flag is seen where it is written. The ended flag of
zone z is loaded at edge 4 + z behind the zone's position clock gate, so it
goes from 0 to 1 at an edge where that gate's enable is high, the shared D
(zone_ended) is high and the flag's output is low. The OR of this over the
four zones starts a two-cycle event in the clk_core domain, like the early
and skip events, so that one clk_axi edge always samples it.

=======================  ========  ==========================================================
Register                 Clock     Next state
=======================  ========  ==========================================================
u_seq.ended_hold         clk_core  ended_rise
u_seq.ended_event        clk_core  ended_rise or ended_hold
u_axi.irq_status[2]      clk_axi   ended_event, or irq_status[2] and not a write of 1 to bit 2
u_axi.irq_enable[2]      clk_axi   write_data[2] at a write of IRQ_ENABLE with strobe 0,
                                   else irq_enable[2]
=======================  ========  ==========================================================

Two registers change. irq takes the OR of bit 2 of status and enable with
its old terms, and bit 2 of axi_rdata takes the two new bits at reads of
IRQ_STATUS and IRQ_ENABLE. The same change is an RTL patch applied after the
1.1 and power patches, and the final netlist must prove equal to that
patched RTL. The four new registers stay off the scan chains, as the
release's plan asks, although the spare flops could be stitched in metal.
Scan thereby loses 4 of 3,716 flops. Their outputs are unknown in capture,
so the new gates are observed only where they reach irq and axi_rdata[2]
with those outputs at 0, and irq's old term is observed only while the new
term is 0.

13.2 From netlist difference to spares
--------------------------------------

The patched RTL is synthesized as 1.3 was. A script compares that netlist
with 1.3's routed netlist register by register: registers that only the new
netlist has are added, and registers that read one of them, or whose next
state differs on random vectors, are changed. The cone of each added or
changed register is walked back from its D pin and cut at every net that
the routed netlist already carries with the same function over the same
support. Equality is proved by enumerating all values of that support
where it has 20 variables or fewer, and by a SAT proof of the two cones
beyond that. A net with 8 loads, the cells' Liberty limit, is not reused.
Registers that change without reading a new one are found on random
vectors only, so a change confined to one rare state could be missed there,
which the equivalence checks of the result would then show. The logic above the cut is mapped
onto the spare cells' own functions (inverter, NAND2, NOR2, AND-OR-invert
and MUX2), and the registers onto the spare flops.

The ECO stage then draws each cell of the patch to the pins that it joins
and to its neighbours in the patch, gives it the nearest free spare of its
kind, and moves each cell to a better spare over a few rounds. A new flop's
clock pin goes on the nearest leaf net of its domain's tree, one whose
loads are all clock pins of registers or clock gates and number fewer than
8, so that no branch that feeds buffers or an SRAM's advanced clock
changes. Its reset goes on the nearest net of its domain's synchronized
reset. The unused spares stay on their ties. The nets whose
pins change lose their wires and are routed again from an incremental
global route. A new path with less than 0.06 ns of hold at either corner in the
flow's extraction gets a pair of spare inverters ahead of its endpoint, in
up to three rounds, which keeps room for sign-off's extraction. No hand-written instance list or
coordinate enters.

The terms that the change reuses, found in 1.3's netlist by the script, are
given below. The net names are those of 1.3's routed netlist (record r12).

=========================================  ==============================================
Term of the change                         Net of 1.3 that carries it
=========================================  ==============================================
zone_ended, the ended flags' shared D      _16232_ (and2, D of the four ended flags)
position gate enables of zones 0 and 1     _01874_, _01876_ (nand3, inverted)
ended flags, zone_update, zone_index       the registers' outputs
IRQ_ENABLE write strobe and its inverse    _03162_, _03161_ (19-variable decode)
IRQ_STATUS clear strobe                    _03167_ (19-variable decode)
write_data[2]                              net10122 (a hold buffer on the register's net)
irq's old next state                       net7631 (a22oi over bits 1 and 0)
register decodes of the read data          _02049_ to _02299_ (2 to 16 variables)
read data of the other registers, bit 2    _01855_ (or4, 35 variables, proved by SAT)
=========================================  ==============================================

The irq term is the old next state ORed with bit 2, as planned. Bit 2 of the
read data is rebuilt from the register decodes of 1.3 and the register
outputs, since the new synthesis shares no net with the old OR tree of that
bit: the script finds no net of 1.3 equal to a net of that cone above the
decodes.

13.3 Set path and timing
------------------------

The rise is computed from the zone pipeline registers and the ended flags,
and ended_hold and ended_event load it at the edge that writes the flag.
ended_event crosses to the clk_axi domain as the early and skip events do:
the clocks are related and timed together, so the path from ended_event to
irq_status[2] has one clk_core period (8.680 ns) for setup and none for
hold, with the inter-clock uncertainty of the constraints. With the rising
edges aligned, a flag written at a clk_core edge that falls between clk_axi
edges is sampled 8.680 ns later, and one written at a common edge 17.360 ns
later, when ended_event, held for two cycles, is still high. irq follows
one clk_axi cycle after ENDED. The spare groups lie 200 um apart, so the
patch's nets run up to about 820 um. The worst new path, from
u_seq.queue_held[2] through the rebuilt read data to axi_rdata[2], keeps
more than 1.2 ns of setup at the slow corner. Hold is short where a new
flop feeds another through one or two gates in neighbouring groups, and
depends on where each new flop's clock is taken from the tree. On a leaf of
the common depth no new path needs a delay pair, while a shallow leaf had
put ended_hold 0.27 ns ahead of ended_event and taken one. Record r12 gives
the runs, and record r13 each path's slack at sign-off.

13.4 Resets
-----------

The interface specification gives each case at the ports (section 3).

=======================================  =========================================================
Case                                     Outcome
=======================================  =========================================================
Core reset in mid-sequence               the ended flags, ended_hold and ended_event clear just
                                         after the second clk_core edge that samples rst_core_n
                                         low, or the fourth from release 1.9 (section 2.2). ENDED
                                         is not set, and keeps its value
End close to a core reset                set if the clk_axi edge that samples it comes before the
                                         core domain enters reset, lost otherwise
AXI reset in mid-traffic                 ENDED and IRQ_ENABLE [2] clear with the other bits, and
                                         irq falls
End close to an AXI release              set only by a clk_axi edge at which the AXI domain's
                                         registers load again
First access after either reset          as for 1.3's registers
=======================================  =========================================================

13.5 Masks
----------

Only Metal1 to Metal5 and Via1 to Via4 may differ from 1.3, nine masks,
which is the mask count of the revision. A script compares the 1.3 and 1.4
GDS layer by layer and cell by cell, and fails where a base layer or any
mask outside those nine differs.

14. Four-mode derivative
========================

The derivative (release 1.5) is the block at MODES = 4, for traps with four
modes per zone. Its function is release 1.4's, with the 1.1 counters, the 1.3
clock gates and the ENDED interrupt, built anew from synthesis of the same
sources at MODES = 4. It has four multipliers in the calibration stage, two
calibration SRAMs (u_cal0 and u_cal1, modes 2i and 2i + 1) and five SRAMs in
all, on a smaller die. The table compares it with release 1.4.

=====================================  ========================  ===========================
Item                                   1.4                       Derivative
=====================================  ========================  ===========================
MODES, calibration SRAMs, SRAMs        7, 4, 7                   4, 2, 5
Latency, strobe to zone 0's code       20 cycles                 17 cycles (13 + MODES)
Segment and calibration reads a frame  28, 128                   16, 64
Macro area                             734,760 um2               542,227 um2
Die                                    1,893.12 x 1,183.14 um    1,675.20 x 1,047.06 um
Power on the workload, typical         24.05 mW                  26.8 mW or less (16.8 est.)
Clocks, modes, budgets, port names     as 1.0                    unchanged
Pin sides and order on each edge       as 1.0                    unchanged
Scan                                   ENDED flops off chains    every flop on a chain
Spare cells                            29 groups                 22 groups, 1 % of cells
=====================================  ========================  ===========================

The power goal is the block's budget on the chip, on the derivative's own
workload over the whole run. The estimate, 16.8 mW at the typical corner,
comes from the workload's activity on the synthesized netlist with the
wires of global routing (make m4-stage-power, run r15). The segment and
calibration SRAMs read 80 words a frame instead of 156.

What software sees differently is CONFIG (MODES = 4, two macros), the
segment layout (base + segment x 4 + mode), the calibration words of modes
0 to 3 only, and the latency. The awg interface gives the details.

14.1 Size
---------

The derivative's netlist, synthesized at the slow corner from the patched
sources at MODES = 4 (make m4-synth), first had 18,728 cells, 17,733 of
them logic, against 18,567 and 17,606 at MODES = 4 in run r02. The
difference is the 1.1 counters, the 1.3 clock gates and the ENDED logic.
The die follows from 53 % starting utilization at 1.6:1 on that netlist.
With the stage cut and the synthesis margin of section 14.5 the netlist
has 18,686 cells, 17,732 of them logic, and starts at 52.89 % on the same
core.

=====================================  ==================
Item                                   Value
=====================================  ==================
Standard cells after synthesis         304,797 um2
Scan flops swapped in (3,321)          +48,205 um2
Macros (2 x 512x64, 256x32, 2 x 2P)    542,227 um2
Core at 53 %                           1,689,100 um2
Core (3,440 sites x 271 rows)          1,651.20 x 1,024.38 um
Die                                    1,675.20 x 1,047.06 um
Die area                               1,754,035 um2
Starting utilization                   52.93 %
=====================================  ==================

The core margins are release 1.0's, and the die is 78.3 % of 1.0's
2,239,826 um2. From the derivative's RTL freeze the die and core are fixed
figures of its settings, and its floorplan stops when a netlist leaves the
band of 51 to 55 %.

14.2 Floorplan
--------------

The rows of release 1.0 do not fit the smaller core. Two segment SRAMs
(784.48 x 191.34 um) side by side on the north edge leave 82 um between
them, where the 121 north pins at 0.96 um and two 15 um keep-outs need 146
um. The south row of 1.0 (a turned u_desc, 40 um of rows between the
keep-outs of u_desc and u_cal0, both calibration SRAMs of 702.83 x 136.97
um and the 60 um DAC window between the macros) needs 1,654 um of a core
1,651 um wide.

The derivative's floorplan follows the data flow instead. u_seg0 (R0) sits
on the north edge in the north-east corner, with u_seg1 mirrored (MX) below
it, so that both pin edges face a channel of 101 um between them, where the
segment read registers and the Horner stages sit. The pair stands 40 um
from the core's east edge, so that the channel opens at both ends. u_desc (R0, pins facing
south) takes the north-west corner, above the sequencer and the timestamp
pins. The AXI pins use the north window of 380 um between the keep-outs of
u_desc and u_seg0, placed so that the clock pins lie within 5 % of the
die's width from its centre. u_cal0 and u_cal1 form the south row (MX, pins
facing north) on either side of the 60 um DAC window, 11 um west of the
centre, where the window's short rows begin on a VSS strap and end on a
VDD strap, as in 1.0. The band
from the south row to u_seg1 (148 to 552 um) is free of macros from edge to
edge. On the west edge it holds the timestamp and scan inputs at a pitch of
1.26 um (three Metal3 tracks) from 163 to 235 um, and the event bus above
them from 238 to 520 um at 2.94 um, bit i at the same height on both edges.
The calibration logic sits in the lower part of the band along the pin
edges of u_cal0 and u_cal1, and the mode values come down to it from the
Horner stages.

The wires that cross each channel set its size. The segment channel carries
the 128 read data bits of both SRAMs into their registers at the pins, the
two address and control groups, and the mode values that leave for the
south. The north window carries the 121 AXI, clock, reset and test pins and
the AXI paths to the segment SRAMs (about 80 wires) and to u_desc. The band
carries the event bus (97 wires), the timestamp (49), the zone state from
the sequencer to the interpolator (about 36 wires), and the mode values to
the calibration (24 wires).

Two arrangements were placed and routed globally (run r15). With the
segment SRAMs in the north-west corner and u_desc in the north-east, the
descriptor read crossed about 2 mm to the sequencer, and global routing
left one gcell edge over capacity in the sequencer's queue compares, where
the band also carries the event bus west to east. With the segment SRAMs in
the north-east corner, the layout routes with no overflow and the descriptor
path is short, while the zone state and the segment requests cross the
block instead. The table gives the worst setup slack of each SRAM's paths at
placement.

====================================  ===========  ===========
Path, placed setup slack (ns)         SRAMs west   SRAMs east
====================================  ===========  ===========
Into u_desc                           3.282        4.018
Out of u_desc's read registers        2.928        3.065
Into the segment SRAMs                2.037        2.080
Out of the segment read registers     3.514        2.422
Global route overflow (edges)         1            0
====================================  ===========  ===========

The descriptor's address and enables come from registers in the sequencer,
and its read data is registered at the SRAM's pins, so each wire lies in a
cycle of its own.

Over the SRAMs only Metal5 is open, and it carries the macro grid, as in
1.0. The grid is 1.0's and is drawn by query on the new die: Metal1 rails,
Metal5 straps over the SRAMs, and TopMetal1 straps 4 um wide in VDD and VSS
pairs at a 60 um pitch (27 VDD and 28 VSS straps), which are the block's
supply pins. The chip's feed points on them are in the derivative's own
supply file. The static drop is judged by sign-off against the limit of 2
% per rail, and by the project against its own share of 1 %.

14.3 Spare cells
----------------

The 200 um lattice of release 1.3 puts 22 groups of 161.5 um2 on rows
outside the SRAMs and their halos, 3,553 um2 or 1.0 % of the area of the
derivative's 353,002 um2 of cells after scan. The spares are placed after
the floorplan and are not counted in its starting utilization. With them it
would be 53.14 %. The groups are placed by query and fixed
before global placement, as in 1.3.

14.4 Stage cut
--------------

With four products the calibration sum reduces 9 rows instead of 15, two
carry-save levels fewer. At the first placement of the derivative (run
r15) calibration stage 2 had 3.974 ns of setup slack against 1.802 ns for
the tightest stage, u_interp stage 2, a spread of 2.172 ns against the
limit of 1.3 ns.

The derivative's RTL patch moves work from stage 3 into stage 2. Stage 2
now adds the 14 fraction bits and the low six bits of the upper sum, a
21-bit add whose carry out is registered, beside the tie flag and the
upper 14 bits in carry-save. Stage 3 adds those 14 bits with the carry,
takes the tie away from zero (the increment reaches the upper bits only
when the low six are all ones), saturates and inverts the MSB. The three
stages, their register names and the 17-cycle latency stay, and the
function is bit for bit that of 1.4. Splits of 1 to 15 bits were tried,
and six gave the closest calibration stages at synthesis, placement and
route. The table gives each calibration stage's routed setup slack before
and after the cut (runs r15 and r16).

=========  ==========  ==========
Stage      Before      After
=========  ==========  ==========
calib 1    2.588 ns    2.817 ns
calib 2    3.771 ns    2.488 ns
calib 3    2.182 ns    2.432 ns
=========  ==========  ==========

14.5 Layout settings
--------------------

The derivative takes the product's settings (flow/lowpower.tcl) and its
own, in m4/settings.tcl. Besides the floorplan, three of them follow from
the stage spread, since with the cut the interpolator's own stages set it
(record r16). Repair after the clock tree aims at 1.9 ns of setup instead
of 0.05 ns, which speeds the weak cells on long wires of u_interp stage 1.
Synthesis gives the compound adds 2.0 ns of margin instead of 1.5, for the
forty-cell compound add of u_interp stage 2, which repair does not
restructure. Global placement packs to a density of 0.50 instead of 0.60,
since the cells fill only 36 % of the free area and the denser packing
overflowed two gcell edges in the band. The repairs after the tree and at
global route hold the placement's slew limit of 0.75 ns, which a weak cell
on a long net of stage 1 broke after global routing. The routed
derivative's stages lie from 2.432 to 3.105 ns, a spread of 0.673 ns.

15. Scan test
=============

Each part in production (the product, the 144 MHz grade and the derivative)
is tested for stuck-at faults through its eight scan chains. Release 1.6
adds a timed capture mode, a simulation of the protocol on each part's
final netlist, and a pattern set with its measured coverage. The layouts of
the grade and the derivative stay as released. The product misses capture
hold on one scan enable of release 1.4, which a change in metal mends
(section 15.2).

15.1 Protocol
-------------

The tester runs both clocks at 25 MHz (40 ns) with rising edges aligned and
holds test_mode at 1 throughout. Every tester input, scan_en and the resets
included, changes 0 to 16 ns after a clock edge, and outputs are strobed
before the next edge. The table gives the steps of one pattern set.

===========  ============================  =======  ============  ======================
Step         Tester cycles                 scan_en  Resets        Clocks
===========  ============================  =======  ============  ======================
Reset        once, at the start            1        pulsed low    stopped
Load         L, the longest chain          1        high          one edge a cycle
Capture      1                             0        high          one edge on both
Unload       L, overlapping the next load  1        high          one edge a cycle
===========  ============================  =======  ============  ======================

Chains shorter than L take leading filler bits in the load, so the last bit
shifted in lands in each chain's first flop. In each unload cycle scan_out
is strobed before the edge. In the capture cycle every output port is
strobed before the edge, after the pattern's port values are applied. A
pattern may give two capture edges or pulse a reset in place of the edge.
Clock gates follow their enables as loaded, so a register behind a closed
gate keeps its value.

15.2 Capture timing
-------------------

Mode capture has constraints of its own (awg_capture.sdc): both clocks at
40 ns, test_mode at 1 by case analysis, and scan_en free with the tester's
0 to 16 ns, so its paths to the SCE pins of every flop and clock gate are
timed for setup and hold at both corners. No other mode times them, since
func holds scan_en at 0 and shift at 1. Shift, like capture, times both
clocks at one period of 40 ns. The resets keep shift's bound
through the bypass, 16 ns from the port to every reset pin, which leaves a
release 8 ns ahead of the next edge. Their hold check is dropped, since a
reset pulse replaces the clock edge of its tester cycle. The locked capture
limits follow each part's own limits in its configuration.

scan_en is timed against clk_core, so a path to a clk_axi flop carries the
0.35 ns hold uncertainty between the clocks. The short branches of the
scan_en tree that reach the clk_axi domain set the worst hold of every
part.

15.3 SRAMs in test
------------------

The macros are clocked in shift and capture, and their ports follow the
loaded registers. The kit's models are optimistic for test: a two-port
macro returns the old word when both ports use one word at one edge, and an
access with an unknown enable or address is ignored. The capture and fault
simulations therefore wrap every macro model with three rules.

* A same-word access by both ports of a two-port macro at one edge makes
  the read data unknown.
* An access with an unknown enable or address makes the read data unknown.
* A write with an unknown enable or address makes the whole array unknown.

Arrays start unknown. A fault that only an SRAM can excite or observe is
untestable in a one-edge pattern.

15.4 Faults and classes
-----------------------

The faults are stuck-at 0 and stuck-at 1 at every pin of every standard cell
of a part's final netlist, clock pins, clock gates, tie cells, the scan_en
tree, reset pins and flops off the chains included. Fill, tap, decap and
antenna cells are left out. Faults are not collapsed. Spare cells whose
outputs drive nothing are listed as unused.

The whole pattern set is simulated as one sequence that begins with the
reset pulse, and each faulty machine keeps its state from pattern to
pattern, so a stuck clock leaves its flops at their reset value. A fault is
detected where the faulty and fault-free runs differ, with both values
known, at a scan_out strobe of an unload or at an output port strobe of a
capture cycle. Each sampled fault is classed in this order.

==============================  ================================================
Class                           Rule
==============================  ================================================
Detected                        as above
Untestable in this test         excited or observed only through an SRAM, or only
                                with test_mode or scan_en at a value that the
                                protocol never gives
Redundant                       proved undetectable with every SRAM input
                                observed, every SRAM output free, and test_mode
                                and scan_en free
Undetected                      all others, aborted runs and undecided proofs
                                included
==============================  ================================================

Test coverage is the detected faults over the sample less its unused and
redundant faults, and fault coverage is the detected faults over the whole
sample.

A spare cell counts as unused when its outputs drive nothing but other
unused spares, so the tie cells of an unused spare group are unused too,
and the spares that release 1.4 connected are not.

15.5 Sample and pass rule
-------------------------

Each part's pattern set is generated and written before its sample is
drawn, and the generator never reads the sample. The fault list is sorted
by instance name, then pin name, then stuck value, all as byte strings.
The sample is exactly 2,000 faults of that list, drawn without replacement
by a partial Fisher-Yates shuffle of the list's indexes driven by the
64-bit Mersenne Twister (mt19937_64) with seed 62017. Each step draws a
number below the largest multiple of the remaining count and rejects
the rest, so every index is equally likely. The same seed serves every
part.

A part meets its target when the lower end of the 95 % Wilson score
interval of its test coverage is at least 95 %. With n faults in the
sample less its unused and redundant faults, p the test coverage and
z = 1.96, the lower end is
(p + z²/2n - z·sqrt(p(1 - p)/n + z²/4n²)) / (1 + z²/n).
At n = 1,960 the bar is met from a measured coverage of about 96 %.

16. Deep-memory derivative
==========================

The deep-memory derivative (release 1.7) is the product's function with
twice the segment memory and twice the descriptor memory, for traps with
longer transport sequences. It is release 1.4's function, with the 1.1
counters, the 1.3 clock gates and the ENDED interrupt at MODES = 7, built
as a new layout from synthesis of the same sources with the derivative's
own patch. Its clocks, modes, port budgets, port names, pin sides and pin
order are the product's. The table compares it with the product.

=====================================  ==========================  ==========================
Item                                   Product (1.4, 1.6)          Deep-memory derivative
=====================================  ==========================  ==========================
Segments, SRAMs                        1,024 in two 512x64         2,048 in two 1024x64
Descriptors, SRAM                      256 in one 256x32           512 in one 512x32
Calibration SRAMs                      four 2P 256x32, 8 sets      unchanged
Macro area                             734,760 um2                 992,684 um2
Segment read, clock to output (slow)   6.42 to 6.73 ns             7.27 to 7.58 ns
Descriptor read, clock to output       5.13 to 5.44 ns             6.38 to 6.69 ns
Segment read energy (typical)          68.9 pJ                     91.8 pJ
Segment number, primitive number       10 bits, 8 bits             11 bits, 9 bits
Latency, strobe to zone 0's code       20 cycles                   20 cycles
Scan                                   ENDED flops off chains      every flop on a chain
=====================================  ==========================  ==========================

16.1 Function
-------------

A segment number and its address have 11 bits, and a primitive number 9
bits, in the queue entries, the splice, the descriptor read and the
segment address. u_seg0 holds segments 0 to 1,023 and u_seg1 segments
1,024 to 2,047, split on bit 10 of the segment number.

The descriptor stays one 32-bit word with the fields of section 4.4. Its
base counts pairs of segments, so mode m of zone z reads segment
(2 x base + seg x MODES + m) modulo 2,048. A base of 10 bits reaches
every even segment. A second descriptor word would need a 1024x32 or
512x64 macro, a window of 4 KiB and a second read in each splice, which
moves zone 0's state to edge 5 and the latency to 21 cycles, and the
larger macro takes the die past its goal at the low end of the
floorplan band.

Bit 8 of a pushed primitive number is PUSH [26], and the zone stays at
[25:24], so a product write that pushes primitives 0 to 255 keeps its
meaning. The descriptor window grows to 0x1000 to 0x17FC and the segment
window to 0x4000 to 0x7FFC. CONFIG [27:24] reads 1, where earlier parts
read 0. The awg interface gives what software sees.

16.2 Size
---------

The derivative's netlist, synthesized at the slow corner from the patched
sources (make deep-synth), first had 23,176 cells, 22,050 of them logic,
against the product's 23,094. The die follows from 53 % starting
utilization at 1.6:1 on that netlist, with the core margins of release
1.0 (record r21).

=====================================  ==========================
Item                                   Value
=====================================  ==========================
Standard cells after synthesis         365,034 um2
Scan flops swapped in (3,742)          +54,316 um2
Macros (2 x 1024x64, 512x32, 4 x 2P)   992,679 um2
Core at 53 %                           2,664,204 um2
Core (4,310 sites x 340 rows)          2,068.80 x 1,285.20 um
Die                                    2,092.80 x 1,307.88 um
Die area                               2,737,131 um2
Starting utilization                   53.11 %
=====================================  ==========================

The die is under the goal of 2,860,000 um2. With the synthesis margins of
section 16.5 the netlist has 23,253 cells and starts at 53.12 % on the
same core. From here the die and core are fixed figures of the
derivative's settings, and its floorplan stops when a netlist leaves the
band of 51 to 55 %.

16.3 Floorplan
--------------

The derivative keeps the product's arrangement (section 12.5) on the
larger die. The segment SRAMs stand in the north corners with their pins
facing south onto the Horner stages, and the north window between them
(500 um) takes the 121 north pins and, below them, the AXI slave. The
calibration SRAMs form the south row and the second tier, and u_desc is
turned in the south-west corner with its pins facing east toward the
sequencer. The DAC window lies between u_cal0 and u_cal1 on the south
edge, moved to the nearest pair of TopMetal1 straps, since with the window
centred no VDD strap crosses its short rows on this die. The band between
the second tier and the north row (522 to 945 um) is free of macros from
edge to edge and carries the event bus from west to east at 4.20 um, bit
i at the same height on both edges.

The wires that cross each channel set its size. The north window carries
the AXI slave's 189 wires to the sequencer, 83 to the segment SRAMs and
184 to the calibration. The band carries the event bus (97 wires across
the die), the timestamp (49), the sequencer's requests from the AXI slave
(189) and the zone state from the sequencer to the interpolator (37),
about 370 of its 1,070 Metal3 tracks. The tier window (341 um) carries
the mode values (24 wires) and the calibration's AXI port (184).

Two arrangements were placed and routed globally (record r21). With
u_desc at the west end of the second tier, the tier window narrows to
216 um, calibration stage 1 falls behind it and the stage spread at
global routing is 1.77 ns. The table gives the figures of both at the
product's advance of 0.50 ns.

====================================  =============  =============
Figure (ns)                           u_desc turned  u_desc in tier
====================================  =============  =============
Placed segment read                   0.315          0.313
Placed segment SRAM inputs            1.544          1.029
Placed descriptor read                1.210          0.849
Placed descriptor inputs              3.532          3.839
Setup at global routing               +0.791         +0.815
Stage spread at global routing        1.073          1.772
Global route overflow (edges)         0              0
====================================  =============  =============

Over the SRAMs only Metal5 is open, and it carries the macro grid. The
grid is the product's, drawn by query on the new die, with 34 VDD and 35
VSS TopMetal1 straps at a 60 um pitch, which are the block's supply pins.
The chip's feed points on them are in the derivative's own supply file.

16.4 SRAM paths
---------------

The 1024x64 read of 7.27 to 7.58 ns is the tightest path, so the segment
SRAMs' clock pins are taken ahead of the clk_core register mean. The
advance is paid by the SRAM inputs' setup at the slow corner and by the
read's hold at the fast corner. The table gives the three classes after
the clock tree at the first placement (record r21).

=======  ===================  ===================  =================
Advance  Segment read setup   Segment input setup  Read hold, fast
=======  ===================  ===================  =================
0.50     0.739 ns             1.147 ns             2.319 ns
0.65     1.003 ns             1.199 ns             2.185 ns
0.80     1.144 ns             1.375 ns             2.136 ns
=======  ===================  ===================  =================

The advance is 0.65 ns. At 0.80 ns the tree could reach u_seg1's clock pin
only from a trunk net with a slew of 0.26 ns. The descriptor read of 6.38
to 6.69 ns keeps about 1.4 ns without an advance, since its data is
registered at the SRAM's pins and its address and enables leave registers
of the sequencer. The kit gives no minimum cycle time for the 1024x64 and
512x32 macros, so an access every cycle at 8.680 ns rests on the kit's
Liberty alone, as the grade's does.

16.5 Layout settings
--------------------

The derivative takes the product's settings (flow/lowpower.tcl) and its
own, in deep/settings.tcl. Besides the floorplan and the advance, three
follow from the stage spread (record r22). Synthesis gives the compound
adds 2.0 ns of margin instead of 1.5, and gives it also to the carry and
tie registers of calibration stage 2, whose 14-bit low add had been built
as a ripple chain. Repair after the tree aims at 1.9 ns, which speeds the
weak cells on long wires of the carry-save stages, and the repairs after
the tree and at global route hold the placement's slew limit of 0.75 ns.
The routed stages lie from 2.513 to 3.271 ns, a spread of 0.758 ns, and
0.921 ns on a second placement seed.

The spare cells are 27 groups on a lattice of 230 um, 4,361 um2 or 1.04 %
of the derivative's 419,350 um2 of cells after scan, placed by query and
fixed before global placement. They are not counted in the starting
utilization.

16.6 Power
----------

The power goal is the block's budget on the chip, 26.8 mW, on the
derivative's workload over the whole run at the typical corner. That
workload is the product's frames in the same cycles (150 frames in 11,319
cycles, frames in 42.4 % of them), with segment and descriptor numbers
spread over both whole memories. Each 1024x64 read costs 91.8 pJ against
68.9 pJ in the 512x64, 28 reads a frame. Sign-off reads 25.49 mW on the
workload (record r23), against the product's 24.05 mW.

The frames run of the same record (make deep-frames-power) reads 37.60 mW,
a figure without a target, averaged over the whole run like the workload.
The first 3,035 of its 11,303 cycles are set-up, and the DAC bus is valid
from cycle 3,055 to 11,214, so frames fill 72.2 % of its cycles. Taken as
linear in the frame share between the two runs, the budget holds up to a
share of about 46 %, and back-to-back frames are estimated at about 49 mW.
The awg integration notes, section 6.1, give the derivation.

17. Core accesses near a core reset
===================================

Up to release 1.8 the AXI slave raised the readies of a queue, descriptor
or segment access on the core reset net one clk_axi edge before the
handshake. A core reset whose first sampling edge F fell just before that
edge still let the handshake through, one or two clk_core cycles after
the core domain had entered reset, and the access then ended with
SLVERR. Release 1.9 mends this on the four parts in production.

17.1 Logic
----------

The decision needs the core domain's reset state at the handshake edge
one clk_axi edge ahead of it. The synchronizer's second flop is the first
signal that the sign-off crossings check lets logic read, so the core
domain takes its reset from two more flops behind it (section 2.2), and
the slave decides a core access on the synchronizer's output. The path
from stage2_reset_n to the slave's registers is a clk_core to clk_axi
transfer of one clk_core period, as every other.

In test mode both synchronizers and the delay flops are bypassed, so the
pin can fall between the decision and the handshake. The three readies
are then gated with the pin for a core access, which one register of the
slave records at the decision, and the slave goes back to idle without a
handshake. The gate is off while test_mode is 0.

The change adds the two delay flops, the access register and the gates of
the decision and of the test-mode gate. It changes no port or register of
the interface, and no timing other than the edges of section 2.2.

17.2 Layout
-----------

Each part is laid out anew from synthesis of its 1.9 sources on its own
floorplan, die and pins, which stay as in its previous release. The
routed stage balance is a failing step of each part's checks. Five settings
came from the first layouts (record r26):

* Capture hold is repaired at global route and in the ECO stage, with
  scan_en free. The product missed it by 0.034 ns from scan_en to
  u_axi_reset's first flop, the pin that release 1.6 mended in metal.
* The product takes the deep-memory derivative's synthesis margins,
  since its routed stage spread was 1.825 ns.
* The grade takes the product's window and corner blockages, since one
  gcell edge was a track over in its tier window.
* The product and the deep-memory derivative each take one corner
  blockage more, at the north mouth of the tier window and of the channel
  west of u_cal2, where one gcell edge was a track over.
* The product and the grade take an SRAM clock advance tolerance of
  0.20 ns, since their trees offered no tap nearer than 0.169 and 0.175
  ns to one advance.

In shift and capture the path from rst_core_n through the gate to the
readies is bounded at 24 ns: the reset's 16 ns and the 8 ns that the 40 ns
cycle leaves between the input and output budgets.
