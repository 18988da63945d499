# ============================================================================
# route.tcl: global and detailed routing with timing repair between
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_cts 1
set reports [file join $flow_dir reports]
file mkdir $reports

# Macro pin edges
# Where the level asks for it, M5 is kept off a strip inside each macro
# along its pin edge. A via that lands on an M4 pin from the M5 track just
# inside the macro puts its M4 landing beside the macro's supply pins, which
# breaks their spacing and line-end rules, though the router does not mark
# it. The strip leaves the track just outside the pin edge free.
if {$macros(pin_edge_keepout) > 0} {
    set block [ord::get_db_block]
    set m5 [[ord::get_db_tech] findLayer M5]
    set clear [ord::microns_to_dbu 0.030]
    set depth [ord::microns_to_dbu $macros(pin_edge_keepout)]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set x0 [expr {[$box xMin] + $clear}]
            set x1 [expr {[$box xMin] + $depth}]
        } else {
            set x0 [expr {[$box xMax] - $depth}]
            set x1 [expr {[$box xMax] - $clear}]
        }
        odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
    }
}

# Global route
# The lower layers lose a quarter of their tracks to pin access and the
# grid's vias, M5 and M6 a sixth to the straps.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -guide_file [file join $flow_dir 5_route.guide] \
    -congestion_report_file [file join $reports 5_route.congestion.rpt]

# Repair on global routes, then routes for the nets that it touched
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
repair_hold $route(hold_margin)
detailed_placement
check_placement
global_route -end_incremental

# Detailed route
# The dense pin edges of the stub banks can keep a few markers after the
# first route, and extraction refuses a layout with a short; a second route
# starts from the wires in place and clears them.
detailed_route -output_drc [file join $reports 5_route.drc.rpt] -verbose 1
if {[catch {extracted_parasitics 5_route} message]} {
    puts "Route: $message; routing again"
    detailed_route -output_drc [file join $reports 5_route.drc.rpt] -verbose 1
    extracted_parasitics 5_route
}

# Repair on extracted wires
# Hold between the clocks and behind clock gates reads worse on extracted
# wires than on the global routes, so hold is repaired again and only the
# nets that the repair touched are routed anew.
global_route -start_incremental
repair_hold $route(hold_margin)
repair_timing -setup -setup_margin $route(final_setup_margin)
if {$route(recover_power)} {
    # Recovery sizes cells down on setup slack alone, which can take back
    # hold that the repair above gave, so hold is repaired after it again.
    repair_timing -recover_power 100 -setup_margin $route(final_setup_margin)
    repair_hold $route(hold_margin)
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc [file join $reports 5_route.drc.rpt] -verbose 1
if {[catch {extracted_parasitics 5_route} message]} {
    puts "Route: $message; routing again"
    detailed_route -output_drc [file join $reports 5_route.drc.rpt] -verbose 1
    extracted_parasitics 5_route
}
report_stage 5_route

write_stage 5_route
