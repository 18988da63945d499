# ============================================================================
# setup.tcl: libraries, design and parasitics for every stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Libraries, by corner
proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_timing_views
}

proc read_timing_views {} {
    set corners $::env(FLOW_CORNERS)
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set libs [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)]
        foreach lib $libs {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
}

# Stage databases
# Behind the clock tree the constraints are read with the tree built, so
# that port budgets count from the registers' mean clock arrival.
proc read_stage {name {tree_built 0}} {
    read_db [file join $::flow_dir $name.odb]
    read_timing_views
    set ::clock_tree_built $tree_built
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    routing_layers
}

proc write_stage {name} {
    write_db [file join $::flow_dir $name.odb]
    write_def [file join $::flow_dir $name.def]
}

# Constraints and parasitics
# The M8 and M9 resistances come from the extraction rules, because the
# platform leaves them at zero and the grid analysis then stops.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
    set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01
    set_wire_rc -clock -layer M5
    set_dont_use $::env(DONT_USE)
}

# Signals stay on M2 to M7, since M8 and M9 belong to the chip grid.
proc routing_layers {} {
    set_routing_layers -signal [join $::layers(signal) -] -clock [join $::layers(clock) -]
}

# Extracted parasitics, read back for each corner: one extraction in a
# session with several corners annotates them unevenly, and hold at the
# fast corner then reads differently from session to session.
proc extracted_parasitics {name} {
    set spef [file join $::flow_dir $name.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
    write_spef $spef
    foreach corner $::env(FLOW_CORNERS) {
        if {[llength $::env(FLOW_CORNERS)] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
}

# Hold repair, with the level's delay cells freed for it alone
proc repair_hold {margin} {
    set cells [get_lib_cells -quiet $::hold(delay_cells)]
    if {[llength $cells]} {
        unset_dont_use $cells
    }
    repair_timing -hold -hold_margin $margin
    if {[llength $cells]} {
        set_dont_use $cells
    }
}

# Every supply pin on its net, and every net on the grid
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected: [lrange $open 0 9]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

proc report_stage {name} {
    set reports [file join $::flow_dir reports]
    file mkdir $reports
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        > [file join $reports $name.setup.rpt]
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        > [file join $reports $name.hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $reports $name.electrical.rpt]

    set summary [open [file join $reports $name.summary.rpt] w]
    puts $summary [format "%-8s %-6s %10s %12s %9s" clock check "WNS (ps)" "TNS (ps)" failing]
    foreach clock {clk axi_clk} {
        foreach side {max min} {
            set worst [lindex [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1] 0]
            set failing [find_timing_paths -path_group $clock -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $failing {
                set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
            }
            set wns [expr {$worst eq "" ? "-" : [format %.1f [sta::time_sta_ui [$worst slack]]]}]
            puts $summary [format "%-8s %-6s %10s %12.1f %9d" $clock \
                [expr {$side eq "max" ? "setup" : "hold"}] $wns $total [llength $failing]]
        }
    }
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"} {
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    puts $summary [format "cell area %.1f um2" $area]
    close $summary
    puts [read_file [file join $reports $name.summary.rpt]]
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
