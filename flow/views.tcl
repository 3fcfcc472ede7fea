# ----------------------------------------------------------------------
# views.tcl  Liberty timing view of the routed amo block
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# One corner a session: with several loaded, each view would get the slow corner's
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db build/final/$design.odb

# The constraints are the functional ones without set_driving_cell, which would
# count the port driver into every arc of the view. They follow the wires, so
# that the port budgets count from the mean arrival on them.
read_spef build/final/$design.spef
set ::clock_tree_built 1
read_timing

file mkdir build/views
write_timing_model -library_name ${design}_$corner build/views/${design}_$corner.lib
write_sdc build/views/${design}_$corner.sdc
