# ----------------------------------------------------------------------
# metal_route.tcl  Routes of the changed nets, every other net held
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# The router moves neighbouring wires and clock trunks even where they are
# marked fixed, and a special net is the one thing that it leaves alone. So
# this session starts from the changed DEF, turns every net that the change
# did not touch into a special net with its shapes as special wires, and
# routes the rest. The new wiring is then spliced into the changed DEF.
read_views
read_def $build_dir/netlist/$design.def
set block [ord::get_db_block]
file mkdir $build_dir/route

set channel [open $build_dir/netlist/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set changed $name 1
}
close $channel

# ----------------------------------------------------------------------
# Held nets as special nets
# ----------------------------------------------------------------------

proc hold_net {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set via_box [$via getBBox]
                odb::dbSBox_create $special $via \
                    [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

set held 0
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
        continue
    }
    hold_net $net
    incr held
}
puts "$held nets held as special nets, $rerouted nets to route"

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
detailed_route -output_drc $build_dir/route/drc.rpt -verbose 1

set report [open $build_dir/route/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "router violations $violations"
if {$violations > 0} {
    error "$violations router violations remain, listed in $build_dir/route/drc.rpt"
}

write_def $build_dir/route/scratch.def
