# ---------------------------------------------------------------
# picture.tcl  image of the awg layout
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [sram_view $master lef]
}
read_def $::env(FLOW_DEF)

# Macros, cells and signal pins, without the supply grid
save_image -width 1200 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
