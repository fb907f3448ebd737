# ---------------------------------------------------------------
# trial_east.tcl  floorplan trial with the segment SRAMs east
# ---------------------------------------------------------------

set segment_corner      east
