# ----------------------------------------------------------------------
# spef.tcl  Parasitics of a routed amo database at each corner
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set database $::env(VIEW_DATABASE)
set folder   $::env(VIEW_FOLDER)
file mkdir $folder

# The libraries come first, as in the final stage. Without them the extraction
# leaves out a few pieces of metal and no longer matches that stage's SPEF.
read_libraries
read_db $database/$design.odb

# The platform's rules hold a single process model, so one extraction serves
# every corner and the files carry the same RC.
extract_parasitics -ext_model_file $extraction_rules
foreach corner $::env(VIEW_CORNERS) {
    write_spef $folder/${design}_$corner.spef
}
