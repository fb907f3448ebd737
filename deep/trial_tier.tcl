# ---------------------------------------------------------------
# trial_tier.tcl  floorplan trial with u_desc heading the second tier
# ---------------------------------------------------------------

set desc_place          tier
dict set macro_orient   desc MX
dict set macro_facing   desc north

# With u_desc in the tier one lattice point more falls on it and its halo.
set spare_group_count   26

# The floorplan check holds the product's rows, so rows/desc, rows/tier and
# pin_timestamp fail on this trial.
