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
# Clock pins of the new flops
# ----------------------------------------------------------------------
# The netlist change joins a new flop to any net of its clock tree, often a
# trunk or a leaf that feeds clock gates, which reach it 50 to 90 ps before
# the leaves of the registers and break the port-register skew. Each new flop
# goes to the nearest leaf of the same tree that already clocks frozen flops.
# The frozen leaf buffers have no drive to spare, so the new flops of a leaf
# hang on a twin of its buffer, driven from the same net, up to 24 a twin.
proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
    return [string match clkbuf_* [$inst getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc clock_root {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [is_clock_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
        set driver [net_driver $net]
    }
    return $net
}

proc register_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set below {}
        set frozen_flops 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_clock_buffer $inst]} {
                lappend below [[$inst findITerm Y] getNet]
            } elseif {[is_flop $inst] && [dict exists $::frozen_cells [$inst getName]]} {
                incr frozen_flops
            }
        }
        if {[llength $below] == 0 && $frozen_flops > 0} {
            lappend leaves $net
        }
        lappend pending {*}$below
    }
    return $leaves
}

set leaf_flops [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $frozen_cells [$inst getName]] || ![is_flop $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set leaves [register_leaves [clock_root [$clock_pin getNet]]]
    if {[lsearch -exact $leaves [$clock_pin getNet]] >= 0} {
        continue
    }
    if {[llength $leaves] == 0} {
        error "the clock tree of [$inst getName] has no leaf with frozen flops"
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign [[net_driver $leaf] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $leaf]
        }
    }
    dict lappend leaf_flops [[lindex $best 1] getName] $inst
}

set twins 0
set moved_clock_pins 0
dict for {leaf_name flops} $leaf_flops {
    set leaf [$block findNet $leaf_name]
    set buffer [net_driver $leaf]
    if {$buffer eq "NULL" || ![is_clock_buffer $buffer]} {
        error "leaf $leaf_name of the new flops [lindex $flops 0] and others is not driven by a clock buffer"
    }
    set parent [[$buffer findITerm A] getNet]
    for {set first 0} {$first < [llength $flops]} {incr first 24} {
        set group [lrange $flops $first [expr {$first + 23}]]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        incr twins
        set twin [odb::dbInst_create $block [$buffer getMaster] clkbuf_eco_$twins]
        set net [odb::dbNet_create $block clknet_eco_$twins]
        $net setSigType CLOCK
        [$twin findITerm A] connect $parent
        [$twin findITerm Y] connect $net
        $twin setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $twin setPlacementStatus PLACED
        foreach inst $group {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $net
            incr moved_clock_pins
        }
    }
}
puts "new flops on twins of their leaf buffers: $moved_clock_pins flops, $twins buffers"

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
