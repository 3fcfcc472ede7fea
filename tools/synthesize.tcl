# ----------------------------------------------------------------------
# synthesize.tcl  Runs synthesis on the sources of design.json
# ----------------------------------------------------------------------
# Usage: tclsh tools/synthesize.tcl THREADS OUTDIR, from the project root.
# SYNTH_PARAMETERS in the environment overrides top parameters (LANES=4), and
# DESIGN_FILE names another design file, such as the ECO's patched copy.
# gatesyn's own Tcl loads no packages, so design.json is read here.

package require json

lassign $argv threads outdir
set design_file design.json
if {[info exists env(DESIGN_FILE)]} {
    set design_file $env(DESIGN_FILE)
}
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel

set files [dict get $design files]
set includes {}
if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    set includes [dict get $design inc]
}
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
    set parameters $env(SYNTH_PARAMETERS)
}

file delete -force $outdir
file mkdir $outdir
set log $outdir/synth.log
set start [clock seconds]
set failed [catch {
    exec gatesyn tools/synth.tcl $outdir $threads $parameters $includes $files >& $log
}]
set seconds [expr {[clock seconds] - $start}]

set channel [open $log a]
puts $channel "wall time $seconds s"
close $channel
if {$failed} {
    puts stderr "synthesis failed, see $log"
    exit 1
}
set channel [open $outdir/cells_by_vt.txt]
puts -nonewline [read $channel]
close $channel
puts "wall time $seconds s"
