# ============================================================================
# check_floorplan.tcl: placed design held to floorplan and scan targets
# ============================================================================

# Run by openroad with CHECK_DEF and the LEF variables of the Makefile.
# CHECK_SCOPE floorplan takes the floorplan's DEF and holds its sizes;
# placed takes the placed design and holds the rest. Every failed rule
# prints FAIL and the run exits 1.

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

set passed 0
set failed 0
proc rule {ok text} {
    if {$ok} {
        puts "PASS  $text"
        incr ::passed
    } else {
        puts "FAIL  $text"
        incr ::failed
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc area_of {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

foreach variable {CHECK_DEF CHECK_SCOPE TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($variable)]} {
        error "$variable is not set"
    }
}
if {![file readable $::env(CHECK_DEF)]} {
    error "cannot read $::env(CHECK_DEF)"
}
set scope $::env(CHECK_SCOPE)
if {$scope ni {floorplan placed}} {
    error "CHECK_SCOPE is floorplan or placed, not $scope"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Outline and starting utilization
# ----------------------------------------------------------------------------
if {$scope eq "floorplan"} {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE"} {
            set used [expr {$used + [area_of $master]}]
        }
    }
    set start [expr {$used / $core_area}]
    rule [expr {abs($start - $floorplan(utilization)) <= 0.01}] \
        [format "starting utilization %.1f%% (target %.0f%%)" [expr {100 * $start}] [expr {100 * $floorplan(utilization)}]]

    set aspect [expr {double([$die dx]) / [$die dy]}]
    rule [expr {abs($aspect - $floorplan(aspect)) <= 0.02}] [format "outline aspect %.3f (target %.2f)" $aspect $floorplan(aspect)]
}

set macro_list {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_list $inst
    } else {
        lappend cells $inst
    }
}

# Macros: count, orientation, status, overlap
rule [expr {[llength $macro_list] == 16}] "16 macros placed ([llength $macro_list] found)"
set unplaced 0
foreach inst [concat $macro_list [expr {$scope eq "placed" ? $cells : {}}]] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
rule [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"

foreach inst $macro_list {
    set orient [$inst getOrient]
    rule [expr {$orient in $macros(orientations)}] "[$inst getName] stands upright ($orient)"
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    rule $inside "[$inst getName] lies inside the core"
}
for {set i 0} {$i < [llength $macro_list]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macro_list]} {incr j} {
        set a [[lindex $macro_list $i] getBBox]
        set b [[lindex $macro_list $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            rule 0 "[[lindex $macro_list $i] getName] overlaps [[lindex $macro_list $j] getName]"
        }
    }
}

# Facing pairs: the pin edge (west in R0, east in MY) looks at the pin edge
# of another macro across the pin channel.
foreach inst $macro_list {
    set box [$inst getBBox]
    set faces_east [expr {[$inst getOrient] eq "MY"}]
    set partner ""
    foreach other $macro_list {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        if {$faces_east} {
            set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
            set facing [expr {[$other getOrient] eq "R0"}]
        } else {
            set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
            set facing [expr {[$other getOrient] eq "MY"}]
        }
        if {$gap >= 0 && $facing && abs($gap - $macros(pin_channel)) <= 0.5} {
            set partner [$other getName]
        }
    }
    rule [expr {$partner ne ""}] "[$inst getName] faces a macro across a $macros(pin_channel) um channel"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc side_of {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
        return none
    }
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set wrong {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    foreach side {south east north west} {
        foreach pattern $pins($side) {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set actual [side_of $bterm]
    if {$expected eq "" || $actual ne $expected} {
        lappend wrong "$name on $actual, wants [expr {$expected eq "" ? "no rule" : $expected}]"
    }
}
rule [expr {[llength $wrong] == 0}] "every port on its edge: [llength $wrong] misplaced [lrange $wrong 0 4]"

# Exchange order against the pin-order file
set order_file [file join $root $pins(order_file)]
set expected {}
set channel [open $order_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend expected [lindex $line 0] [lindex $line 1]
}
close $channel
set east {}
foreach bterm [$block getBTerms] {
    if {[side_of $bterm] ne "east"} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend east [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set east [lsort -integer -index 1 $east]
set first [expr {[llength $east] ? [lindex $east 0 1] : 0}]
set mismatches 0
foreach {name track} $expected item $east {
    lassign $item actual y
    if {$actual eq "" || $name eq ""} {
        incr mismatches
        continue
    }
    set offset [expr {[um [expr {$y - $first}]] / 0.048}]
    if {$name ne $actual || abs($offset - $track) > 0.5} {
        incr mismatches
    }
}
rule [expr {$mismatches == 0 && [llength $east] == [llength $expected] / 2}] \
    "exchange pins follow $pins(order_file) ($mismatches out of order)"

# The floorplan scope ends here; the rest needs placed cells.
if {$scope eq "floorplan"} {
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

# ----------------------------------------------------------------------------
# Keep-outs, density and threshold flavours of the placed design
# ----------------------------------------------------------------------------
# No standard cell within the halo of a macro
set intruders 0
foreach inst $macro_list {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu [expr {$macros(halo) - 0.01}]]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
            incr intruders
        }
    }
}
rule [expr {$intruders == 0}] "no cell inside a $macros(halo) um macro halo ($intruders found)"

# Utilization and the middle band
set cell_area 0.0
set band_area 0.0
set slvt 0
set logic_cells 0
set north_bottom [um [$core yMax]]
set south_top [um [$core yMin]]
foreach inst $macro_list {
    set box [$inst getBBox]
    if {[um [$box yMin]] > ([um [$core yMin]] + [um [$core yMax]]) / 2} {
        set north_bottom [expr {min($north_bottom, [um [$box yMin]] - $macros(halo))}]
    } else {
        set south_top [expr {max($south_top, [um [$box yMax]] + $macros(halo))}]
    }
}
set macro_area 0.0
foreach inst $macro_list {
    set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}]
}
# A spare whose output drives a net serves the logic and counts with it.
proc spare_in_use {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *TIELO* [[$cell getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set spare_area 0.0
foreach cell $cells {
    set master [$cell getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [area_of $master]
    lassign [$cell getLocation] x y
    if {[um $y] >= $south_top && [um $y] < $north_bottom} {
        set band_area [expr {$band_area + $area}]
    }
    if {[string match $spare(prefix)* [$cell getName]] && ![spare_in_use $cell]} {
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {($cell_area + $spare_area + $macro_area) / $core_area}]
puts [format "INFO  placed utilization %.1f%% (cells %.0f um2, spares %.0f um2, macros %.0f um2)" \
    [expr {100 * $placed}] $cell_area $spare_area $macro_area]
set band_height [expr {max($north_bottom - $south_top, 1e-3)}]
set band_density [expr {$band_area / ([um [$core dx]] * $band_height)}]
rule [expr {$north_bottom > $south_top && $band_density <= $band(max_density)}] [format "middle band %.1f to %.1f um at %.1f%% density (at most %.0f%%)" \
    $south_top $north_bottom [expr {100 * $band_density}] [expr {100 * $band(max_density)}]]
# The pair unit at the east end of the middle band or beside the stub row in
# the south-east. The placer treats its region as a guide, so nine in ten of
# its cells must lie there.
set region_x0 [expr {[um [$core xMin]] + $band(pair_unit_west) * [um [$core dx]]}]
set inside 0
set members 0
foreach cell $cells {
    if {![string match $band(pair_unit) [$cell getName]]} continue
    incr members
    lassign [$cell getLocation] x y
    if {[um $x] >= $region_x0 - 0.01 && [um $y] <= $north_bottom + 0.01} {
        incr inside
    }
}
set inside_share [expr {$members ? double($inside) / $members : 0}]
rule [expr {$inside_share >= 0.9}] [format "pair unit east of x = %.1f um below the north row: %.0f%% of %d cells" \
    $region_x0 [expr {100 * $inside_share}] $members]

set slvt_share [expr {$logic_cells ? double($slvt) / $logic_cells : 0}]
rule [expr {$slvt_share <= 0.25}] [format "SLVT cells %.1f%% of %d (at most 25%%)" [expr {100 * $slvt_share}] $logic_cells]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex $layers(signal) 1]] getRoutingLevel]
rule [expr {$top_signal <= 7 && $layers(supply_top) eq "M9"}] \
    "flow routes signals on [join $layers(signal) -] and the grid to $layers(supply_top)"
# Signal wires are read from the DEF's NETS section, which a placed DEF
# leaves empty.
set high 0
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) ([A-Za-z0-9]+) } $line -> name]} {
        set layer [$tech findLayer $name]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
            incr high
        }
    }
}
close $def_file
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
                incr high
            }
        }
    }
}
rule [expr {$high == 0}] "no signal wire or pin above [lindex $layers(signal) 1] ($high found)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match CKBUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Next stage of a chain: scan inputs or the scan output reached from a net
# through buffers and inverters alone, the clock-type ones included, which
# the repair may use on any net.
proc chain_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Spare flops, tied and open, stay off the chains.
set flops {}
set spare_flops 0
foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]]} {
        if {[string match $spare(prefix)* [$cell getName]]} {
            incr spare_flops
        } else {
            lappend flops $cell
        }
    }
}
set chained [dict create]
set chain_count 0
set problems {}
while {[set port [$block findBTerm "scan_in\[$chain_count\]"]] ne "NULL"} {
    set net [$port getNet]
    set length 0
    set domains {}
    set ended 0
    while {$net ne "NULL" && $length <= [llength $flops]} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain_count forks or stops after $length flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set ended [string equal [$load getName] "scan_out\[$chain_count\]"]
            if {!$ended} {
                lappend problems "chain $chain_count ends at [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[dict exists $chained [$inst getName]]} {
            lappend problems "[$inst getName] is in two chains"
            break
        }
        dict set chained [$inst getName] $chain_count
        set domain [clock_port [$inst findITerm CLK]]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    rule [expr {$ended && $length <= $scan(max_chain) && [llength $domains] == 1}] \
        "scan chain $chain_count: $length flops, clock [join $domains {, }]"
    incr chain_count
}
rule [expr {$chain_count > 0 && [dict size $chained] == [llength $flops]}] \
    "every scan flop on a chain: [dict size $chained] of [llength $flops] in $chain_count chains"
set chained_spares [llength [lsearch -all -glob [dict keys $chained] $spare(prefix)*]]
rule [expr {$chained_spares == 0}] "no spare flop on a chain: $chained_spares of $spare_flops"
foreach problem [lrange $problems 0 9] {
    puts "      $problem"
}

# ----------------------------------------------------------------------------
# Power feed points
# ----------------------------------------------------------------------------
# The level's sign-off settings feed each rail at the bump sites over its
# own die, and each point must lie on a strap of its own net.
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "mtf_refit"}]
# The feed points are those that the level's sign-off configuration
# includes, which a drop-in layout shares with the layout that it replaces.
set channel [open [file join $root signoff $level.toml]]
set configuration [read $channel]
close $channel
if {![regexp {"(signoff/[^"]*\.power\.toml)"} $configuration -> toml]} {
    error "signoff/$level.toml includes no power feed points"
}
set toml [file join $root $toml]
set channel [open $toml]
set text [read $channel]
close $channel
set points 0
set off 0
foreach net_name {VDD VSS} {
    set start [string first "sources.$net_name" $text]
    if {$start < 0} continue
    set body [string range $text $start [string first "\n\]" $text $start]]
    set net [$block findNet $net_name]
    set swires [expr {$net eq "NULL" ? {} : [$net getSWires]}]
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)} $body] {
        incr points
        set hit 0
        set px [ord::microns_to_dbu $x]
        set py [ord::microns_to_dbu $y]
        foreach swire $swires {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $px && $px <= [$box xMax] \
                    && [$box yMin] <= $py && $py <= [$box yMax]} {
                    set hit 1
                }
            }
        }
        if {!$hit} {
            incr off
        }
    }
}
rule [expr {$points > 0 && $off == 0}] "power feed points on their own straps: $off of $points off"

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
