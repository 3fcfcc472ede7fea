# ----------------------------------------------------------------------
# outline.tcl  Core outline frozen at RTL freeze
# ----------------------------------------------------------------------
# Derived by scripts/outline from the synthesized area of the frozen RTL
# (30,826 cells, 4,778.0 um2) and 20 macros at 54% utilisation near 1.6:1.

set core_width   237.384
set core_height  148.500
