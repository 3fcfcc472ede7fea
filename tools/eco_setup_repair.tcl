# ----------------------------------------------------------------------
# eco_setup_repair.tcl  Setup repair of the ECO stages
# ----------------------------------------------------------------------

# -skip_cell_moves keeps laypnr's repair from moving standing cells along late
# paths. On the routed ECO the repair only buffers and swaps threshold flavours
# on the same footprint, so that no frozen cell grows out of its place.
set eco_setup_options [list -setup -skip_cell_moves -setup_margin $setup_margin]
if {$eco_routed} {
    lappend eco_setup_options -sequence {vt_swap buffer} -match_cell_footprint
}
repair_timing {*}$eco_setup_options
