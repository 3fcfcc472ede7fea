# ----------------------------------------------------------------------
# eco_place.tcl  ECO netlist change and placement on the frozen database
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/eco_common.tcl

open_stage_corners final
set ::clock_tree_built 1
read_timing
set block [ord::get_db_block]
file mkdir build/eco/place

set eco_netlist build/eco/scan/amo.v
# ----------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------
# Cells with their places and kinds, and each net's pins, to find what the change touches
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set frozen_cells [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set frozen_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }
}
set frozen_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set frozen_nets [$net getName] [net_pins $net]
    }
}

# ----------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------
# Fill comes out so that the new cells find room, and goes back where they left it.
set fill [fill_record]
remove_fillers
source tools/eco_netlist.tcl

# ----------------------------------------------------------------------
# Legal places for the new cells
# ----------------------------------------------------------------------
# Every frozen cell is locked, so that legalisation moves only the new ones.
proc place_new_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::frozen_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::frozen_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $::frozen_cells $name] 2]
        }
    }
}
place_new_cells

# ----------------------------------------------------------------------
# Repair of the changed logic
# ----------------------------------------------------------------------
# The netlist change joins some frozen gates straight to registers whose loads the
# frozen layout had buffered, and the new cones have no buffers yet. Frozen cells
# are held as they are, so the repairs buffer those nets and size only new cells.
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_limits
estimate_parasitics -placement
set eco_routed 0
source tools/eco_setup_repair.tcl
place_new_cells
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

restore_fill $fill
check_placement
global_connect
check_supplies

# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------
# Nets whose pins differ from the frozen ones lose their wires and are routed again.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [net_pins $net]} {
        lappend touched $name
    }
}
set moved {}
set removed 0
foreach {name entry} $frozen_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[$inst getLocation] ne [lindex $entry 0]} {
        lappend moved "$name ([lindex $entry 1] at [lindex $entry 0], now [[$inst getMaster] getName] at [$inst getLocation])"
    }
}
set channel [open build/eco/place/touched_nets.txt w]
puts $channel [join [lsort $touched] \n]
close $channel
set added 0
foreach inst [$block getInsts] {
    if {![is_fill $inst] && ![dict exists $frozen_cells [$inst getName]]} {
        incr added
    }
}
puts [format "ECO cells: %d added, %d removed, %d moved; %d nets with other pins" \
    $added $removed [llength $moved] [llength $touched]]
if {[llength $moved] > 0} {
    error "frozen cells moved: [join $moved {, }]"
}

read_timing
check_constraints
save_stage eco/place
write_verilog -remove_cells [concat $tap_cell $fill_cells] build/eco/place/$design.v
