# ----------------------------------------------------------------------
# fast_settings.tcl  Layout settings of the 1.0 GHz grade
# ----------------------------------------------------------------------
# Sourced at the end of settings.tcl, so only values that differ stand here.
