# ----------------------------------------------------------------------
# clock_tree.tcl  Clock trees, timing repair and legal placement
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage_corners place
hold_spares
read_timing
set block [ord::get_db_block]
file mkdir $build_dir/cts

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_clock_gate {inst} {
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    return [expr {$cell ne "" && [get_property $cell is_clock_gate]}]
}

proc gate_output {gate} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Branch gates hang on the clock port, leaf gates on a branch gate
set core_net [[$block findBTerm core_clk] getNet]
set branch_gates {}
set ungated 0
foreach iterm [clock_loads $core_net] {
    if {[is_clock_gate [$iterm getInst]]} {
        lappend branch_gates [$iterm getInst]
    } else {
        incr ungated
    }
}

set leaf_gates [dict create]
foreach branch $branch_gates {
    dict set leaf_gates $branch {}
    foreach iterm [clock_loads [gate_output $branch]] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            dict lappend leaf_gates $branch $inst
        }
    }
}
puts [format "%d branch gates, %d leaf gates, %d registers ungated" [llength $branch_gates] \
    [llength [concat {*}[dict values $leaf_gates]]] $ungated]

# ----------------------------------------------------------------------
# Gate placement
# ----------------------------------------------------------------------

proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# Global placement pulls the gates to their enable logic at the centre. Each leaf gate
# moves to the middle of its registers or beside its macro's clock pin, and each branch
# gate to the middle of what it drives, so that the trunk runs out to the branches and
# no gated net crosses the block. The enables take the long wires instead, with most of
# a cycle to spare.
foreach branch $branch_gates {
    set branch_loads [clock_loads [gate_output $branch]]
    foreach leaf [dict get $leaf_gates $branch] {
        $leaf setLocation {*}[centre_of [clock_loads [gate_output $leaf]]]
    }
    $branch setLocation {*}[centre_of $branch_loads]
}

# The moves stretch the gates' scan_en wires.
estimate_parasitics -placement
repair_limits
detailed_placement

foreach branch $branch_gates {
    set box [$branch getBBox]
    puts [format "branch %-36s %3d leaf gates  at %6.1f %6.1f" [$branch getName] \
        [llength [dict get $leaf_gates $branch]] [microns [$box xMin]] [microns [$box yMin]]]
}

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# Each macro clock pin is the only sink of its own leaf gate, so the builder balances it
# with the registers and builds no separate macro tree. The skew script holds the
# macro pins to the register spread.
source tools/clock_tree.tcl

# No SLVT in the trees
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    incr clock_nets
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && [string match *_ASAP7_75t_SL $master]} {
            error "clock cell [[$iterm getInst] getName] is SLVT"
        }
    }
}
puts "$clock_nets clock nets"

# Port budgets count from the mean arrival, which is known only now.
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Depth below each gate
# ----------------------------------------------------------------------

# Tree levels from a gate's output to each sink, and the slow-corner delay
# from the gate's clock pin to the sink
proc tree_sinks {net level} {
    set sinks {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            lappend sinks {*}[tree_sinks [gate_output $inst] [expr {$level + 1}]]
        } else {
            lappend sinks [list $level [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

utl::teeFileBegin $build_dir/cts/clock_gates.rpt
puts [format "%-52s %6s %7s %15s" gate sinks levels "delay below ps"]
foreach gate [concat $branch_gates {*}[dict values $leaf_gates]] {
    set start [get_property [get_pins [$gate getName]/[[[$gate findITerm CLK] getMTerm] getName]] arrival_max_rise]
    set levels {}
    set delays {}
    foreach sink [tree_sinks [gate_output $gate] 0] {
        lassign $sink level pin
        lappend levels $level
        lappend delays [expr {[get_property [get_pins $pin] arrival_max_rise] - $start}]
    }
    puts [format "%-52s %6d %3d-%-3d %7.1f-%-7.1f" [$gate getName] [llength $levels] \
        [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] \
        [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
}
utl::teeFileEnd

# ----------------------------------------------------------------------
# Macro input hold before repair
# ----------------------------------------------------------------------

set macro_inputs [get_pins -of_objects [get_cells -filter "is_memory == 1"] -filter "direction == input"]
set failing 0
set worst ""
foreach pin $macro_inputs {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e20} {
        continue
    }
    if {$slack < 0} {
        incr failing
    }
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
utl::teeFileBegin $build_dir/cts/macro_hold.rpt
puts [format "macro inputs %d, failing hold %d, worst hold slack %.1f ps (the fast corner binds)" \
    [llength $macro_inputs] $failing $worst]
report_checks -path_delay min -scenes fast -to $macro_inputs -group_path_count 5 -digits 1
utl::teeFileEnd

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin

set cells_before [llength [$block getInsts]]
report_hold_endpoints $build_dir/cts/hold_before.rpt $hold_report_limit
set hold_round_margin $placed_hold_margin
source tools/hold_repair.tcl
report_hold_endpoints $build_dir/cts/hold_after.rpt $hold_report_limit
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

detailed_placement
check_placement
global_connect
check_supplies

# ----------------------------------------------------------------------
# Timing, slow corner setup and fast corner hold
# ----------------------------------------------------------------------

estimate_parasitics -placement
check_constraints

utl::teeFileBegin $build_dir/cts/timing_summary.rpt
report_corners cts
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
puts "hold repair added $hold_cells cells"
report_design_area
report_cell_usage
utl::teeFileEnd

release_spares
save_stage cts
write_verilog -remove_cells $tap_cell $build_dir/cts/$design.v
