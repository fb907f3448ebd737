# ---------------------------------------------------------------
# awg_deep_frames.toml  power of the deep derivative on continuous frames
# ---------------------------------------------------------------
# Only the power check is run with this file (make deep-frames-power). The
# derivative's own sign-off judges the power goal on its workload; this
# figure prices a chip that runs frames without a break, so it takes the
# limits of release 1.0, which hold no power goal.
include = ["signoff/awg.limits.toml", "signoff/awg_deep.supply.toml"]
name    = "awg_deep_frames"
design  = "build/frames/deep/design.json"

related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/deep/synth/awg.v"
def   = "build/deep/final/awg.def"
gds   = "build/deep/final/awg.gds"

[[mode]]
name = "func"
sdc  = ["constraints/awg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/awg_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[power]
workload = "+test=frames"
