# ============================================================================
# lookup_slack.tcl: lookup and step loop slack at one corner
# ============================================================================

foreach variable {LOOKUP_CORNER LOOKUP_OUT LOOKUP_SIGNOFF LANES TECH_LEF CELL_LEFS MACRO_LEFS LIBS_SLOW LIBS_FAST MACRO_LIBS} {
    if {![info exists ::env($variable)]} {
        error "$variable is not set"
    }
}
set corner $::env(LOOKUP_CORNER)
if {$corner ni {slow fast}} {
    error "LOOKUP_CORNER is slow or fast, not $corner"
}
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Sign-off's own database and its extraction for this corner are read, so
# that every slack here is the one that sign-off reports. A DEF given in
# LOOKUP_DEF replaces the database.
set signoff $::env(LOOKUP_SIGNOFF)
set spef_corner [dict get {slow SS fast FF} $corner]
set def_file  [setting LOOKUP_DEF ""]
set db_file   [file join $signoff layout final.odb]
set spef_file [setting LOOKUP_SPEF [file join $signoff parasitics $spef_corner.spef]]
set sdc_file  [setting LOOKUP_SDC constraints/mtf_refit.func.sdc]
set threads   [setting LOOKUP_THREADS 4]
set layout_file [expr {$def_file ne "" ? $def_file : $db_file}]
foreach {input text} [list $layout_file "routed layout" $spef_file "$spef_corner parasitics" $sdc_file constraints] {
    if {![file readable $input]} {
        puts "FAIL  cannot read the $text $input, which sign-off writes: run make signoff first"
        exit 1
    }
}
set out $::env(LOOKUP_OUT)
file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Layout, libraries, parasitics and constraints
# ----------------------------------------------------------------------------
set libraries [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)]
foreach lib $libraries {
    read_liberty $lib
}

if {$def_file ne ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $def_file
} else {
    read_db $db_file
}

# Lanes: the level's count, held against the lane instances of the layout
if {![string is integer -strict $::env(LANES)] || $::env(LANES) < 1} {
    error "LANES is a lane count, not $::env(LANES)"
}
set lanes {}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    lappend lanes $lane
}
set layout_lanes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^gen_lane\\?\[([0-9]+)\\?\]\.} [$inst getName] -> lane] && $lane ni $layout_lanes} {
        lappend layout_lanes $lane
    }
}
set layout_lanes [lsort -integer $layout_lanes]
if {$layout_lanes ne $lanes} {
    puts "FAIL  the layout has lanes [join $layout_lanes {, }], and LANES = $::env(LANES) asks for [join $lanes {, }]"
    exit 1
}

# The parasitics go in ahead of the constraints, as in sign-off, so that the
# port budgets are taken from the annotated clock tree.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# OpenSTA patterns know only * and ?, so brackets in them are literal.
set failures {}
proc fail {text} {
    puts "FAIL  $text"
    lappend ::failures $text
}

proc cells {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_cells -quiet $pattern]
        if {![llength $matched]} {
            return {}
        }
        lappend found {*}$matched
    }
    return $found
}

proc bits {name first count} {
    set patterns {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend patterns "$name\[$bit\]\$*"
    }
    return $patterns
}

set registers [all_registers -cells -edge_triggered]

proc lane_registers {lane} {
    set prefix "gen_lane\[$lane\].u_lane."
    set found {}
    foreach cell $::registers {
        set name [get_full_name $cell]
        if {[string first $prefix $name] == 0
            && [string first ${prefix}trk_ $name] != 0} {
            lappend found $cell
        }
    }
    return $found
}

# Banks: name, crossbar generate block, its index, macro, lane return group
set banks {}
foreach n {1 2 3 4} {
    lappend banks [list coef_$n gen_table [expr {$n - 1}] u_coef_bank_$n coef 0]
}
foreach n {1 2 3 4} {
    lappend banks [list gain_$n gen_table [expr {$n + 3}] u_gain_bank_$n gain 1]
}
foreach n {1 2 3} {
    lappend banks [list stub_own_$n gen_stub [expr {$n - 1}] u_stub_own_$n own 2]
}
foreach n {1 2 3} {
    lappend banks [list stub_nbr_$n gen_stub [expr {$n + 2}] u_stub_nbr_$n nbr 3]
}

# Station 4 banks: name, read register of the seed scheduler, macro, capture
# register group
set seed_banks {
    {stub_own_4 {s4_rd_en s4_rd_addr} u_stub_own_4 own}
    {stub_nbr_4 {s4_nbr_rd_en s4_nbr_rd_addr} u_stub_nbr_4 nbr}
}

set crossbar u_lookup_xbar
proc bank_request {generate index} {
    set block "$::crossbar.$generate\[$index\]"
    if {$generate eq "gen_table"} {
        set patterns [bits $::crossbar.table_addr [expr {8 * $index}] 8]
        lappend patterns "$::crossbar.table_ce\[$index\]\$*"
    } else {
        set patterns [bits $::crossbar.stub_rd_addr [expr {7 * $index}] 7]
        lappend patterns "$::crossbar.stub_rd_en\[$index\]\$*"
    }
    lappend patterns "$block.request_valid*"
    return $patterns
}

# The word-valid bit of a stub bank is sampled at the macro's read edge and
# masks its output, so it belongs to the macro's stages.
proc macro_side {generate macro} {
    set patterns [list $macro.u_ram]
    if {$generate eq "gen_stub"} {
        lappend patterns "$macro.read_valid*"
    }
    return $patterns
}

proc bank_return {generate index} {
    set block "$::crossbar.$generate\[$index\]"
    list "$block.return_data*" "$block.return_valid*"
}

proc lane_request {lane} {
    set prefix "gen_lane\[$lane\].u_lane"
    list "$prefix.req_*" "$prefix.stage_valid\[1\]\$*"
}

proc lane_return {lane group index} {
    set prefix "gen_lane\[$lane\].u_lane"
    list "$prefix.return_$group*" "$prefix.gen_return_gate\[$index\].u_gate.u_icg"
}

# Paths end at the functional inputs alone: the data pin of a register, the
# enable of a clock gate and the read side of a macro. The scan inputs keep
# their hold checks with scan_en held low, but belong to the shift mode.
proc functional_inputs {cells} {
    set found {}
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            set name [regsub {.*/} [get_full_name $pin] {}]
            if {[regexp {^(D|ENA|addr_in\[\d+\]|ce_in|raddr_in\[\d+\]|ren_in)$} $name]} {
                lappend found $pin
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
sta::set_report_path_format full_clock
set paths_report [open [file join $out paths.rpt] w]
set period [sta::time_sta_ui [[get_clocks clk] period]]

# The launch and capture edges are read from the path report: a setup check
# one period on and a hold check on the launch edge show that no multicycle
# moved it.
proc edges_of {text} {
    set times {}
    foreach line [split $text \n] {
        if {[regexp {^\s*\S+\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> time clock]} {
            lappend times [list $clock $time]
        }
    }
    return $times
}

proc worst {label side from to} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set inputs [functional_inputs $to]
    if {![llength $from] || ![llength $inputs]} {
        fail "$label $check: no register matches the stage's patterns"
        return {}
    }
    set ends [find_timing_paths -from $from -to $inputs -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    set chosen ""
    foreach end $ends {
        if {$chosen eq "" || [$end slack] < [$chosen slack]} {
            set chosen $end
        }
    }
    if {$chosen eq ""} {
        fail "$label $check: no timed path"
        return {}
    }

    with_output_to_variable text [list sta::report_path_end $chosen]
    puts $::paths_report "==== $label $check"
    puts $::paths_report $text
    set edges [edges_of $text]
    set shift [expr {$side eq "max" ? $::period : 0.0}]
    if {[$chosen is_unconstrained] || [$chosen is_path_delay]} {
        fail "$label $check: the path carries a path delay exception"
    } elseif {[llength $edges] != 2 || [lindex $edges 0 0] ne "clk" || [lindex $edges 1 0] ne "clk"} {
        fail "$label $check: the path is not timed from clk to clk ($edges)"
    } elseif {abs([lindex $edges 1 1] - [lindex $edges 0 1] - $shift) > 0.01} {
        fail "$label $check: capture edge at [lindex $edges 1 1] ps after launch at [lindex $edges 0 1] ps"
    }
    set start [get_full_name [[[$chosen path] start_path] pin]]
    set finish [get_full_name [$chosen pin]]
    list [format %.1f [sta::time_sta_ui [$chosen slack]]] $start $finish
}

set results {}
proc measure {lane item stage from to} {
    set label "lane $lane $item $stage"
    if {$lane eq "-"} {
        set label "$item $stage"
    } elseif {$lane eq "seed"} {
        set label "seed $item $stage"
    }
    set row [list $lane $item $stage]
    foreach side {max min} {
        set found [worst $label $side $from $to]
        if {![llength $found]} {
            set found {- - -}
        }
        lappend row {*}$found
    }
    lappend ::results $row
}

# ----------------------------------------------------------------------------
# Lookup stages
# ----------------------------------------------------------------------------
# The bank request to macro and macro to bank return stages are the bank's
# own, so they are timed once and shared by the lanes.
foreach bank $banks {
    lassign $bank name generate index macro
    set macro_cells [cells [macro_side $generate $macro]]
    measure - $name macro [cells [bank_request $generate $index]] $macro_cells
    measure - $name return $macro_cells [cells [list "$crossbar.$generate\[$index\].return_data*"]]
}

foreach lane $lanes {
    set requests [cells [lane_request $lane]]
    foreach bank $banks {
        lassign $bank name generate index macro group group_index
        measure $lane $name request $requests [cells [bank_request $generate $index]]
        measure $lane $name crossbar [cells [bank_return $generate $index]] \
            [cells [lane_return $lane $group $group_index]]
    }
}

# ----------------------------------------------------------------------------
# Seed reads
# ----------------------------------------------------------------------------
# The lanes never read the station 4 banks. The seed scheduler reads both at
# once, one chamber a cycle, and takes the words straight into its capture
# registers. Its read register is loaded from the crossing timer, so any
# register may start the request stage.
set scheduler u_seed_sched
foreach bank $seed_banks {
    lassign $bank name read_names macro group
    set read_register [cells [lmap read_name $read_names {string cat $scheduler.$read_name*}]]
    set macro_cells [cells [macro_side gen_stub $macro]]
    measure seed $name request $registers $read_register
    measure seed $name macro $read_register $macro_cells
    measure seed $name capture $macro_cells \
        [cells [list "$scheduler.gen_capture\[*\].${group}_stub_q*" "$scheduler.gen_capture\[*\].${group}_present_q*"]]
}

# ----------------------------------------------------------------------------
# Step loop
# ----------------------------------------------------------------------------
# The lane's own stages run from the state register round to it again, less
# the four lookup stages above. The track register leaves the loop.
foreach lane $lanes {
    set prefix "gen_lane\[$lane\].u_lane"
    set own [lane_registers $lane]
    set gates {}
    foreach gate [get_cells -quiet "$prefix.*.u_icg"] {
        if {![string match *u_track_gate* [get_full_name $gate]]} {
            lappend gates $gate
        }
    }
    measure $lane loop lane $own [concat $own $gates]
    measure $lane loop state $own [cells [list "$prefix.state\[*" "$prefix.u_state_gate.u_icg"]]
}

# The whole loop of a lane is its worst stage, lookup included.
foreach lane $lanes {
    set row [list $lane loop step]
    foreach slack_column {3 6} {
        set chosen {}
        foreach result $::results {
            if {[lindex $result 0] ni [list $lane -]} continue
            set slack [lindex $result $slack_column]
            if {$slack eq "-"} {
                set chosen {- - -}
                break
            }
            if {![llength $chosen] || $slack < [lindex $chosen 0]} {
                set chosen [lrange $result $slack_column [expr {$slack_column + 2}]]
            }
        }
        lappend row {*}$chosen
    }
    lappend results $row
}
close $paths_report

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# Every exception of the constraints as read is listed. One that names a
# lookup or lane instance, the clock clk or a library cell, or that names
# nothing, can reach these paths and fails.
write_sdc [file join $out constraints.sdc]
set channel [open [file join $out constraints.sdc]]
set written [string map [list "\\\n" " "] [read $channel]]
close $channel

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups}
set lookup_objects {gen_lane|u_lookup_xbar|u_coef_bank|u_gain_bank|u_stub_own|u_stub_nbr|u_seed_sched|get_clocks \{?clk\}?[] ]|get_lib_}
set exceptions {}
foreach line [split $written \n] {
    if {[lindex [split [string trim $line]] 0] ni $exception_commands} continue
    set line [regsub -all {\s+} [string trim $line] " "]
    set reaches [expr {[regexp $lookup_objects $line]
        || ![regexp {get_(cells|pins|ports|nets|clocks)} $line]}]
    lappend exceptions [list [expr {$reaches ? "reaches" : "apart"}] $line]
    if {$reaches} {
        fail "exception reaches the lookup or loop paths: [string range $line 0 119]"
    }
}

# Arcs disabled by set_disable_timing or to cut a loop, not by case analysis
with_output_to_variable disabled_text report_disabled_edges
set disabled {}
foreach line [split $disabled_text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {(constant|cond_default)( \S+=\S+)*$} $line]} continue
    lappend disabled $line
    if {[regexp $lookup_objects $line]} {
        fail "disabled arc on a lookup or loop path: $line"
    }
}

set channel [open [file join $out exceptions.txt] w]
puts $channel "# exceptions in $sdc_file as read ([llength $exceptions])"
foreach exception $exceptions {
    puts $channel [join $exception "  "]
}
puts $channel "# arcs disabled other than by case analysis ([llength $disabled])"
foreach line $disabled {
    puts $channel $line
}
close $channel

# ----------------------------------------------------------------------------
# Derates and the whole design
# ----------------------------------------------------------------------------
# Derates as read, by scope: all delays, or a kind of delay on library cells
set derates [dict create]
foreach line [split $written \n] {
    if {[regexp {^set_timing_derate((?: -[a-z_]+)*) -(early|late) ([0-9.]+)(?: \[get_lib_cells \{([^\}]*)\}\])?\s*$} \
            $line -> options side value lib_cell]} {
        set scope [string trim "[string map {- {}} $options] [lindex [split $lib_cell /] end]"]
        dict set derates [expr {$scope eq "" ? "all" : $scope}] $side $value
    }
}

# The worst paths of the whole design, to be set beside sign-off's figures
set design {}
foreach side {max min} {
    set chosen ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
        if {$chosen eq "" || [$end slack] < [$chosen slack]} {
            set chosen $end
        }
    }
    lappend design [format %.3f [sta::time_sta_ui [$chosen slack]]] [get_full_name [$chosen pin]]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set channel [open [file join $out slack.tsv] w]
puts $channel "# corner\t$corner"
puts $channel "# date\t[clock format [clock seconds] -format {%Y-%m-%d %H:%M:%S %Z}]"
foreach {key path} [list layout $layout_file spef $spef_file sdc $sdc_file] {
    puts $channel "# $key\t$path\t[file size $path]\t[clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]"
}
puts $channel "# lanes\t[join $lanes { }]"
puts $channel "# libraries\t[join [lmap lib $libraries {file tail $lib}] { }]"
puts $channel "# exceptions\t[llength $exceptions]\t[llength [lsearch -all -index 0 $exceptions reaches]] reaching"
puts $channel "# disabled\t[llength $disabled]"
dict for {scope sides} $derates {
    set values [lmap side {early late} {expr {[dict exists $sides $side] ? [dict get $sides $side] : "-"}}]
    puts $channel "# derate\t$scope\t[join $values \t]"
}
puts $channel "# design\t[join $design \t]"
puts $channel [join {lane item stage setup_ps setup_start setup_end hold_ps hold_start hold_end} \t]
foreach row $results {
    puts $channel [join $row \t]
}
close $channel

puts [format "%-4s %-11s %-9s %9s %9s" lane item stage setup hold]
foreach row $results {
    puts [format "%-4s %-11s %-9s %9s %9s" {*}[lrange $row 0 3] [lindex $row 6]]
}
puts "[llength $exceptions] exceptions in the constraints, [llength $disabled] arcs disabled other than by constants"
puts "whole design: worst setup [lindex $design 0] ps at [lindex $design 1], worst hold [lindex $design 2] ps at [lindex $design 3]"

if {[llength $failures]} {
    puts "FAIL  [llength $failures] failures at the $corner corner"
    exit 1
}
puts "PASS  every lookup stage and loop timed at the $corner corner, no exception on them"
