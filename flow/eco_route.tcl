# ----------------------------------------------------------------------
# eco_route.tcl  Incremental routing of the nets that the ECO changed
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage_corners eco/place
set ::clock_tree_built 1
read_timing
set block [ord::get_db_block]
file mkdir build/eco/route

# ----------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------
# Only the nets whose pins changed lose their wires; every other wire stays.
set channel [open build/eco/place/touched_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
puts "$rerouted nets routed again"

detailed_route -output_drc build/eco/route/drc.rpt -verbose 1
set report [open build/eco/route/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "router violations $violations"

check_placement

# The extraction below drops the router's patches, so the database is saved first.
save_stage eco/route
write_verilog -remove_cells [concat $tap_cell $fill_cells] build/eco/route/$design.v

# ----------------------------------------------------------------------
# Routed timing, slow corner setup and fast corner hold
# ----------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef build/eco/route/$design.spef
read_spef build/eco/route/$design.spef
read_timing
utl::teeFileBegin build/eco/route/timing_summary.rpt
report_corners eco/route
puts "router violations $violations"
report_design_area
utl::teeFileEnd
if {$violations > 0} {
    error "$violations router violations remain, listed in build/eco/route/drc.rpt"
}
