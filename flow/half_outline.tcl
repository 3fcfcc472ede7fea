# ----------------------------------------------------------------------
# half_outline.tcl  Core outline of the half derivative
# ----------------------------------------------------------------------
# The width is the compact derivative's, set by ten macro columns and five
# channels, and the height by two half-height macro rows and the three
# bands, on whole sites and pairs of rows (Insolation-AMO Specification,
# section 16.3).

set core_width   206.658
set core_height  96.120
