# ----------------------------------------------------------------------
# metal_final.tcl  Final database and timing of the metal revision
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# The spliced DEF holds the grade's cells, fill and wires, with the changed
# nets routed anew.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $build_dir/route/$design.def
set block [ord::get_db_block]
file mkdir $build_dir/final

check_placement
check_supplies

write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/final/$design.v
write_abstract_lef -bloat_occupied_layers $build_dir/final/$design.lef

# ----------------------------------------------------------------------
# Routed timing, slow corner setup and fast corner hold
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_timing
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef
read_timing
check_constraints

utl::teeFileBegin $build_dir/final/timing_summary.rpt
report_corners final
report_design_area
utl::teeFileEnd

# ----------------------------------------------------------------------
# New paths
# ----------------------------------------------------------------------

# Setup and hold to and from every cell that the change used
set channel [open $build_dir/netlist/spares_used.txt]
gets $channel
set spares {}
while {[gets $channel line] >= 0} {
    lappend spares [lindex $line 1]
}
close $channel
set new_flops [lmap name $spares { if {[string match *_flop_* $name]} { set name } else { continue } }]
set endpoints [concat \
    [lmap flop $new_flops { get_pins $flop/D }] \
    [get_pins {u_apb.u_core_side.read_data[4]$_DFFE_PP_/D}]]

utl::teeFileBegin $build_dir/final/new_paths.rpt
foreach endpoint $endpoints {
    report_checks -path_delay max -scenes slow -to $endpoint -format end -digits 1
    report_checks -path_delay min -scenes fast -to $endpoint -format end -digits 1
}
foreach flop $new_flops {
    report_checks -path_delay max -scenes slow -from [get_pins $flop/CLK] -format end -digits 1
    report_checks -path_delay min -scenes fast -from [get_pins $flop/CLK] -format end -digits 1
}
report_checks -path_delay max -scenes slow -through [get_pins [lmap name $spares { string cat $name/* }]] \
    -group_path_count 5 -digits 1
report_checks -path_delay min -scenes fast -through [get_pins [lmap name $spares { string cat $name/* }]] \
    -group_path_count 5 -digits 1
utl::teeFileEnd

# A new path that misses is repaired by another route or a spare buffer,
# never by a new cell, so it stops the stage here.
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
puts [format "worst slack setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
    error "the revision misses timing: setup $worst_setup ps, hold $worst_hold ps"
}
