# ----------------------------------------------------------------------
# synth.tcl  Synthesis of the amo block
# ----------------------------------------------------------------------
# Run from the project root as: gatesyn tools/synth.tcl OUTDIR THREADS PARAMETERS INCLUDES FILES
# (each of the last three a Tcl list); tools/synthesize.tcl supplies them from design.json.

lassign $argv outdir threads parameters includes files
set_thread_count $threads

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------
source tools/libraries.tcl
read_liberty $libraries

# Cells kept out
# Flops map to DFFHQN so that the layout flow can swap each for SDFH; DFFHQx4 has
# no scan twin, and no flop or clock gate may be SLVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
    SDF* ICG*
}
unset_dont_use ICGx1_ASAP7_75t_L

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
set read_options {}
foreach parameter $parameters { lappend read_options -parameter $parameter }
foreach folder $includes { lappend read_options -include $folder }
read_rtl -top amo {*}$read_options $files
set sdc_file constraints/amo_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
    set sdc_file $::env(FUNC_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the clock tree is charged neither to outputs nor to inputs.
set_clock_latency 0 [all_clocks]

# An always-enabled gate is removed unless it is held
set_dont_touch [get_cells *.u_icg]

# Revision cells stay as tie cells, the free one of each bit too, and their
# bits stay nets, so that no bit folds into the read multiplexer
set revision_cells [get_cells -quiet u_apb.u_revision.*]
if {[llength $revision_cells] > 0} {
    set_dont_touch $revision_cells
    set_dont_touch [get_nets u_apb.revision*]
}

# ----------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------
# An ECO's synthesis builds the operators as the frozen run did, so that its
# netlist differs from the frozen one only where the RTL does.
set like_options {}
if {[info exists ::env(SYNTH_LIKE)]} {
    set like_options [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort high -stages $outdir/stages {*}$like_options
write_netlist $outdir/amo.v
report_choices > $outdir/choices.txt
report_results > $outdir/results.txt
report_cell_usage > $outdir/cell_usage.txt
report_estimate > $outdir/estimate.txt
report_checks -path_count 4 > $outdir/paths.txt

# Cells by threshold voltage
set rows {LVT RVT SLVT macro}
foreach row $rows {
    set count($row) 0
    set area($row)  0.0
}
set flops 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    switch -glob -- $master {
        *_ASAP7_75t_SL { set row SLVT }
        *_ASAP7_75t_R  { set row RVT }
        *_ASAP7_75t_L  { set row LVT }
        default        { set row macro }
    }
    incr count($row)
    set area($row) [expr {$area($row) + [get_property $cell area]}]
    if {[string match {DFF*} $master]} { incr flops }
}
set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
set cell_area [expr {$area(LVT) + $area(RVT) + $area(SLVT)}]
set report [open $outdir/cells_by_vt.txt w]
puts $report [format "%-8s %8s %7s %12s" vt cells share area_um2]
foreach row $rows {
    set share [expr {$row eq "macro" ? "" : [format %.1f%% [expr {100.0 * $count($row) / $cells}]]}]
    puts $report [format "%-8s %8d %7s %12.1f" $row $count($row) $share $area($row)]
}
puts $report [format "%-8s %8d %7s %12.1f" cells $cells "" $cell_area]
puts $report [format "%-8s %8d" flops $flops]
close $report
