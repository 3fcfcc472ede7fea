# ----------------------------------------------------------------------
# clock_skew.tcl  Clock skew over all sinks, macros included
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set stage [expr {[info exists ::env(SKEW_STAGE)] ? $::env(SKEW_STAGE) : "cts"}]
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : $skew_limit}]
set report_file [expr {[info exists ::env(SKEW_REPORT)] ? $::env(SKEW_REPORT) : "build/$stage/clock_skew.rpt"}]

open_stage_corners $stage
set ::clock_tree_built 1

# The routed stages leave their extraction beside the database. Estimates follow
# the wire values that the constraints' session sets.
if {[file exists build/$stage/$design.spef]} {
    read_spef build/$stage/$design.spef
    read_timing
    set wires extracted
} else {
    read_timing
    estimate_parasitics -placement
    set wires estimated
}

# ----------------------------------------------------------------------
# Arrival at each sink
# ----------------------------------------------------------------------

# Sinks are the rising-edge clock pins of registers and macros; clock gates are not.
# Each arrival is the middle of the early and the late one, so that the derates
# cancel, as sign-off counts it.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend sinks $pin [expr {[get_property $cell is_memory] ? "macro" : "register"}]
    }
}

set faults {}
set report [open $report_file w]
puts $report [format "%-8s %-9s %-9s %6s %9s %9s %9s  %s" corner clock sinks count \
    earliest latest skew "latest pin"]

foreach corner {slow fast} {
    set arrivals [dict create]
    foreach {pin kind} $sinks {
        sta::redirect_string_begin
        report_arrival -scene $corner -digits 3 $pin
        set text [sta::redirect_string_end]
        foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
            dict lappend arrivals $clock [list [expr {($early + $late) / 2}] $kind [get_full_name $pin]]
        }
    }

    dict for {clock rows} $arrivals {
        set rows [lsort -real -index 0 $rows]
        foreach kind {register macro all} {
            set chosen [expr {$kind eq "all" ? $rows : [lsearch -all -inline -index 1 $rows $kind]}]
            if {[llength $chosen] == 0} {
                continue
            }
            set earliest [lindex $chosen 0 0]
            set latest   [lindex $chosen end 0]
            set skew     [expr {$latest - $earliest}]
            puts $report [format "%-8s %-9s %-9s %6d %9.1f %9.1f %9.1f  %s" $corner $clock $kind \
                [llength $chosen] $earliest $latest $skew [lindex $chosen end 2]]
            if {$kind eq "all" && $skew > $limit} {
                lappend faults [format "%s at %s: %.1f ps from %s to %s" $clock $corner $skew \
                    [lindex $chosen 0 2] [lindex $chosen end 2]]
            }
        }
    }
}
puts $report "\nLimit $limit ps over all sinks, wires $wires"
close $report

set report [open $report_file]
puts [read $report]
close $report
if {[llength $faults] > 0} {
    error "skew over $limit ps: [join $faults {; }]"
}
puts "skew within $limit ps"
