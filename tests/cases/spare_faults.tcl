# ---------------------------------------------------------------
# spare_faults.tcl  faulted copy of a layout with spare cells
# ---------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow common.tcl]

read_views
read_db $::env(FLOW_DATABASE)
set block [ord::get_db_block]

# Spares of the middle group, each with a fault that the check must name
proc spare {role} {
    global block spare_prefix spare_group_count
    set name ${spare_prefix}[expr {$spare_group_count / 2}]_$role
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "spare_faults: no cell $name"
    }
    return $inst
}

# The spares and their tie nets are untouchable, which covers edits too.
# A NAND2 input taken off its tie net
set nand  [spare nand2_0]
set input [$nand findITerm A]
$nand setDoNotTouch 0
[$input getNet] setDoNotTouch 0
$input disconnect
puts "FAULT input: [$nand getName]/A"

# The flop freed for placement
set flop [spare flop_0]
$flop setDoNotTouch 0
$flop setPlacementStatus PLACED
puts "FAULT fixed: [$flop getName]"

# The mux output joined to a net of its own
set mux [spare mux2_0]
$mux setDoNotTouch 0
set net [odb::dbNet_create $block fault_load]
[$mux findITerm X] connect $net
puts "FAULT output: [$mux getName]/X"

write_db $::env(FLOW_FAULTED_DATABASE)
