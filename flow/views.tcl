# ----------------------------------------------------------------------
# views.tcl  Abstract or Liberty view of a routed amo database
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# VIEW is abstract, or the corner of a timing view
set view     $::env(VIEW)
set database $::env(VIEW_DATABASE)
set folder   $::env(VIEW_FOLDER)
file mkdir $folder

if {$view eq "abstract"} {
    read_db $database/$design.odb
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
} else {
    # One corner a session: with several loaded, each view would get the slow
    # corner's clock-to-output and hide hold misses at the top.
    foreach lib $corner_libs($view) {
        read_liberty $lib
    }
    read_db $database/$design.odb

    # The constraints are the functional ones without set_driving_cell, which
    # would count the port driver into every arc of the view. They follow the
    # wires, so that the port budgets count from the mean arrival on them.
    read_spef $folder/${design}_$view.spef
    set ::clock_tree_built 1
    read_timing

    write_timing_model -library_name ${design}_$view $folder/${design}_$view.lib
}
