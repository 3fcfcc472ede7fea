# ----------------------------------------------------------------------
# common.tcl  Views, checkpoints and timing set-up of every stage
# ----------------------------------------------------------------------

set_thread_count $::env(THREADS)

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_views {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::macro_lef
    read_libraries
}

proc open_stage {stage} {
    read_libraries
    read_db build/$stage/$::design.odb
}

proc save_stage {stage} {
    file mkdir build/$stage
    write_db build/$stage/$::design.odb
    write_def build/$stage/$::design.def
}

# ----------------------------------------------------------------------
# Timing set-up
# ----------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree will run on M5 at 19.
# M8 and M9 carry no resistance in the platform, which stops any drop analysis.
proc read_timing {} {
    utl::teeStringBegin
    read_sdc $::func_sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
    if {[llength $unmatched] > 0} {
        error "constraints that match nothing:\n[join $unmatched \n]"
    }

    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    foreach layer {M8 M9} {
        set_layer_rc -layer $layer -resistance $::layer_resistance($layer)
    }
    set_dont_use $::dont_use_cells
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Before stitching, the scan inputs of the flops are open and are left out.
proc check_constraints {args} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set report [sta::redirect_string_end]
    set faults {}
    foreach line [split $report \n] {
        set item [string trim $line]
        if {$item eq "" || [string match Warning:* $item]} {
            continue
        }
        if {"-scan_inputs_open" in $args && [string match */SI $item]} {
            continue
        }
        lappend faults $item
    }
    if {[llength $faults] > 0} {
        puts $report
        error "[llength $faults] endpoints or clock pins are unconstrained, first [lindex $faults 0]"
    }
}

proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins are unconnected, first [lindex $open 0]"
    }
}
