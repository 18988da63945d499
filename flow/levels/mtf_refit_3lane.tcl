# ============================================================================
# mtf_refit_3lane.tcl: layout settings of the three-lane derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design(lanes)              3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place(lane_order)          {0 1 2}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare(at_placement)        1
set spare(step)                10.0     ;# um, keeps the spares over 1% of the cell area

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set macros(pin_edge_keepout)   0.5

# The lanes' multiplier stages end wherever the repairs on estimated wires
# leave them, 25 to 56 ps apart from one layout to the next, unless the last
# repair aims at a margin of its own.
set route(final_setup_margin)  50       ;# ps
