# ----------------------------------------------------------------------
# power_split.tcl  Power of each instance for one activity file
# ----------------------------------------------------------------------

source scripts/cell_power.tcl

# ----------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set count 0
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    set cell [get_property $instance ref_name]
    puts $table [join [list $name $cell {*}[sta::instance_power $instance $scene]] \t]
    incr count
}
close $table
puts "power_instances         $count"
