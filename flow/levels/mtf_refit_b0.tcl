# ============================================================================
# mtf_refit_b0.tcl: layout settings of block revision B0
# ============================================================================

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare(at_placement)        1
set spare(step)                10.0     ;# um, keeps the spares over 1% of the cell area
set spare(port_points)         1        ;# hold cells of the port nets come after the groups

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# A denser placement shortens the clock tree's wires and the signal nets
# that switch with the data: at 0.78 the tree drew 0.7 mW less than at the
# block's 0.62, and the layout routed clean.
set place(density)             0.78

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan(order_by_leaf)        1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Hold is repaired with the delay cells, which give a hold buffer's delay
# for a fraction of its input capacitance, and only to the margin that
# sign-off's extraction keeps: the flow's extracted hold read 2 to 3 ps
# below sign-off's at the fast corner.
set hold(delay_cells)          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set cts(hold_margin)           2        ;# ps
# After routing the margin is 5 ps: on a crossing path into a gain bank's
# write data the flow read 2.3 ps more hold slack than sign-off does.
set route(hold_margin)         5        ;# ps

# A skew bound of 60 ps lets the tree drop buffers that only balanced
# branches, for a few more hold cells.
set cts(max_skew)              60       ;# ps

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# As on the derivative, M5 stays off the strip inside each macro's pin edge,
# since a via from there onto a stub bank's pin shorted to its supply pin.
set macros(pin_edge_keepout)   0.5

# The slack above the setup goal's 20 ps goes to power after routing.
set route(final_setup_margin)  30       ;# ps
set route(recover_power)       1
