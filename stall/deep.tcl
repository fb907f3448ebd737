# ---------------------------------------------------------------
# deep.tcl  release 1.9 settings of the deep-memory derivative
# ---------------------------------------------------------------

# ===============================================================
# Placement
# ===============================================================

# Global routing of the 1.9 sources left one gcell edge a track over at
# (274, 504) um, in the channel west of u_cal2 at its north-west corner.
# A third corner blockage covers it, as the product's north-east one does.
set corner_blockages {
    cal2 se {-40.0 -40.0 40.0 15.0} 30
    cal3 sw {-40.0 -40.0 40.0 15.0} 30
    cal2 nw {-80.0 -15.0 40.0 40.0} 30
}
