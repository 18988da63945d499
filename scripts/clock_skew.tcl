# ============================================================================
# clock_skew.tcl: clock insertion delay and port register offsets
# ============================================================================

foreach name {SKEW_CORNER SKEW_DEF SKEW_SPEF SKEW_SDC SKEW_REPORT TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock skew check: $name is not set"
    }
}
set corner $::env(SKEW_CORNER)
set libraries_of {slow LIBS_SLOW fast LIBS_FAST}
if {![dict exists $libraries_of $corner]} {
    error "clock skew check: no corner $corner, only slow and fast"
}
foreach path [list $::env(SKEW_DEF) $::env(SKEW_SPEF) $::env(SKEW_SDC)] {
    if {![file readable $path]} {
        error "clock skew check: cannot read $path"
    }
}
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# Routed design at one corner
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env([dict get $libraries_of $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $::env(SKEW_DEF)

# The constraints are read with the tree built, as at sign-off, and the
# parasitics after them, since a load set later is timed without them.
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SKEW_SPEF)

# Parasitics of another layout leave most nets bare. The few drivers left
# are outputs that drive nothing (unused macro read bits, adder carries, and
# the open outputs of spare cells, which are not counted).
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "clock skew check: no annotation summary from the timer"
}
set spare_outputs [regexp -all -line {^\s*spare_\S+$} $annotation]
set bare [expr {$bare - $spare_outputs}]
set nets [llength [get_nets *]]
if {$partial > 0 || $bare > 0.01 * $nets} {
    error "clock skew check: $::env(SKEW_SPEF) leaves $bare of $nets nets bare and $partial partial"
}

# Limits
# A register on a port path must see its clock within 5% of the period or
# 30 ps of the mean arrival at the registers, whichever is wider.
set limit_share 0.05
set limit_floor 30.0
set limit_override [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : ""}]

# Clock arrival of a rising edge, midway between early and late, in ps
proc rise_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || ![string match "* [get_name $clock] ^ (clock prop)*" [$path tag]]} {
            error "clock skew check: [get_full_name $pin] sees no propagated rising edge of [get_name $clock]"
        }
        lappend times [$path arrival]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 * 1e12}]
}

proc is_macro {instance} {
    [[sta::sta_to_db_inst $instance] getMaster] isBlock
}

proc summary {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    list [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Registers and macro clock pins of each clock
# Arrivals are searched on demand, so a slack query fills them first.
worst_slack -max
set arrivals [dict create]
set macro_arrivals [dict create]
foreach clock [all_clocks] {
    if {[lindex [$clock waveform] 0] != 0.0} {
        error "clock skew check: [get_name $clock] does not rise at 0"
    }
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![is_macro [$pin instance]]} {
            dict set arrivals $name [get_full_name [$pin instance]] [rise_arrival $pin $clock]
        }
    }
}
foreach instance [get_cells *] {
    if {![is_macro $instance]} continue
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "clock skew check: [get_full_name $pin] has [llength $clocks] clocks"
        }
        dict lappend macro_arrivals [get_name [lindex $clocks 0]] [rise_arrival $pin [lindex $clocks 0]]
    }
}

# Registers on port paths: endpoints of paths from the inputs, startpoints
# of paths to the outputs. Clock gates reached from a port are listed apart.
set port_registers [dict create]
set port_gates {}
# Each search frees the paths of the one before, so each is read at once.
set from_inputs [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path_end $from_inputs {
    set pin [$path_end pin]
    set instance [$pin instance]
    if {$instance eq "NULL"} continue
    set cell [[$instance cell] name]
    if {[string match ICG* $cell]} {
        lappend port_gates [get_full_name $instance]
    } else {
        dict set port_registers [get_full_name $instance] [get_full_name [[[$path_end path] start_path] pin]]
    }
}
set to_outputs [find_timing_paths -to [all_outputs] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
foreach path_end $to_outputs {
    set start [[[$path_end path] start_path] pin]
    set instance [$start instance]
    if {$instance ne "NULL"} {
        dict set port_registers [get_full_name $instance] [get_full_name [$path_end pin]]
    }
}
if {[dict size $port_registers] == 0} {
    error "clock skew check: no register on a port path"
}

# Report
set report [open $::env(SKEW_REPORT) w]
proc say {channel text} {
    puts $channel $text
    puts $text
}

say $report "Clock arrival at the $corner corner, rising edge, midway between early and late (ps)"
say $report "Parasitics: $nets nets, $bare drivers without parasitics"
say $report ""
say $report [format "%-8s %-9s %7s %8s %8s %8s %8s" clock sinks count min mean max skew]
set failures {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $arrivals $name]} {
        error "clock skew check: $name reaches no register"
    }
    lassign [summary [dict values [dict get $arrivals $name]]] low mean high
    dict set means $name $mean
    say $report [format "%-8s %-9s %7d %8.1f %8.1f %8.1f %8.1f" $name registers \
        [dict size [dict get $arrivals $name]] $low $mean $high [expr {$high - $low}]]
    if {[dict exists $macro_arrivals $name]} {
        set values [dict get $macro_arrivals $name]
        lassign [summary $values] macro_low macro_mean macro_high
        say $report [format "%-8s %-9s %7d %8.1f %8.1f %8.1f %8.1f" $name macros \
            [llength $values] $macro_low $macro_mean $macro_high [expr {$macro_high - $macro_low}]]
        set all [concat [dict values [dict get $arrivals $name]] $values]
        lassign [summary $all] all_low all_mean all_high
        say $report [format "%-8s %-9s %7d %8.1f %8.1f %8.1f %8.1f" $name both \
            [llength $all] $all_low $all_mean $all_high [expr {$all_high - $all_low}]]
    }
}

say $report ""
say $report "Registers on port paths against their clock's mean arrival at the registers (ps)"
say $report ""
say $report [format "%-8s %7s %9s %9s %8s   %-7s %s" clock count earliest latest limit verdict "worst register"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [expr {[get_property $clock period]}]
    set limit [expr {max($limit_share * $period, $limit_floor)}]
    if {$limit_override ne ""} {
        set limit $limit_override
    }
    set mean [dict get $means $name]
    set count 0
    set earliest inf
    set latest -inf
    set worst ""
    set worst_offset 0.0
    dict for {register port} $port_registers {
        if {![dict exists $arrivals $name $register]} continue
        set offset [expr {[dict get $arrivals $name $register] - $mean}]
        set earliest [expr {min($earliest, $offset)}]
        set latest [expr {max($latest, $offset)}]
        if {abs($offset) >= abs($worst_offset)} {
            set worst_offset $offset
            set worst "$register ($port)"
        }
        incr count
        if {abs($offset) > $limit} {
            lappend failures [format "%s: %s at %+.1f ps from the mean, limit %.1f ps" $name $register $offset $limit]
        }
    }
    if {$count == 0} {
        say $report [format "%-8s %7d %9s %9s %8.1f   %-7s" $name 0 - - $limit none]
        continue
    }
    set verdict [expr {max(abs($earliest), abs($latest)) > $limit ? "FAIL" : "pass"}]
    say $report [format "%-8s %7d %+9.1f %+9.1f %8.1f   %-7s %s" $name $count $earliest $latest $limit $verdict $worst]
}
set macros_on_ports 0
dict for {register port} $port_registers {
    set found 0
    foreach clock [all_clocks] {
        incr found [dict exists $arrivals [get_name $clock] $register]
    }
    if {$found} continue
    if {[is_macro [get_cells $register]]} {
        incr macros_on_ports
    } else {
        lappend failures "$register ($port) is on a port path but was not measured"
    }
}
say $report ""
say $report "Port registers: [dict size $port_registers], of them macros: $macros_on_ports;\
    clock gates on port paths, not judged: [llength [lsort -unique $port_gates]]"

foreach failure [lrange $failures 0 19] {
    say $report "FAIL  $failure"
}
if {[llength $failures]} {
    say $report "CLOCK SKEW CHECK FAIL at the $corner corner: [llength $failures] port registers over the limit"
    close $report
    exit 1
}
say $report "CLOCK SKEW CHECK PASS at the $corner corner"
close $report
