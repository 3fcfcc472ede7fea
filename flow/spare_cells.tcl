# ----------------------------------------------------------------------
# spare_cells.tcl  Spare-cell field and revision cell pairs
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage gplace
set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# ----------------------------------------------------------------------
# Standard-cell regions
# ----------------------------------------------------------------------

# Bands above, between and below the two macro rows, and the channels inside
# each row, all from the macros' places and kept clear of their halos
set core [$block getCoreArea]
set halo [dbu $macro_halo]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
lassign [lsort -integer [dict keys $rows]] south_row north_row
set south_top [lindex [dict get $rows $south_row] 0 2]
set north_top [lindex [dict get $rows $north_row] 0 2]

set regions [list \
    [list south  [$core xMin] [$core yMin] [$core xMax] [expr {$south_row - $halo}]] \
    [list middle [$core xMin] [expr {$south_top + $halo}] [$core xMax] [expr {$north_row - $halo}]] \
    [list north  [$core xMin] [expr {$north_top + $halo}] [$core xMax] [$core yMax]]]

foreach row_bottom [list $south_row $north_row] {
    set macros [lsort -integer -index 0 [dict get $rows $row_bottom]]
    for {set index 1} {$index < [llength $macros]} {incr index} {
        set left  [expr {[lindex $macros [expr {$index - 1}] 1] + $halo}]
        set right [expr {[lindex $macros $index 0] - $halo}]
        if {$right > $left} {
            set top [lindex $macros $index 2]
            lappend regions [list channel $left $row_bottom $right $top]
        }
    }
}

# ----------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------

# Each region is cut into the fewest equal tiles whose half width and half
# height add up to the reach, so that every row site lies within the reach
# of a group, measured along x and y as a wire runs. A group stands at the
# centre of each tile.
set reach [dbu $spare_reach]
set centres {}
foreach region $regions {
    lassign $region kind left bottom right top
    set width  [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    set best {}
    for {set rows_y 1} {$rows_y <= 8} {incr rows_y} {
        set spare_x [expr {$reach - $height / (2.0 * $rows_y)}]
        if {$spare_x <= 0} {
            continue
        }
        set columns_x [expr {int(ceil($width / (2.0 * $spare_x)))}]
        if {$best eq "" || $columns_x * $rows_y < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns_x $rows_y]
        }
    }
    lassign $best columns_x rows_y
    for {set row 0} {$row < $rows_y} {incr row} {
        for {set column 0} {$column < $columns_x} {incr column} {
            set x [expr {round($left + ($column + 0.5) * $width / $columns_x)}]
            set y [expr {round($bottom + ($row + 0.5) * $height / $rows_y)}]
            lappend centres [list $kind $x $y]
        }
    }
    puts [format "%-8s %6.1f x %5.1f um  %d x %d groups" $kind [microns $width] [microns $height] $columns_x $rows_y]
}

# Numbered from south to north, then west to east
set centres [lsort -integer -index 2 [lsort -integer -index 1 $centres]]

# ----------------------------------------------------------------------
# Flavour of the surrounding logic
# ----------------------------------------------------------------------

# The most common threshold flavour of the logic cells within the reach
proc local_flavour {x y} {
    global block reach
    set count [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            continue
        }
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            continue
        }
        lassign [$inst getLocation] cell_x cell_y
        if {abs($cell_x - $x) + abs($cell_y - $y) <= $reach} {
            dict incr count $flavour
        }
    }
    set best R
    dict for {flavour cells} $count {
        if {$cells > [dict get $count $best]} {
            set best $flavour
        }
    }
    return $best
}

# The design's own scan flop is its most common one
set flop_count [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        dict incr flop_count $name
    }
}
set spare_flop_master ""
dict for {name count} $flop_count {
    if {$spare_flop_master eq "" || $count > [dict get $flop_count $spare_flop_master]} {
        set spare_flop_master $name
    }
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set core_clock  [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set row_step    [dbu $row_height]
set site_step   [dbu $site_width]

# Cells of a group stand in two rows around its centre, the logic in the
# lower row and the tie and flops in the upper; legalisation takes them
# to free sites nearby.
proc place_row {insts x y} {
    global site_step
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$x - $width / 2}]
    set x [expr {$x - $x % $site_step}]
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
}

proc new_cell {name master} {
    global db block
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master for $name"
    }
    return [odb::dbInst_create $block $cell $name]
}

set group_index 0
set created 0
foreach centre $centres {
    lassign $centre kind x y
    set flavour [local_flavour $x $y]
    set prefix [format spare_%02d $group_index]

    set tie [new_cell ${prefix}_tielo ${spare_tie}_ASAP7_75t_$flavour]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1

    set logic {}
    foreach {base count} $spare_logic {
        for {set copy 0} {$copy < $count} {incr copy} {
            set kind_name [string tolower [regsub {x\d+$} $base {}]]
            set inst [new_cell ${prefix}_${kind_name}_$copy ${base}_ASAP7_75t_$flavour]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            $inst setDoNotTouch 1
            lappend logic $inst
        }
    }

    # Flops are clocked on the ungated clock and shift in the chains, so
    # they are left free of dont_touch for the tree builder.
    set flops {}
    for {set copy 0} {$copy < $spare_flops} {incr copy} {
        set flop [new_cell ${prefix}_flop_$copy $spare_flop_master]
        [$flop findITerm D] connect $low
        [$flop findITerm CLK] connect $core_clock
        [$flop findITerm SE] connect $scan_enable
        lappend flops $flop
    }
    $low setDoNotTouch 1

    set y [expr {$y - $y % $row_step}]
    place_row $logic $x $y
    place_row [concat [list $tie] $flops] $x [expr {$y + $row_step}]
    incr created [expr {1 + [llength $logic] + [llength $flops]}]
    puts [format "%s  %-7s at %6.1f %6.1f  flavour %s" $prefix $kind [microns $x] [microns $y] $flavour]
    incr group_index
}
puts "$group_index spare groups, $created cells, flops $spare_flop_master"

# ----------------------------------------------------------------------
# Revision cell pairs
# ----------------------------------------------------------------------

# Each revision bit has a tie of either polarity. The free one goes beside the
# one that drives the bit, so that a metal change moves one short connection.
set pairs 0
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "u_apb.u_revision.g_bit\[$bit\].u_high"]
    set low  [$block findInst "u_apb.u_revision.g_bit\[$bit\].u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
        error "revision bit $bit has no pair of tie cells"
    }
    set used {}
    set free {}
    foreach inst [list $high $low] {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            lappend used $inst
        } else {
            lappend free $inst
        }
    }
    if {[llength $used] != 1} {
        error "revision bit $bit has [llength $used] driving ties"
    }
    lassign [$used getLocation] x y
    $free setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $free setPlacementStatus PLACED
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr pairs
}
puts "$pairs revision bits with their free ties placed beside them"

global_connect
check_supplies

save_stage spares
