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
global_connect
puts "Scan swap: $swapped flops now scan flops"

write_stage 2_3_scan_swap
