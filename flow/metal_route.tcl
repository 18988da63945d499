# ============================================================================
# metal_route.tcl: routes of the changed nets, every other wire held
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The router moves neighbours and clock wires on a routed block whatever
# their wire type, so it works on a scratch copy read from the DEF, in which
# every other net's wires become fixed special wires. Only the changed nets'
# routes are taken back into the patched DEF.
read_libraries
read_def [file join $flow_dir 9_1_metal_patch.def]
set block [ord::get_db_block]
set reports [file join $flow_dir reports]
routing_layers

set changed [dict create]
foreach name [split [string trim [read_file [file join $reports 9_metal.touched.rpt]]] "\n"] {
    dict set changed $name 1
}

# Held wires
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "Metal route: $held nets held, [dict size $changed] to route"

# Route
global_route -congestion_report_file [file join $reports 9_metal.congestion.rpt]
detailed_route -output_drc [file join $reports 9_metal.drc.rpt] -verbose 1
write_def [file join $flow_dir 9_2_metal_route.scratch.def]

# Routes of the changed nets into the patched DEF
exec python3 scripts/held_wires.py --patched [file join $flow_dir 9_1_metal_patch.def] \
    --routed [file join $flow_dir 9_2_metal_route.scratch.def] \
    --nets [file join $reports 9_metal.touched.rpt] \
    --out [file join $flow_dir 9_2_metal_route.def] >@ stdout
