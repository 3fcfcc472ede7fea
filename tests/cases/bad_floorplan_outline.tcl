# ----------------------------------------------------------------------
# bad_floorplan_outline.tcl  Core size of the bad floorplan case
# ----------------------------------------------------------------------

set core_width   237.492
set core_height  148.500
