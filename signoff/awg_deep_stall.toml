# ---------------------------------------------------------------
# awg_deep_stall.toml  sign-off of the deep-memory derivative, release 1.9
# ---------------------------------------------------------------
include = ["signoff/awg_deep.limits.toml", "signoff/awg_capture.limits.toml", "signoff/awg_deep.supply.toml"]
name    = "awg_deep_stall"
design  = "build/stall/deep/src/design.json"

# clk_axi is divided from clk_core outside the block, with rising edges
# aligned, so paths between them are timed as synchronous.
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/stall/deep/synth/awg.v"
def   = "build/stall/deep/final/awg.def"
gds   = "build/stall/deep/final/awg.gds"

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/awg_func.sdc"]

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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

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
# Frozen against release 1.7
# ---------------------------------------------------------------
# Release 1.9 lays the derivative out anew in its 1.7 outline, so its
# cells, placement and clock tree are its own. What the chip sees of the
# block stays as in 1.7.
[frozen]
start  = "build/deep/final/awg.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the part keeps its footprint and pins on the chip"

# ---------------------------------------------------------------
# Faults
# ---------------------------------------------------------------
# A descriptor base that counts single segments, and primitive bit 8
# taken from PUSH [24] instead of [26], must each fail the bench. Each
# patch names its file in the 1.7 copy, so it is applied to this copy's
# file by name.
[[fault]]
name  = "deep_base_single"
build = "patch -s --no-backup-if-mismatch -i tests/faults/deep_base_single.patch build/stall/deep/src/rtl/awg_interp.v"
fails = "bench:run/test=workload"

[[fault]]
name  = "deep_push_bit24"
build = "patch -s --no-backup-if-mismatch -i tests/faults/deep_push_bit24.patch build/stall/deep/src/rtl/awg_sequencer.v"
fails = "bench:run/test=workload"

# ---------------------------------------------------------------
# Extra bench
# ---------------------------------------------------------------
# The adder survivors of the 1.7 mutant draws and the ENDED sets, on
# vectors that tests/cases/extra_cases.py writes into the source copy,
# outside the design file's twelve runs.
[[extra_bench]]
top       = "awg_tb"
files     = ["build/stall/deep/src/tb/awg_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
    "+test=extra_horner_carry10 +seed=41",
    "+test=extra_tie_bit0 +seed=42",
    "+test=extra_tie_bit9 +seed=43",
    "+test=extra_tie_bit10 +seed=44",
    "+test=extra_carry3 +seed=45",
    "+test=extra_ended_core +seed=31",
    "+test=extra_ended_axi +seed=32",
    "+test=extra_ended_clears +seed=33",
    "+test=extra_ended_select +seed=34",
    "+test=extra_ended_carry +seed=35"
]
