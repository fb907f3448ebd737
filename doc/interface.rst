========================================
awg electrode waveform engine: interface
========================================

1. Ports
========

Every port is synchronous to the clock named in the next table, except the
two resets. The external delays are the specification's budgets.

================  =====  ======  ========  ========  ================================================
Port              Dir    Width   Clock     Edge      Function
================  =====  ======  ========  ========  ================================================
clk_core          in     1                 north     115.2 MHz core clock
clk_axi           in     1                 north     57.6 MHz, divided from clk_core, edges aligned
rst_core_n        in     1       async     north     core domain reset, active low
rst_axi_n         in     1       async     north     AXI domain reset, active low
ts_value          in     48      clk_core  west      timestamp, sampled with the strobe
ts_strobe         in     1       clk_core  west      frame strobe, one cycle per frame
evt_in_data       in     96      clk_core  west      event bus from the pulse sequencer
evt_in_valid      in     1       clk_core  west      event bus valid
evt_out_data      out    96      clk_core  east      event bus to the modulator drivers
evt_out_valid     out    1       clk_core  east      event bus valid
dac_code          out    16      clk_core  south     electrode code, offset binary
dac_channel       out    5       clk_core  south     electrode number of dac_code
dac_valid         out    1       clk_core  south     code valid
axi_*             both   (AXI)   clk_axi   north     AXI4-Lite slave, 16-bit address, 32-bit data
irq               out    1       clk_axi   north     interrupt, level, active high
scan_en           in     1       both      north     scan enable, 0 in mode func
test_mode         in     1       both      north     test mode, 0 in mode func
scan_in           in     8       both      west      scan chain inputs
scan_out          out    8       both      east      scan chain outputs
================  =====  ======  ========  ========  ================================================

The AXI4-Lite ports are axi_awaddr[15:0], axi_awvalid, axi_awready,
axi_wdata[31:0], axi_wstrb[3:0], axi_wvalid, axi_wready, axi_bresp[1:0],
axi_bvalid, axi_bready, axi_araddr[15:0], axi_arvalid, axi_arready,
axi_rdata[31:0], axi_rresp[1:0], axi_rvalid and axi_rready.

The frame timing, the DAC bus and the event bus are given in the awg
specification, sections 3 and 7.

2. AXI4-Lite slave
==================

The slave serves one transaction at a time. It accepts a write when
axi_awvalid and axi_wvalid are both high, raising axi_awready and axi_wready
together for one cycle, and a read when axi_arvalid is high. When a write and
a read are both waiting in an idle cycle, the write is served first. A write
is waiting once axi_awvalid and axi_wvalid are both high, so a write whose
data comes after its address lets a waiting read go first. The response is
held on axi_bvalid or axi_rvalid until the master takes it, and the next
transaction is accepted only after that. Address bits 1:0 are ignored. A
write that stalls because the core domain is in reset does not hold back a
read.

Responses are OKAY (0b00) or SLVERR (0b10). An address outside the map below
gives SLVERR, and a read of it returns 0. Such an access is answered from the
clk_axi domain within 4 clk_axi cycles. Memories and read-write registers
take each byte lane that axi_wstrb enables. A write with a partial or empty
axi_wstrb to PUSH, QUEUE_COMMIT or CAL_SELECT gives SLVERR and does nothing.
A write to a read-only register answers OKAY and changes nothing.

Registers answer within 4 clk_axi cycles and calibration accesses within 5,
counted from the first clk_axi edge at which the request is offered to an
idle slave. A PUSH or QUEUE_COMMIT write and a descriptor or segment access
are requests to the core domain. Counted from the same edge, each completes
within 16 clk_axi cycles once the core is out of reset.

3. Address map
==============

The next table lists the registers. Access RW is read-write, RO read-only, WO
write-only (reads return 0), and W1C write one to clear. The domain is where
the register lives. Bits that the tables do not name read 0 and are ignored
on writes.

=======  ===============  ======  ========  ==========================================================
Offset   Name             Access  Domain    Contents
=======  ===============  ======  ========  ==========================================================
0x0000   ID               RO      clk_axi   0x41574701
0x0004   CONFIG           RO      clk_axi   [3:0] MODES, [7:4] calibration macros, [15:8] 32, [23:16] 4,
                                            [31:24] 0
0x0008   IRQ_STATUS       W1C     clk_axi   [0] EARLY, [1] SKIP, [2] ENDED (from release 1.4)
0x000C   IRQ_ENABLE       RW      clk_axi   [2:0] enables of IRQ_STATUS bits ([2] from release 1.4)
0x0010   EARLY_COUNT      RO      clk_core  [15:0] strobes dropped since core reset, saturating
0x0014   SKIP_COUNT       RO      clk_core  [15:0] entries skipped since core reset, saturating
0x0018   CAL_SELECT       RW      both      write [2:0] set to switch to; read [2:0] active set,
                                            [8] switch pending, which clears one clk_axi edge
                                            after [2:0] shows the new set, [14:12] last
                                            requested set
0x001C   QUEUE_STATUS     RO      clk_core  byte z: [2:0] entries held by zone z, [6:4] committed
0x0020   QUEUE_COMMIT     WO      clk_core  [3:0] zone mask
0x0024   PUSH_START_LO    RW      clk_axi   start time bits 31:0 of every later push, held until
                                            written
0x0028   PUSH             WO      clk_core  [15:0] start time bits 47:32, [23:16] primitive, [25:24] zone
0x002C   ZONE_STATUS      RO      clk_core  [3:0] loaded flags, [7:4] ended flags
=======  ===============  ======  ========  ==========================================================

A read of CAL_SELECT in the clk_axi cycle between those two changes returns
the new set in [2:0] with [8] still 1.

EARLY_COUNT and SKIP_COUNT saturate from release 1.1. Each stops at 0xFFFF,
also when one frame would skip past it, and holds there until core reset.
In release 1.0 both wrapped to 0. The IRQ_STATUS bits are set by every event
in both releases.

irq is high while any bit of IRQ_STATUS and IRQ_ENABLE is set in both, one
clk_axi cycle after the bits change. IRQ_STATUS bits are set by the core's
events (sections 3.1 and 4.3 of the specification) and stay set until cleared.
An event and a clear of the same bit in the same cycle leave the bit set.

ENDED (IRQ_STATUS [2]) and its enable (IRQ_ENABLE [2]) exist from release
1.4. ENDED is set when the ended flag of any zone (ZONE_STATUS [7:4]) goes
from 0 to 1, and stays set until a write of 1 to bit 2 of IRQ_STATUS with
axi_wstrb[0] high clears it. The ended flag of zone z is written at edge 4 +
z of a frame (section 4.5 of the specification). ENDED is set by the first
clk_axi rising edge after that clk_core edge, which is one clk_core cycle
later when the edge falls between clk_axi rising edges and two when it
falls on one. A read of IRQ_STATUS whose axi_rvalid rises at a later
clk_axi edge returns the bit set, unless a clear took effect in between,
and irq rises one clk_axi cycle after ENDED if IRQ_ENABLE [2] is set. Each
zone's end sets ENDED at its own clk_axi edge, so the ends of several zones
in one frame may set it at more than one edge (zones 0 and 3 are four
clk_core cycles apart), and a clear that takes effect between two of them
is followed by a new set. An end while ENDED is set leaves it set.

rst_core_n acts through a two-flop synchronizer and two delay flops, and
rst_axi_n through a two-flop synchronizer (section 2.2 of the
specification). Edge numbers near a core reset count clk_core edges, and a
clk_axi edge takes the number of the clk_core edge that it falls on. Let F be the first clk_core edge that samples
rst_core_n low and R the first that samples it high again. The core domain
enters reset just after edge F + 3, which clears the ended flags and does
not set ENDED, and leaves reset just after edge R + 3. An end written at
edge E sets ENDED if F is E - 1 or later, or if F is E - 2 and E + 1 is a
clk_axi edge, and is lost otherwise. The end is therefore lost when the
clk_axi edge that would set ENDED comes after edge F + 3.

In releases 1.0 to 1.8 the core domain enters reset just after edge F + 1
and leaves it just after edge R + 1. In releases 1.4 to 1.8 an end written
at edge E therefore sets ENDED if F is E + 1 or later, or if F is E and
E + 1 is a clk_axi edge, and is lost otherwise.

An AXI reset clears ENDED and IRQ_ENABLE [2] with the other bits. Let G be
the first clk_axi edge that samples rst_axi_n high, counted in clk_axi
edges. An end sets ENDED only where its clk_axi edge is G + 2 or later. A
reset pin that changes within the setup window of an edge may be sampled at
that edge or the next, and the outcome of either is allowed.

EARLY and SKIP are set in the same way as ENDED, resets included, with the
edge after the one that drops the strobe (EARLY) or edge 2 of the frame
(SKIP) in place of the end's edge.

In releases 1.0 to 1.3 bit 2 of both registers reads 0 and ignores writes,
so software tells release 1.4 apart by writing 1 to IRQ_ENABLE [2] and
reading it back. ENDED is set by an end whether or not it is enabled, so
the probe first writes 1 to bit 2 of IRQ_STATUS, then sets IRQ_ENABLE [2],
reads it back and restores the enable, which keeps irq from rising for an
end that came before the probe.

The memories follow the registers.

===============  ===========================  ===================================================
Offset           Memory                       Word
===============  ===========================  ===================================================
0x1000 + 4p      descriptor p (0 to 255)      base [9:0], count [15:10], step [31:16]
0x4000 + 8s      segment s (0 to 1,023), low  c1 [31:16], c0 [15:0]
0x4004 + 8s      segment s, high              c3 [31:16], c2 [15:0]
0x8000 + 0x400i  calibration macro i, word a  K of mode 2i + 1 [31:16], mode 2i [15:0];
+ 4a                                          a = set x 32 + electrode
===============  ===========================  ===================================================

Calibration macro i exists for i below ceil(MODES / 2). Other calibration
offsets are outside the map.

The four-mode derivative (release 1.5) differs from release 1.4 only where
MODES enters, as the next table gives. Its registers, interrupt bits,
request rules and port timing are 1.4's.

======================================  ==========================  ==========================
Item                                    Releases 1.0 to 1.4         Release 1.5
======================================  ==========================  ==========================
CONFIG                                  0x00042047                  0x00042024
Segment of zone mode m, segment k       base + 7k + m               base + 4k + m
Calibration macros                      0x8000 to 0x8FFC (4)        0x8000 to 0x87FC (2)
Calibration words of each electrode     modes 0 to 6                modes 0 to 3
Strobe to zone 0's first code           20 clk_core cycles          17 clk_core cycles
======================================  ==========================  ==========================

In release 1.5 the offsets 0x8800 to 0x8FFC of calibration macros 2 and 3
are outside the map. A read of them gives SLVERR and returns 0, and a write
gives SLVERR and changes nothing, as at any other offset outside the map.
Software tells the releases apart by CONFIG.

The deep-memory derivative (release 1.7) has twice the segment and
descriptor memory of release 1.4. Its registers, interrupt bits, request
rules and port timing are 1.4's, and the next table gives what differs.

======================================  ==========================  ==========================
Item                                    Releases 1.0 to 1.4         Release 1.7
======================================  ==========================  ==========================
CONFIG                                  0x00042047                  0x01042047 ([27:24] = 1)
Descriptors                             0x1000 to 0x13FC (256)      0x1000 to 0x17FC (512)
Segments                                0x4000 to 0x5FFC (1,024)    0x4000 to 0x7FFC (2,048)
PUSH primitive number                   [23:16]                     [26] bit 8, [23:16] bits 7:0
Segment of zone mode m, segment k       base + 7k + m, modulo       2 x base + 7k + m, modulo
                                        1,024                       2,048
======================================  ==========================  ==========================

CONFIG [27:24] gives the memory depth, 0 for 1,024 segments and 256
descriptors and 1 for 2,048 and 512. A PUSH with bit 26 at 0 pushes a
primitive of 0 to 255, as in earlier releases, where bit 26 is ignored. In
release 1.7 the offsets 0x1800 to 0x3FFC are outside the map, as in every
release, and 0x6000 to 0x7FFC hold segments 1,024 to 2,047. Accesses to
them stall while the core domain is in reset, as every descriptor and
segment access does.

4. Requests that meet
=====================

The next table gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, either outcome in the table may
happen and the design gives no other.

=====================================  ====================================================================
Case                                   Outcome
=====================================  ====================================================================
AXI segment access against frame       the access waits for an edge that the frame does not use (section 8
reads                                  of the specification). A frame that reads a segment while AXI
                                       writes it sees each 32-bit half either old or new (order free). A
                                       write answered before a frame's edge 0 is seen by that frame.
AXI descriptor access against splice   the access waits for a free edge. A splice reads the descriptor
read                                   either before or after a write that is in flight (order free). A
                                       write answered before edge 0 is used.
Two-port write against frame read      refused: a write to the active or pending set gives SLVERR and
                                       writes nothing. Writes to other sets and all reads proceed.
Set switch against writes              the set named by CAL_SELECT is refused for writes from the moment
                                       the write to CAL_SELECT is answered. After the switch the old set
                                       accepts writes again.
CAL_SELECT against a pending switch    refused with SLVERR, the pending switch is kept.
Push against pop                       never in the same edge: pushes and commits wait out edges 1 and 2
                                       of a frame. A slot freed by a pop takes a push from edge 3.
Push to a full zone                    SLVERR, nothing changes. Uncommitted entries count.
Commit against strobe                  a commit answered before edge 0 takes part in that frame. One in
                                       flight at edge 0 takes part in that frame or the next (order free).
IRQ_STATUS clear against event         the bit stays set.
Transfer in flight at core reset       SLVERR for a PUSH or QUEUE_COMMIT write or a descriptor or segment
                                       transfer, whose write may or may not have taken effect (a push is
                                       then cleared by the reset anyway). Register and calibration
                                       transfers complete normally. A transfer answered by edge F + 3
                                       (section 3) is not in flight.
Transfer in flight at AXI reset        no response. A core request already seen completes.
Access while the core is in reset      PUSH and QUEUE_COMMIT writes and descriptor and segment accesses
                                       stall without a handshake until the core leaves reset. No
                                       handshake falls at clk_axi edges F + 4 to R + 3 (section 3). A
                                       stalled access keeps its valid high and then completes normally,
                                       and a stalled PUSH holds its entry after the reset, as
                                       QUEUE_STATUS shows. Every other register access, QUEUE_STATUS and
                                       reads of PUSH and QUEUE_COMMIT included, and calibration accesses
                                       proceed.
=====================================  ====================================================================

In scan capture (test_mode 1, scan_en 0) the core domain is in reset exactly
while rst_core_n is low, and a PUSH or QUEUE_COMMIT write or a descriptor or
segment access gets no handshake at a clk_axi edge at which the pin is low.
A ready that the slave raised for such an access before the pin fell is held
low from the fall of the pin, with no handshake, and the slave decides again
once the pin is high.

In releases 1.0 to 1.8 the core domain enters reset just after edge F + 1, a
transfer answered by edge F + 1 is not in flight, and a PUSH or QUEUE_COMMIT
write or a descriptor or segment access can still be handshaken at the first
clk_axi edge after the core domain enters reset (F + 2 or F + 3). That
access ends with SLVERR, as one in flight does.
