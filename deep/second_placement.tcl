# ---------------------------------------------------------------
# second_placement.tcl  second placement seed of the derivative
# ---------------------------------------------------------------

set place_seed          2
