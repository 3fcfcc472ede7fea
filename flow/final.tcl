# ----------------------------------------------------------------------
# final.tcl  Final database, DEF, netlist and abstract of amo
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage repair
file mkdir $build_dir/final

write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def

# Taps and fillers carry no logic and have no timing view, so the netlist leaves them out.
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/final/$design.v

write_abstract_lef -bloat_occupied_layers $build_dir/final/$design.lef

# The extraction drops the router's patches, so it follows the writes above.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final/$design.spef
