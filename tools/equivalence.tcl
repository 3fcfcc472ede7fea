# ----------------------------------------------------------------------
# equivalence.tcl  Proves a netlist of the amo block equal to its RTL
# ----------------------------------------------------------------------
# Usage: tclsh tools/equivalence.tcl THREADS HINTS NETLIST OUTDIR, from the
# project root, with SYNTH_PARAMETERS and DESIGN_FILE as for synthesis.
# Exits 0 only when the netlist is proved equal.

package require json

lassign $argv threads hints netlist outdir
set root [pwd]
set netlist [file normalize $netlist]
set hints [file normalize $hints]

set design_file design.json
if {[info exists env(DESIGN_FILE)]} {
    set design_file $env(DESIGN_FILE)
}
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set files [lmap file [dict get $design files] { file join $root $file }]
source tools/libraries.tcl

# Working folder
# eqcheck refuses paths through a symbolic link (build is one) and inputs
# in its own folder, so it runs in the physical folder with inputs below.
file delete -force $outdir
file mkdir $outdir/inputs
cd $outdir
set work [pwd]

# Reference from the RTL
# The scan outputs are tied low in the RTL and driven by the chains in the
# netlist, so both sides lose them; scan_en = 0 checks the functional mode.
set lib_words {}
foreach library $libraries { lappend lib_words --lib $library }
set parameter_words {}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) { lappend parameter_words -G $parameter }
}
if {[catch {
    exec gatesyn ref --top amo {*}$lib_words {*}$parameter_words --remove-port scan_out \
        --findings inputs/ref.findings -o inputs/ref.v {*}$files >& ref.log
}]} {
    puts stderr "equivalence: the reference was not written, see $work/ref.log"
    exit 4
}

# Netlist without its scan outputs
set channel [open $netlist]
set text [read $channel]
close $channel
regexp -indices {module\s+amo\s*\(([^;]*)\)\s*;} $text -> span
set ports [lmap port [split [string range $text {*}$span] ,] { string trim $port }]
set ports [lsearch -all -inline -not -exact $ports scan_out]
set text [string replace $text {*}$span [join $ports ", "]]
set text [regsub -line {^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)} $text {\1wire\2}]
set channel [open inputs/net.v w]
puts -nonewline $channel $text
close $channel

# Hints of the synthesis run
set hint_words {}
if {[file isdirectory $hints]} {
    file copy $hints inputs/stages
    set hint_words {'inputs/stages'}
}

# Unknowns of the RTL
# Where the reference holds an x (an undriven bit, a case without default),
# any value of the netlist passes there.
set golden_x free
set channel [open inputs/ref.findings]
if {[regexp -line {^(x|undriven|full_case|parallel_case)\M} [read $channel]]} {
    set golden_x dont_care
}
close $channel

# Step budget
# Without hints the register search is bounded by counted steps as well as
# by wall time. Under a wall-time bound alone its shares end by the clock,
# so the relation that it finds depends on the load of the machine, and
# counted steps make every run take the same path at a given thread count.
# With hints the step budget is left out, because eqcheck then drops the
# ladder that follows the hints ("it does not serve under budget_steps"),
# and no relation is found.
if {[llength $hint_words] == 0} {
    set step_budget "budget_steps: 100000000000"
} else {
    set step_budget "# budget_steps left out: the hints guide the search"
}

# Job
set channel [open $root/tools/equivalence.job.in]
set job [read $channel]
close $channel
set quoted [lmap library $libraries { string cat ' $library ' }]
set job [string map [list \
    @LIBERTY@ "\[[join $quoted {, }]\]" \
    @GOLDEN_X@ $golden_x \
    @HINTS@ "\[[join $hint_words {, }]\]" \
    @THREADS@ $threads \
    @BUDGET@ 3600 \
    @STEP_BUDGET@ $step_budget] $job]
set channel [open job.yaml w]
puts -nonewline $channel $job
close $channel

# Proof
# The verbose trace goes to run.log, so that two runs of a job can be
# compared by the path that their search took and the steps it counted.
set env(EQCHECK_VERBOSE) 1
set start [clock seconds]
set code 0
if {[catch { exec eqcheck --config job.yaml >& run.log }]} {
    set code 5
    if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
        set code [lindex $::errorCode 2]
    }
}
set seconds [expr {[clock seconds] - $start}]
set channel [open run.log]
set steps unknown
regexp -line {^steps counted: (\d+)} [read $channel] -> steps
close $channel
set channel [open run.log a]
puts $channel "exit $code, wall time $seconds s, steps $steps"
close $channel
puts "equivalence: exit $code after $seconds s and $steps steps (log in $work/run.log)"
exit $code
