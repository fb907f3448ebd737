# ---------------------------------------------------------------
# settings.tcl  settings of the release 1.6 capture hold change
# ---------------------------------------------------------------

# ===============================================================
# Spare cells
# ===============================================================

# Delay comes from pairs of the groups' spare inverters, whose inputs sit
# on tie nets while they are unused.
set delay_role      inv
set delay_pins      {A Y}

# ===============================================================
# Hold in capture
# ===============================================================

# The target keeps room for sign-off's extraction, which read 1.3's fast
# hold 13 ps below the flow's. Only paths from scan_en may be mended.
set hold_target     0.06
set hold_rounds     3
set hold_source     scan_en
