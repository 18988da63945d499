# ============================================================================
# settings.tcl: layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set design(lanes)              2        ;# refit lanes, the top's LANES

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set floorplan(utilization)     0.54     ;# synthesized cells and macros over core
set floorplan(aspect)          1.4      ;# die width over height
set floorplan(core_margin)     1.08     ;# um between die and core, four rows
set floorplan(site)            asap7sc7p5t
set floorplan(row_height)      0.270
set floorplan(site_width)      0.054

# Macro rows
set macros(table_master)       fakeram_256x64
set macros(stub_master)        fakeregfile_128x64
set macros(orientations)       {R0 MY}
set macros(pin_channel)        10.0     ;# um between the pin edges of a facing pair
set macros(halo)               2.0      ;# um of keep-out round every macro
set macros(pair_gap)           6.0      ;# um between the stub bank pairs
set macros(pin_edge_keepout)   0        ;# um of M5 kept off inside the pin edge

# Middle band, between the two macro rows
set band(max_density)          0.70
set band(pair_unit)            u_pair_unit.*  ;# held at the east end of the band
set band(pair_unit_west)       0.72     ;# west edge of its region, share of core width

# Pin sides, by port-name pattern
set pins(south)                {stub_*}
set pins(east)                 {xchg_in_* xchg_out_*}
set pins(north)                {trk_* vtx_*}
set pins(west)                 {s_axi_* clk axi_clk rst_n axi_rst_n scan_*}
set pins(order_file)           doc/xchg_pin_order.txt
set pins(horizontal_layer)     M4
set pins(vertical_layer)       M5

# Revision bits set by one metal connection each
set revision(cells)            {u_axi_regs.u_revision.*}
set revision(nets)             {u_axi_regs.revision*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The straps were laid out for bump sites on a 20 um lattice, VDD and VSS in
# a checkerboard. The chip must supply bumps on the 40 um lattice that the
# integration notes give, on which sign-off computes the drop. Its sites
# land on the same strap pairs.
set bump(origin)               10.0     ;# um, first lattice site from the die corner
set bump(pitch)                20.0     ;# um between lattice sites
set bump(strap_offset)         2.4      ;# um from a site to the centre of each M8 or M9 strap
set bump(pad)                  12.0     ;# um, footprint over which a bump feeds its strap
set bump(top_width)            2.0      ;# um, M8 and M9 straps, M8's widest
set bump(straps_per_site)      2        ;# M8 and M9 straps of each net a lattice pitch

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
set cts(root_buffer)           BUFx12f_ASAP7_75t_L
set cts(buffers)               {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(cluster_size)          24       ;# sinks a leaf buffer
set cts(cluster_diameter)      40       ;# um
set cts(max_skew)              25       ;# ps
set cts(setup_margin)          10       ;# ps
set cts(hold_margin)           15       ;# ps
set hold(delay_cells)          {}       ;# cells freed for hold repair alone

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set layers(signal)             {M2 M7}
set layers(clock)              {M4 M7}
set layers(supply_top)         M9

# Margins of the repairs on global routes and extracted wires
set route(setup_margin)        5        ;# ps
set route(hold_margin)         10       ;# ps
set route(final_setup_margin)  0        ;# ps, setup slack that the last repair aims to keep
set route(recover_power)       0        ;# 1: power recovered on the slack left after routing

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan(max_chain)            700
set scan(flop_twin)            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(order_by_leaf)        0        ;# 1: stitched again by clock leaf after the tree

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place(density)             0.62
set place(tap_distance)        25
set place(lane_order)          {}       ;# lanes' strips from west to east, or free

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The group's cells, the tie cell first, and the lattice that places the
# groups; the floorplan note derives the reach and the step.
set spare(prefix)              spare_
set spare(cells)               {TIELOx1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx2 BUFx2 AOI21x1 OAI21x1 XOR2x2 SDFHx1}
set spare(flavour)             _ASAP7_75t_L
set spare(reach)               30.4     ;# um from any logic cell to every cell of a group
set spare(step)                11.0     ;# um, lattice step
set spare(likely)              {gen_lane* u_lookup_xbar.* u_seed_sched.* u_axi_regs.* u_pair_unit.*}
set spare(at_placement)        0        ;# 1: groups placed by the placement stage
set spare(port_points)         0        ;# 1: the rows beside each signal pin are covered too

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
# Another level's settings follow from its own file, which replaces the
# values above that differ.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "mtf_refit"} {
    source [file join [file dirname [info script]] levels $::env(LEVEL).tcl]
}
