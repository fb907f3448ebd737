==========================================
awg electrode waveform engine: integration
==========================================

1. Views
========

The block is handed over as GDS, LEF, a netlist, the SDC of each mode and
Liberty models at the slow and fast corners. Each chip has one awg, placed
between the pulse sequencer (west) and the modulator drivers (east).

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

In mode shift both clocks run at 40 ns, and scan_en and test_mode are high.

3. Resets
=========

rst_core_n and rst_axi_n are asynchronous, active low, and synchronized inside
the block in their own domains. They may be asserted and released at any
time, with both clocks running. rst_core_n must stay low for at least 8
clk_core cycles and rst_axi_n for at least 8 clk_axi cycles. The awg
specification, section 2.2, gives what each reset clears and what the other
domain sees.

4. Pins
=======

Pins lie on the edges below. The event bus keeps the same bit order on the west
and east edges, so bit i enters and leaves at the same height and the bus runs
straight across the block.

=======  ==========================================================
Edge     Pins
=======  ==========================================================
west     ts_value, ts_strobe, evt_in_data, evt_in_valid, scan_in
east     evt_out_data, evt_out_valid, scan_out
south    dac_code, dac_channel, dac_valid
north    AXI4-Lite, irq, clk_core, clk_axi, rst_core_n, rst_axi_n,
         scan_en, test_mode
=======  ==========================================================

Signal pins are on Metal2 to Metal4. Signal routing inside the block uses
Metal1 to Metal5, and the block leaves TopMetal2 free for the chip.

5. Supplies
===========

The supply pins VDD and VSS are TopMetal1 straps of the block's grid. The top
joins them from TopMetal2. The static drop limit of 2 % per rail (of the
1.2 V supply) is shared between the levels, since their drops add. The block
takes 1 % from its TopMetal1 pins to the cells, and the chip must deliver the
supply to those pins within the other 1 %.
