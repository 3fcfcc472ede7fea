# ----------------------------------------------------------------------
# hold_repair.tcl  Hold repair of one round, sourced by the layout stages
# ----------------------------------------------------------------------

# The stage sets hold_round_margin, and hold_round_options where it must keep
# cells in place. Without -hold_missed_only, laypnr also pads endpoints that
# meet the margin narrowly: 8 endpoints under the margin once took 1,529
# buffers.
if {![info exists hold_round_options]} {
    set hold_round_options {}
}
repair_timing -hold -hold_missed_only -hold_margin $hold_round_margin {*}$hold_round_options
