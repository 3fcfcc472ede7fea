# ----------------------------------------------------------------------
# cell_power.tcl  Standard-cell power of one activity file, typical corner
# ----------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $::env(THREADS)

set layout_def    $::env(POWER_DEF)
set parasitics    $::env(POWER_SPEF)
set activity      $::env(POWER_SAIF)
set activity_path amo_tb/dut

# ----------------------------------------------------------------------
# Typical libraries and layout
# ----------------------------------------------------------------------

foreach flavour {R L SL} {
    foreach file [list AO_${flavour}VT_TT_nldm_211120.lib.gz INVBUF_${flavour}VT_TT_nldm_220122.lib.gz \
                       OA_${flavour}VT_TT_nldm_211120.lib.gz SIMPLE_${flavour}VT_TT_nldm_211120.lib.gz \
                       SEQ_${flavour}VT_TT_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
read_liberty $lib_dir/$macro_master.lib

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $layout_def
read_sdc $func_sdc

# Until the router has run there is no extraction, so wires are estimated
# from the placement with the platform's layer resistance and capacitance.
if {$parasitics ne ""} {
    read_spef $parasitics
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

# Pins without activity would take rates propagated from defaults, so the
# run must cover nearly all of them.
read_saif -scope $activity_path $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "no activity annotation was reported"
}
set coverage [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "activity_pins_pct       %.2f" $coverage]
if {$coverage < 95.0} {
    error [format "activity reaches %.2f%% of the pins, below 95%%, as when the netlist and layout differ" $coverage]
}

# ----------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------

sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report

foreach group {Macro Pad Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts($group)]} {
        error "report_power has no $group line"
    }
}
set cells_mw [expr {($watts(Total) - $watts(Macro) - $watts(Pad)) * 1000.0}]
puts [format "power_total_mw          %.4f" [expr {$watts(Total) * 1000.0}]]
puts [format "power_macro_mw          %.4f" [expr {$watts(Macro) * 1000.0}]]
puts [format "power_standard_cells_mw %.4f" $cells_mw]
