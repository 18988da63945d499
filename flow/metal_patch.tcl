# ============================================================================
# metal_patch.tcl: release 1.3 change connected on spare cells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set base [file normalize [file rootname $::env(METAL_BASE)]]
read_stage $base 1
set block [ord::get_db_block]
set reports [file join $flow_dir reports]
file mkdir $reports

# Gates, spares and pins of the change
set change_tcl [file join $flow_dir 9_1_metal_change.tcl]
exec python3 scripts/metal_change.py --netlist $base.v --def $base.def \
    --change $::env(METAL_CHANGE) --libs {*}$::env(LIBS_SLOW) --spare-prefix $spare(prefix) \
    --tcl $change_tcl --report [file join $reports 9_metal.change.rpt] >@ stdout

# Connections
# Every net that loses or gains a pin loses its wires, which the routing
# stage draws again with every other wire held.
set touched [dict create]

proc metal_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::touched $name new
}

proc metal_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no cell $inst_name"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    if {![dict exists $::touched $net_name]} {
        dict set ::touched $net_name 1
    }
}

source $change_tcl

set wires 0
dict for {name _} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}

# One driver on every touched net, and a load on every new one
set faults 0
set unloaded {}
dict for {name _} $touched {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1 || ($loads == 0 && [dict get $touched $name] eq "new")} {
        puts "Metal: net $name has $drivers drivers and $loads loads"
        incr faults
    } elseif {$loads == 0} {
        lappend unloaded $name
    }
}
if {$faults} {
    error "$faults nets of the change are not driven once and loaded"
}

set listing [open [file join $reports 9_metal.touched.rpt] w]
set added [open [file join $reports 9_metal.new_nets.rpt] w]
foreach name [lsort [dict keys $touched]] {
    puts $listing $name
    if {[dict get $touched $name] eq "new"} {
        puts $added $name
    }
}
close $listing
close $added
puts "Metal: [dict size $touched] nets touched, $wires of them had wires"
foreach name $unloaded {
    puts "Metal: net $name keeps its driver and has no load left"
}

global_connect
write_stage 9_1_metal_patch
write_verilog [file join $flow_dir 9_1_metal_patch.v]
