# ----------------------------------------------------------------------
# fast_settings.tcl  Layout settings of the 1.0 GHz grade
# ----------------------------------------------------------------------
# Sourced at the end of settings.tcl, so only values that differ stand here.

# ----------------------------------------------------------------------
# Spare-cell field
# ----------------------------------------------------------------------

# Every row site lies within this distance of a group's centre, along x
# and y as a wire runs, in um
set spare_reach         28.0

# Logic of a group, each the smallest master that synthesis may use, in the
# flavour of the logic around it, and its tie cell and scan flops
set spare_logic         {INVx1 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 BUFx2 1}
set spare_tie           TIELOx1
set spare_flops         2

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# In the first layout with the field (run F5), sign-off read one data macro
# input 3.3 ps below the flow's extracted hold slack, more than the 2.4 ps
# that set the released margin, so the routed rounds of the grade keep 4 ps.
set routed_hold_margin  4
set routed_hold_floor   $routed_hold_margin
