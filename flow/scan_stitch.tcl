# ----------------------------------------------------------------------
# scan_stitch.tcl  Scan chains of the amo block, stitched by location
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# A speed grade with a spare field stitches the database that holds it
set stitch_from gplace
if {[info exists spare_reach]} {
    set stitch_from spares
}
open_stage $stitch_from
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

# Follows a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    global clock_port_of
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists clock_port_of($net)]} {
            set clock_port_of($start) $clock_port_of($net)
            return $clock_port_of($net)
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set clock_port_of($start) [$bterm getName]
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        if {[dict exists $inputs CLK]} {
            set net [dict get $inputs CLK]
        } elseif {[dict size $inputs] == 1} {
            set net [lindex [dict values $inputs] 0]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan flop [$inst getName] is stitched already"
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
        core_clk { set domain core }
        apb_pclk { set domain apb }
        default  { error "scan flop [$inst getName] is clocked from '$port'" }
    }
    dict set flops [$inst getName] [list $domain $inst]
}

# ----------------------------------------------------------------------
# Units of the chains
# ----------------------------------------------------------------------

# A synchroniser's first stage is always followed by its own second stage, so the
# first stage drives nothing but the second and never ends a chain.
set units(core) {}
set units(apb)  {}
dict for {name entry} $flops {
    lassign $entry domain inst
    if {[string match *second_stage* $name]} {
        continue
    }
    set members [list $inst]
    if {[string match *first_stage* $name]} {
        set partner [string map {first_stage second_stage} $name]
        if {![dict exists $flops $partner] || [lindex [dict get $flops $partner] 0] ne $domain} {
            error "synchroniser stage $name has no second stage $partner in its domain"
        }
        lappend members [lindex [dict get $flops $partner] 1]
    }
    set box [$inst getBBox]
    lappend units($domain) [list [microns [$box xMin]] [microns [$box yMin]] $members]
}
dict for {name entry} $flops {
    if {[string match *second_stage* $name] && ![dict exists $flops [string map {second_stage first_stage} $name]]} {
        lassign $entry domain inst
        set box [$inst getBBox]
        lappend units($domain) [list [microns [$box xMin]] [microns [$box yMin]] [list $inst]]
    }
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

# Serpentine over columns of the given width, columns taken west to east or east to west
proc serpentine {units direction} {
    global scan_column_width
    set columns [dict create]
    foreach unit $units {
        dict lappend columns [expr {int(floor([lindex $unit 0] / $scan_column_width))}] $unit
    }
    set order {}
    set upward 1
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
        set keys [lreverse $keys]
    }
    foreach key $keys {
        set column [lsort -real -index 1 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        set upward [expr {!$upward}]
    }
    return $order
}

# Each chain takes a horizontal strip of equal flop count, runs west along the strip's
# upper half from its scan_in pin and comes back east along the lower half to scan_out.
proc plan_chains {units count} {
    set total 0
    foreach unit $units {
        incr total [llength [lindex $unit 2]]
    }
    set chains {}
    set strip {}
    set taken 0
    set chain 1
    foreach unit [lsort -real -decreasing -index 1 $units] {
        lappend strip $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken >= $chain * $total / double($count) && $chain < $count} {
            lappend chains $strip
            set strip {}
            incr chain
        }
    }
    lappend chains $strip

    set ordered {}
    foreach strip $chains {
        set half  [expr {[llength $strip] / 2}]
        set upper [lrange $strip 0 [expr {$half - 1}]]
        set lower [lrange $strip $half end]
        set order [concat [serpentine $upper west] [serpentine $lower east]]
        set flops {}
        foreach unit $order {
            lappend flops {*}[lindex $unit 2]
        }
        lappend ordered $flops
    }
    return $ordered
}

set chains  [concat [plan_chains $units(core) $core_chains] [plan_chains $units(apb) $apb_chains]]
set domains [concat [lrepeat $core_chains core] [lrepeat $apb_chains apb]]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan]
        $iterm connect $net
    }
    return $net
}

# Removes the driver of a net that drives nothing, and so on back along its inputs
proc remove_unloaded {net} {
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
        return
    }
    set driver [[lindex $iterms 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

# scan_out ports are tied low until stitched, through a tie cell or a port buffer.
proc drive_port {port net} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_unloaded $old
    }
    $bterm connect $net
}

proc input_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

set index 0
foreach chain $chains domain $domains {
    set previous [input_net scan_in\[$index\]]
    set length 0.0
    set last_box ""
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        set box [$inst getBBox]
        if {$last_box ne ""} {
            set length [expr {$length + [microns [expr {abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])}]]}]
        }
        set last_box $box
    }
    drive_port scan_out\[$index\] $previous
    puts [format "chain %d  %-4s  %5d flops  %8.0f um" $index $domain [llength $chain] $length]
    incr index
}

read_timing
check_constraints

save_stage stitch
