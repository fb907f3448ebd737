# ---------------------------------------------------------------
# settings.tcl  release 1.9 settings of every part in production
# ---------------------------------------------------------------

# ===============================================================
# Global route and ECO
# ===============================================================

# Capture hold is repaired with func and shift hold. The fresh product
# layout missed it by 0.034 ns from scan_en to u_axi_reset's first flop,
# the pin that release 1.6 mended in metal.
set route_capture_sdc   constraints/awg_capture.sdc
