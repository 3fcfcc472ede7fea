# ----------------------------------------------------------------------
# route.tcl  Global and detailed routing, fill and routed timing
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage_corners cts
hold_spares
set ::clock_tree_built 1
read_timing
set block [ord::get_db_block]
file mkdir $build_dir/route

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/route/congestion.rpt

# ----------------------------------------------------------------------
# Congestion and density by band
# ----------------------------------------------------------------------

# Bands and macro rows from the macros' places: the north band above the north row,
# the middle band between the rows, the south band below the south row, and the
# channels, the part of each row that no macro covers.
set core [$block getCoreArea]
set row_spans {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set row_spans [$box yMin] [$box yMax]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lassign [lsort -integer [dict keys $row_spans]] south_row north_row
set south_top [dict get $row_spans $south_row]
set north_top [dict get $row_spans $north_row]
set bands [dict create \
    north    [list $north_top [$core yMax]] \
    middle   [list $south_top $north_row] \
    south    [list [$core yMin] $south_row] \
    channels [list $south_row $south_top $north_row $north_top]]

proc band_of {x y} {
    global bands macro_boxes
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            return macros
        }
    }
    dict for {name spans} $bands {
        foreach {low high} $spans {
            if {$y >= $low && $y < $high} {
                return $name
            }
        }
    }
    return outside
}

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lassign [split [string map {M ""} $signal_layers] -] lowest highest
set routing_layers {}
for {set level $lowest} {$level <= $highest} {incr level} {
    lappend routing_layers [[ord::get_db_tech] findLayer M$level]
}

foreach name {north middle south channels macros} {
    foreach figure {capacity usage overflow area cells} {
        set band($name,$figure) 0
    }
}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x [expr {([lindex $grid_x $i] + [lindex $grid_x $i+1]) / 2}]
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
        set y [expr {([lindex $grid_y $j] + [lindex $grid_y $j+1]) / 2}]
        set name [band_of $x $y]
        if {$name eq "outside"} {
            continue
        }
        foreach layer $routing_layers {
            set capacity [$grid getCapacity $layer $i $j]
            set usage [$grid getUsage $layer $i $j]
            set band($name,capacity) [expr {$band($name,capacity) + $capacity}]
            set band($name,usage) [expr {$band($name,usage) + $usage}]
            if {$usage > $capacity} {
                set band($name,overflow) [expr {$band($name,overflow) + $usage - $capacity}]
            }
        }
    }
}

# Cell density counts the standard cells over the area that the macros leave free
set core_width [microns [$core dx]]
dict for {name spans} $bands {
    foreach {low high} $spans {
        set band($name,area) [expr {$band($name,area) + $core_width * [microns [expr {$high - $low}]]}]
    }
}
foreach box $macro_boxes {
    lassign $box left bottom right top
    set band(channels,area) [expr {$band(channels,area) - [microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]]}]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [band_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$name ne "outside"} {
        set band($name,cells) [expr {$band($name,cells) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}

utl::teeFileBegin $build_dir/route/congestion_bands.rpt
puts [format "%-9s %11s %11s %7s %9s %11s %8s" band capacity usage "use %" overflow "free um2" "cells %"]
foreach name {north middle south channels macros} {
    puts [format "%-9s %11.0f %11.0f %7.1f %9.0f %11.0f %8.1f" $name $band($name,capacity) $band($name,usage) \
        [expr {$band($name,capacity) > 0 ? 100.0 * $band($name,usage) / $band($name,capacity) : 0}] \
        $band($name,overflow) $band($name,area) \
        [expr {$band($name,area) > 0 ? 100.0 * $band($name,cells) / $band($name,area) : 0}]]
}
utl::teeFileEnd

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_limits
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
report_hold_endpoints $build_dir/route/hold_before.rpt $hold_report_limit
set hold_round_margin $routed_hold_margin
source tools/hold_repair.tcl
report_hold_endpoints $build_dir/route/hold_after.rpt $hold_report_limit
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Global routing stops by itself on overflow. Detailed routing starts only with
# setup within 2% of the core period.
set period [get_property [get_clocks core_clk] period]
if {[sta::worst_slack -max] < -0.02 * $period} {
    error [format "setup misses by %.1f ps on the global routes" [expr {-[sta::worst_slack -max]}]]
}

# ----------------------------------------------------------------------
# Antennas and detailed route
# ----------------------------------------------------------------------

# The kit's LEF states no antenna rule, so both steps are expected to find nothing.
repair_antennas -jumper_only
check_antennas

detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1

set report [open $build_dir/route/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "router violations $violations"

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement
check_supplies

# The extraction below drops the router's patches, so the database is saved first.
release_spares
save_stage route
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/route/$design.v

# ----------------------------------------------------------------------
# Routed timing, slow corner setup and fast corner hold
# ----------------------------------------------------------------------

# The port budgets are read again, to count from the mean arrival on extracted wires.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route/$design.spef
read_spef $build_dir/route/$design.spef
read_timing

utl::teeFileBegin $build_dir/route/timing_summary.rpt
report_corners route
puts "router violations $violations"
report_design_area
report_cell_usage
utl::teeFileEnd

if {$violations > 0} {
    error "$violations router violations remain, listed in $build_dir/route/drc.rpt"
}
