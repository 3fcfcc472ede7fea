# ----------------------------------------------------------------------
# eco_chains.tcl  Scan chains and flop kinds of the frozen database
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage final
set block [ord::get_db_block]
file mkdir build/eco/scan

# Follows a net back through buffers and inverters to the flop output or port
# that drives it, and counts the inverters on the way
proc scan_source {net} {
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverters]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match *DFF* $name] || [string match SDF* $name]} {
            return [list [$inst getName] $inverters]
        }
        if {[string match INV* $name]} {
            incr inverters
        } elseif {![string match BUF* $name]} {
            error "shift path through [$inst getName] ($name), neither buffer nor inverter"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "shift path from [$net getName] is longer than 64 cells"
}

# One line for each flop, with its kind and the flop or port ahead of it in
# its chain, and one for each scan output with the flop that drives it
set channel [open build/eco/scan/chains.txt w]
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
        continue
    }
    set ahead {- 0}
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL"} {
        set ahead [scan_source [$scan_input getNet]]
    }
    puts $channel [list flop [$inst getName] [$master getName] {*}$ahead]
    incr flops
}
set scan_chains [expr {$core_chains + $apb_chains}]
for {set index 0} {$index < $scan_chains} {incr index} {
    set bterm [$block findBTerm scan_out\[$index\]]
    puts $channel [list output scan_out\[$index\] {*}[scan_source [$bterm getNet]]]
}
close $channel
puts "$flops flops and $scan_chains scan outputs written to build/eco/scan/chains.txt"
