# awg_deep: limits of the deep-memory derivative at 115.2 MHz, from its specification

kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the planned 30,000 standard cells (MODES = 7,
                                   # the product's 29,921 placed; deeper memories add address bits only)

[limits]
ir_drop_pct = 2                    # static drop on each supply rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

# Clocks. The first entry that matches binds, so the shift entry comes first.

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 17.36                  # 57.6 MHz, divided from clk_core
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.68                   # clk_core, 115.2 MHz
uncertainty_ns = [0.05, 0.26]

# Port budgets (external delay), by interface.

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]             # tester, 40 % of the shift period
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 4.3]              # timestamp and strobe

[[timing.port]]
name = ["evt_in_*", "evt_out_*"]
modes = ["func"]
input_ns = [0.0, 3.9]              # event bus in and out
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["dac_*"]
modes = ["func"]
output_ns = [0.0, 3.5]             # DAC bus

[[timing.port]]
name = ["axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.8]              # AXI4-Lite and interrupt, on clk_axi
output_ns = [0.0, 7.8]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.3]              # any other port: the tightest functional budget
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Goals from the specification

[[goal]]
figure = "bench_dac_codes_per_cycle"   # FIGURE dac_codes_per_cycle, sustained workload
min = 1.0

[[goal]]
figure = "bench_max_strobe_to_dac_cycles"   # FIGURE strobe_to_dac_cycles, largest over a run's frames
max = 26

[[goal]]
figure = "bench_max_strobe_to_dac_spread"   # FIGURE strobe_to_dac_spread, largest minus smallest over a run's frames
max = 0

# Outline of the derivative: 53 % starting utilization at 1.6:1 for the
# product's standard cells of about 420,000 um2 and the seven macros of 992,684 um2
# (two 1024x64, one 512x32, four two-port 256x32) gives about 2,744,000 um2.

[[goal]]
figure = "die_area_um2"
max = 2860000

# Power of the derivative on its own workload at the typical corner, over
# the whole run: the block's power budget on the chip, as for the product.

[[goal]]
figure = "power_mw"
max = 26.8
