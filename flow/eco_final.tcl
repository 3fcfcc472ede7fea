# ----------------------------------------------------------------------
# eco_final.tcl  Final database, DEF, netlist and abstract of the ECO
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage eco/repair
file mkdir build/eco/final

write_db build/eco/final/$design.odb
write_def build/eco/final/$design.def

# Taps and fillers carry no logic and have no timing view, so the netlist leaves them out.
write_verilog -remove_cells [concat $tap_cell $fill_cells] build/eco/final/$design.v

write_abstract_lef -bloat_occupied_layers build/eco/final/$design.lef

# The extraction drops the router's patches, so it follows the writes above.
extract_parasitics -ext_model_file $extraction_rules
write_spef build/eco/final/$design.spef
