# ---------------------------------------------------------------
# settings.tcl  settings of the release 1.4 metal-only ECO
# ---------------------------------------------------------------

# ===============================================================
# Spare cells
# ===============================================================

# Roles and masters come from the product's spare group. A register of
# the patch takes the group's flop.
set register_role   flop
set spare_outputs   {inv Y nand2 Y nor2 Y a21oi Y mux2 X flop Q}

# Each spare's inputs return to the group's ties when it stays unused, so
# a used input is known by its net no longer being a tie net.
set tie_masters     {sg13g2_tiehi sg13g2_tielo}

# ===============================================================
# Connections
# ===============================================================

set eco_net_prefix  eco_
set load_limit      8      ;# the cells' Liberty fanout limit
set refine_rounds   4      ;# rounds of moving each cell to its best spare

# ===============================================================
# Routing
# ===============================================================

# Hold misses on new paths are mended by spare inverter pairs only, each
# round putting one pair ahead of every endpoint still short. The target
# keeps room for sign-off's extraction, which read 1.3's fast hold 13 ps
# below the flow's.
set hold_target     0.06
set hold_rounds     3

# ===============================================================
# Report
# ===============================================================

# The tier window's corners, where 1.3 left Metal2 and Metal4 full, and the
# reach round each, as the flow's corner report takes them
set window_corners  {cal2 se cal3 sw cal2 ne cal3 nw}
set corner_span     21.6
