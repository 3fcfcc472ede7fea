# ----------------------------------------------------------------------
# detail_place.tcl  Repair, legal placement and timing of the amo block
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage stitch
read_timing

# ----------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------

# Each port that switches gets a buffer of its own, so that no port meets logic.
buffer_ports

estimate_parasitics -placement
repair_design

detailed_placement
hold_spares
improve_placement
release_spares
check_placement

global_connect
check_supplies

# ----------------------------------------------------------------------
# Timing, slow corner, functional mode
# ----------------------------------------------------------------------

estimate_parasitics -placement
check_constraints

file mkdir $build_dir/place
report_checks -path_delay max -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $build_dir/place/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/place/timing_hold.rpt

utl::teeFileBegin $build_dir/place/timing_summary.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cell_usage
utl::teeFileEnd

save_stage place
# Taps carry no logic and have no timing view, so the netlist leaves them out.
write_verilog -remove_cells $tap_cell $build_dir/place/$design.v
