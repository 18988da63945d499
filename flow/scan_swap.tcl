# ============================================================================
# scan_swap.tcl: plain flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_2_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# The scan twin has the same D, CLK and QN pins plus SE and SI, so the
# database cannot swap the master in place: each flop is made again under
# its own name, which the equivalence check pairs by, in its own group.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing in the netlist"
}

set twin_of [dict create]
foreach {plain twin} $scan(flop_twin) {
    foreach vt {L SL} {
        dict set twin_of ${plain}_ASAP7_75t_$vt [$db findMaster ${twin}_ASAP7_75t_$vt]
    }
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twin_of $master]} {
        if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
            lappend left "[$inst getName] ($master)"
        }
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twin_of $master] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}
if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 9]"
}

# Clock gates that synthesis adds come with the test enable tied low, which
# would stop their flops' clocks while the chains shift. Their test enable
# is scan_en, as for the gates of the RTL.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq $scan_enable} continue
    set driver ""
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
    }
    if {$net ne "NULL" && ($driver eq "" || ![string match TIELO* [$driver getName]])} {
        error "clock gate [$inst getName] has a test enable that is neither scan_en nor tied low"
    }
    $test connect $scan_enable
    incr opened
}
global_connect
puts "Scan swap: $opened clock gates of synthesis opened by scan_en"
puts "Scan swap: $swapped flops now scan flops"

write_stage 2_3_scan_swap
