# ============================================================================
# picture.tcl: layout picture from a stage's DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and the clock nets; the grid and the signal wires would
# cover them at this size.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    $::env(PICTURE_PNG)
