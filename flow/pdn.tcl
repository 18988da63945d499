# ============================================================================
# pdn.tcl: power grid from the cell rails to the bumps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_1_floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump lattice
# ----------------------------------------------------------------------------
# Every lattice column carries one M9 strap of each net, VDD west and VSS
# east of the bump centre, and every lattice row the same on M8 (VDD south),
# so each bump lands on straps of its own net.
set top_width $bump(top_width)
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set m9_offset [expr {$bump(origin) - $bump(strap_offset) - $top_width / 2 - $core_x0}]
set m8_offset [expr {$bump(origin) - $bump(strap_offset) - $top_width / 2 - $core_y0}]
set top_spacing [expr {2 * $bump(strap_offset) - $top_width}]

# A second pair of straps halfway between lattice columns and rows halves the
# lateral resistance of M8 and M9, which carry no signals. With one pair a
# pitch, a 40 um lattice dropped 3.7% on VSS at the south-west stub bank.
set top_pitch [expr {$bump(pitch) / $bump(straps_per_site)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.000 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset $m9_offset

# Vias
# The cut pitches on V6 and V8 keep the via arrays within the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The macros' supply stripes run east-west on M4, and M5 straps cross every
# one of them to the core grid's M6. The straps keep 1.5 um clear of both
# macro edges: a strap over the pin edge blocks the vias into the pins.
proc macro_grid {name master straps} {
    define_pdn_grid -name $name -macro -cells $master -grid_over_pg_pins \
        -halo [expr {$::macros(halo) / 2}] -voltage_domains CORE -orient $::macros(orientations)
    add_pdn_stripe -grid $name -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 \
        -offset 1.500 -number_of_straps $straps
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M6}
}
macro_grid table_banks $macros(table_master) 7
macro_grid stub_banks $macros(stub_master) 3

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_2_pdn
