# ----------------------------------------------------------------------
# scan_swap.tcl  Replaces plain flops by scan flops of equal drive
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage pdn
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    error "port $scan_enable_port drives no net"
}

# SDFH holds the same state as DFFHQN and also has only QN, so no logic changes.
# Flops with an asynchronous reset (the reset synchronisers) have no scan twin and stay.
# odb refuses to swap masters with more pins, so each flop is made anew under its own name.
set swapped [dict create]
set kept    [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
        continue
    }
    set name [$master getName]
    if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} $name -> drive flavour]} {
        dict incr kept $name
        continue
    }
    set scan_master [$db findMaster SDFH$drive$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan flop SDFH$drive$flavour for [$inst getName]"
    }
    set flop_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename $flop_name.plain
    set scan_flop [odb::dbInst_create $block $scan_master $flop_name]
    odb::dbInst_destroy $inst
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    dict incr swapped $name
}

dict for {name count} $swapped {
    puts [format "swapped  %6d  %s" $count $name]
}
dict for {name count} $kept {
    puts [format "kept     %6d  %s" $count $name]
}

global_connect
check_supplies

save_stage scan
