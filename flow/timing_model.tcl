# ============================================================================
# timing_model.tcl: Liberty view of the routed block, one corner
# ============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output delays.
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

if {$corner eq "SS"} {
    set libraries $::env(LIBS_SLOW)
} else {
    set libraries $::env(LIBS_FAST)
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}

read_def $::env(VIEW_DEF)

# Constraints without the port drivers, whose delay the chip adds itself, at
# the transitions that those drivers give
set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/mtf_refit.func.sdc
source $::env(VIEW_TRANSITIONS)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Model first
# Written after any timing update in the same session, every clock-to-output
# arc comes out later at SS than the session's own port arrivals, so the
# model is written before the derates' shares are measured.
# The written arcs do not depend on the derates.
set written $::env(VIEW_LIB).written
write_timing_model -library_name mtf_refit_$corner $written

# ----------------------------------------------------------------------------
# Share of the derates in each input check
# ----------------------------------------------------------------------------
# Latest arrival at each input that meets setup and earliest that meets
# hold, both edges, as arrival plus or minus slack
proc input_windows {} {
    set windows [dict create]
    foreach port [all_inputs] {
        set pin [sta::get_port_pin $port]
        foreach edge {rise fall} {
            set setup_slack [get_property $port slack_max_$edge]
            set hold_slack [get_property $port slack_min_$edge]
            # Clock and case-analysis ports have no checks
            if {abs($setup_slack) > 1e6 || abs($hold_slack) > 1e6} {
                continue
            }
            set setup [expr {[get_property $pin arrival_max_$edge] + $setup_slack}]
            set hold [expr {[get_property $pin arrival_min_$edge] - $hold_slack}]
            dict set windows [get_full_name $port] $edge [list $setup $hold]
        }
    }
    return $windows
}

set derated [input_windows]

# The chip derates the model's delay arcs as it derates any cell. Its setup
# and hold checks are timing checks, which no delay derate reaches, so each
# takes the derates' share of its own input, measured with the derates of
# the constraints and again at 1.0.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 $typical_only
set_timing_derate -cell_delay -late 1.0 $typical_only
set plain [input_windows]

# ----------------------------------------------------------------------------
# Checks with the derates' share added
# ----------------------------------------------------------------------------
set shares [dict create]
dict for {name edges} $plain {
    dict for {edge window} $edges {
        lassign $window setup hold
        lassign [dict get $derated $name $edge] derated_setup derated_hold
        dict set shares $name $edge [list [expr {$setup - $derated_setup}] [expr {$derated_hold - $hold}]]
    }
}

# Liberty text of the model, one table line at a time
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
file delete $written

set pin ""
set check ""
set edge ""
set adjusted 0
set text {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {timing_type\s*:\s*(setup|recovery)_} $line]} {
        set check setup
    } elseif {[regexp {timing_type\s*:\s*(hold|removal)_} $line]} {
        set check hold
    } elseif {[regexp {timing_type} $line]} {
        set check ""
    } elseif {[regexp {(rise|fall)_constraint} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
        if {![dict exists $shares $pin $edge]} {
            error "$pin has a $check check but no measured window"
        }
        set share [lindex [dict get $shares $pin $edge] [expr {$check eq "setup" ? 0 : 1}]]
        set values [lmap value [split $values ,] { format %.5f [expr {[string trim $value] + $share}] }]
        set line "$head[join $values ,]$tail"
        incr adjusted
    }
    lappend text $line
}

set channel [open $::env(VIEW_LIB) w]
puts -nonewline $channel [join $text \n]
close $channel

# Largest share, for the log
set largest 0.0
dict for {name edges} $shares {
    dict for {edge share} $edges {
        foreach value $share {
            set largest [expr {max($largest, abs($value))}]
        }
    }
}
puts [format "derate shares of %d inputs added to %d check tables, largest %.2f ps" \
    [dict size $shares] $adjusted $largest]
