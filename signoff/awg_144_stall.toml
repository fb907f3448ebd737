# ---------------------------------------------------------------
# awg_144_stall.toml  sign-off of the 144 MHz grade, release 1.9
# ---------------------------------------------------------------
include = ["signoff/awg_144.limits.toml", "signoff/awg_capture.limits.toml", "signoff/awg.supply.toml"]
name    = "awg_144_stall"
design  = "build/stall/g144/src/design.json"

# clk_axi is divided from clk_core outside the block, with rising edges
# aligned, so paths between them are timed as synchronous.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/stall/g144/synth/awg.v"
def   = "build/stall/g144/final/awg.def"
gds   = "build/stall/g144/final/awg.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/awg144_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/awg_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/awg_capture.sdc"]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------
# Clocks and crossings
# ---------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-flop synchronizer of its domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so a capture pattern may pulse the resets from the tester"

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0b00) or SLVERR (0b10), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register and memory word is 32 bits wide, so address bits 1:0 are ignored"

# ---------------------------------------------------------------
# Power
# ---------------------------------------------------------------
# The design file gives the bench 1.1's clock, and the bench takes the
# first period it is given, so the workload runs ahead of it at the
# grade's clk_core. clk_axi follows at half that rate.
[power]
workload = "test=workload +period_ns=6.944"

# ---------------------------------------------------------------
# Frozen against release 1.2
# ---------------------------------------------------------------
# Release 1.9 lays the grade out anew, so its cells, placement and clock
# tree are its own. What the chip sees of the block stays as in 1.2.
[frozen]
start  = "build/g144/final/awg.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the part keeps its footprint and pins on the chip"

# ---------------------------------------------------------------
# Extra bench
# ---------------------------------------------------------------
# The adder survivors of the 1.7 mutant draws, on vectors that
# tests/cases/extra_cases.py writes into the source copy, outside the
# design file's twelve runs. The grade has no ENDED interrupt.
[[extra_bench]]
top       = "awg_tb"
files     = ["build/stall/g144/src/tb/awg_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
    "+test=extra_horner_carry10 +seed=41",
    "+test=extra_tie_bit0 +seed=42",
    "+test=extra_tie_bit9 +seed=43",
    "+test=extra_tie_bit10 +seed=44",
    "+test=extra_carry3 +seed=45"
]
