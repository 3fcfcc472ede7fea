# ----------------------------------------------------------------------
# compact_outline.tcl  Core outline of the compact derivative
# ----------------------------------------------------------------------
# Set by the area goal, not by a utilisation target: a die of at most
# 28,872 um2 at the lowest aspect of 1.5:1, on whole sites and pairs of rows
# (Insolation-AMO Specification, section 15.2).

set core_width   206.658
set core_height  136.080
