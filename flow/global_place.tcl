# ----------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement of the amo block
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage scan
read_timing
check_constraints -scan_inputs_open
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------
# Channels and word columns
# ----------------------------------------------------------------------

# Macros of each row from west to east, paired MY then R0 around a channel
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend row([[$inst getBBox] yMin]) [list [[$inst getBBox] xMin] $inst]
    }
}

foreach row_bottom [array names row] {
    foreach {west east} [lsort -integer -index 0 $row($row_bottom)] {
        set west [lindex $west 1]
        set east [lindex $east 1]
        set west_box [$west getBBox]
        set east_box [$east getBBox]

        # Channel cells are the macro-input hold cells and the pair's registers, so
        # the channel is only thinned, to keep its mouths free for the lines.
        lappend channel_blockages [create_blockage -max_density $channel_density -region [list \
            [microns [$west_box xMax]] [microns [$west_box yMin]] \
            [microns [$east_box xMin]] [microns [$east_box yMax]]]]

        set middle [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
        foreach inst [list $west $east] span [list [list [$west_box xMin] $middle] [list $middle [$east_box xMax]]] {
            if {[regexp {word\D*(\d+)\D.*data_way0} [$inst getName] -> word]} {
                set column($word) $span
            }
        }
    }
}

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# The taps at the channel ends stand under these blockages, which the legality check
# refuses, so they are dropped once the cells are spread.
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

# ----------------------------------------------------------------------
# Word columns
# ----------------------------------------------------------------------

# The placer closes every region to other cells, so the columns are held by the pins
# and macros alone and only measured here.
foreach inst [$block getInsts] {
    if {![regexp {^g_word\W*(\d+)\W*\.} [$inst getName] -> word] || [[$inst getMaster] isBlock]} {
        continue
    }
    set x [expr {[[$inst getBBox] xMin] + [[$inst getBBox] getDX] / 2}]
    lassign $column($word) left right
    dict incr column_cells $word
    if {$x >= $left && $x <= $right} {
        dict incr column_inside $word
    }
}
dict for {word cells} $column_cells {
    set inside [expr {[dict exists $column_inside $word] ? [dict get $column_inside $word] : 0}]
    puts [format "word %d  %5d cells, %5.1f %% inside its column" $word $cells [expr {100.0 * $inside / $cells}]]
}

save_stage gplace
