# ---------------------------------------------------------------
# trial_west.tcl  floorplan trial with the segment SRAMs west
# ---------------------------------------------------------------

set segment_corner      west
