# ---------------------------------------------------------------
# awg_frames.toml  power of a release on continuous frames
# ---------------------------------------------------------------
# Only the power check is run with this file (make frames-power). The
# release's own sign-off keeps the workload of its specification; this
# one prices a chip that runs frames without a break, with all four zones
# loaded, from the 1.4 bench's frames run.
include = ["signoff/awg.limits.toml", "signoff/awg.supply.toml"]
name    = "awg_frames-$release"
design  = "build/frames/$release/design.json"

[vars]
release = "lowpower"

related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/$release/synth/awg.v"
def   = "build/$release/final/awg.def"
gds   = "build/$release/final/awg.gds"

[[mode]]
name = "func"
sdc  = ["constraints/awg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/awg_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[power]
workload = "+test=frames"
