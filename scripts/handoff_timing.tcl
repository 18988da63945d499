# ============================================================================
# handoff_timing.tcl: port timing of the Liberty view against the flat block
# ============================================================================

foreach variable {TOP TIMING_SIDE TIMING_CORNER TIMING_SDC TIMING_PORTS TIMING_OUT} {
    if {![info exists ::env($variable)]} {
        error "$variable is not set"
    }
}
set top $::env(TOP)
set side $::env(TIMING_SIDE)
set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set folder [file dirname $out]
file mkdir $folder
if {$side ni {flat view}} {
    error "TIMING_SIDE is flat or view, not $side"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
switch $corner {
    SS { set libraries $::env(LIBS_SLOW) }
    FF { set libraries $::env(LIBS_FAST) }
    default { error "TIMING_CORNER is SS or FF, not $corner" }
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Flat block: routed netlist, extracted parasitics, hand-off SDC
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
    read_verilog $::env(TIMING_NETLIST)
    link_design $top
    read_sdc $::env(TIMING_SDC)
    read_spef $::env(TIMING_SPEF)
}

# ----------------------------------------------------------------------------
# Liberty view: the block as one cell in a wrapper of the same ports
# ----------------------------------------------------------------------------
if {$side eq "view"} {
    read_lef $::env(TIMING_LEF)
    read_liberty $::env(TIMING_LIB)
    set view [lindex [get_lib_cells */$top] end]
    if {$view eq ""} {
        error "$::env(TIMING_LIB) has no cell $top"
    }

    # Wrapper ports, buses kept whole
    set supplies {}
    foreach mterm [[[ord::get_db] findMaster $top] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        }
    }
    set widths [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins -of_objects $view] {
        set name [get_property $pin name]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            set name $bus
        } else {
            set bit -1
        }
        if {$name in $supplies} continue
        dict set directions $name [get_property $pin direction]
        if {![dict exists $widths $name] || $bit + 1 > [dict get $widths $name]} {
            dict set widths $name [expr {$bit + 1}]
        }
    }

    set wrapper [file join $folder ${top}_wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module ${top}_wrapper ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $channel "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
    puts $channel "  $top u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $wrapper
    link_design ${top}_wrapper

    # Wrapper constraints
    # The budgets count from a register clock pin inside the block, which
    # the view does not have, so the reference pins are dropped. The
    # compared figures do not depend on the external delays.
    set channel [open $::env(TIMING_SDC)]
    set text [read $channel]
    close $channel
    regsub -all -line {^current_design .*$} $text {} text
    regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $text {} text
    set derived [file join $folder ${top}_wrapper.sdc]
    set channel [open $derived w]
    puts -nonewline $channel $text
    close $channel
    read_sdc $derived
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------
# Input: the latest (setup) and earliest (hold) arrival at the port that
# meets the check, taken as arrival plus or minus slack, so the external
# delay drops out. Output: the latest arrival at the port.
proc ps {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

proc worst_end {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

set rows {}
foreach name $::env(TIMING_PORTS) {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        lappend rows [list $name - - missing]
        continue
    }
    set direction [get_property $port direction]
    foreach edge {rise fall} {
        if {$direction eq "input"} {
            foreach {check delay sign} {setup max 1 hold min -1} {
                set path_end [worst_end -${edge}_from $port -path_delay $delay]
                if {$path_end eq ""} {
                    lappend rows [list $name $check $edge untimed]
                    continue
                }
                set start [[$path_end path] start_path]
                set allowed [expr {[$start arrival] + $sign * [$path_end slack]}]
                lappend rows [list $name $check $edge [ps $allowed]]
            }
        } else {
            set path_end [worst_end -${edge}_to $port -path_delay max]
            if {$path_end eq ""} {
                lappend rows [list $name output $edge untimed]
                continue
            }
            lappend rows [list $name output $edge [ps [$path_end data_arrival_time]]]
        }
    }
}

set channel [open $out.tsv w]
foreach row $rows {
    puts $channel [join $row \t]
}
close $channel

if {$side eq "flat"} {
    puts "flat figures of [llength $rows] port checks at $corner in $out.tsv"
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set tolerance $::env(TIMING_TOLERANCE_PS)
set failed 0
set report [open $out.rpt w]
proc say {text} {
    puts $text
    puts $::report $text
}

# The view must be of the corner's own conditions.
set channel [open $::env(TIMING_LIB)]
set header [read $channel 4096]
close $channel
set cells [[lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0] liberty_library]
set conditions [$cells default_operating_conditions]
set corner_pvt [format "%.2f V %.0f C" [$conditions voltage] [$conditions temperature]]
if {[regexp {nom_temperature\s*:\s*([-\d.]+)} $header -> temperature] && [regexp {nom_voltage\s*:\s*([-\d.]+)} $header -> voltage]} {
    set view_pvt [format "%.2f V %.0f C" $voltage $temperature]
} else {
    set view_pvt "not stated"
}
if {$view_pvt eq $corner_pvt} {
    say "PASS  view at $view_pvt, as the $corner cells"
} else {
    say "FAIL  view at $view_pvt, the $corner cells at $corner_pvt"
    incr failed
}

set flat [dict create]
set channel [open $::env(TIMING_FLAT)]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] name check edge value
    dict set flat "$name $check $edge" $value
}
close $channel

# The view is optimistic where it allows a later setup arrival, an earlier
# hold arrival or an earlier output than the flat block does.
set compared 0
say [format "%-18s %-6s %-4s %10s %10s %8s" port check edge "view (ps)" "flat (ps)" "diff"]
foreach row $rows {
    lassign $row name check edge value
    set key "$name $check $edge"
    set reference [expr {[dict exists $flat $key] ? [dict get $flat $key] : "absent"}]
    if {![string is double -strict $value] || ![string is double -strict $reference]} {
        say "FAIL  $name $check $edge: view $value, flat $reference"
        incr failed
        continue
    }
    incr compared
    set difference [expr {$value - $reference}]
    say [format "%-18s %-6s %-4s %10.2f %10.2f %+8.2f" $name $check $edge $value $reference $difference]
    if {abs($difference) > $tolerance} {
        set optimistic [expr {($check eq "setup") == ($difference > 0)}]
        say [format "FAIL  %s %s %s: the view is %s by %.2f ps (tolerance %s ps)" $name $check $edge \
            [expr {$optimistic ? "optimistic" : "pessimistic"}] [expr {abs($difference)}] $tolerance]
        incr failed
    }
}
if {[dict size $flat] != [llength $rows]} {
    say "FAIL  the flat run has [dict size $flat] port checks, the view [llength $rows]"
    incr failed
}

if {$failed || $compared == 0} {
    say "LIBERTY CHECK FAIL $corner: $failed failures, $compared port checks compared"
    close $report
    exit 1
}
say "LIBERTY CHECK PASS $corner: $compared port checks within $tolerance ps"
close $report
