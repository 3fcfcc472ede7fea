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
    read_db $::build_dir/$stage/$::design.odb
}

# Slow corner for setup and fast corner for hold, both in one session
proc open_stage_corners {stage} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::build_dir/$stage/$::design.odb
}

proc save_stage {stage} {
    file mkdir $::build_dir/$stage
    write_db $::build_dir/$stage/$::design.odb
    write_def $::build_dir/$stage/$::design.def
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
# Repair
# ----------------------------------------------------------------------

# Case analysis holds scan_en and test_mode constant, and repair_design passes the
# nets of such ports by, though sign-off still holds them to the slew limit. The
# case is lifted for the repair and the constraints are read again after it.
proc repair_limits {} {
    unset_case_analysis [get_ports [list $::scan_enable_port test_mode]]
    repair_design
    read_timing
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Before stitching, the scan inputs of the flops are open and are left out. Once the
# clocks are propagated, the timer lists the input ports that nothing reads, and these
# are left out too.
proc check_constraints {args} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock
    set report [sta::redirect_string_end]
    set unread {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
            dict set unread [$bterm getName] 1
        }
    }
    set faults {}
    foreach line [split $report \n] {
        set item [string trim $line]
        if {$item eq "" || [string match Warning:* $item] || [dict exists $unread $item]} {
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

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Setup paths at the slow corner and hold paths at the fast one go to the stage's
# folder, and the worst slack of each path group and the limits to the log.
proc report_corners {stage} {
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
        -fields {slew capacitance fanout} -digits 1 > $::build_dir/$stage/timing_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $::build_dir/$stage/timing_hold.rpt
    report_checks -path_delay max -scenes slow -format slack_only -digits 1
    report_checks -path_delay min -scenes fast -format slack_only -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Hold endpoints at the fast corner under a slack limit, by class, written before
# and after each round of hold repair so that the rounds can be compared
proc report_hold_endpoints {file limit} {
    set block [ord::get_db_block]
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $limit]
    set channel [open $file w]
    puts $channel [format "%-8s %-10s %-20s %s" slack clock class endpoint]
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        set start [get_full_name [get_property $path startpoint]]
        set pin [get_full_name $endpoint]
        set inst [$block findInst [get_full_name [get_property $endpoint instance]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            set class macro_input
        } elseif {[string first / $start] < 0} {
            set class port_input
        } elseif {[string match */SI $pin]} {
            set class scan_shift
        } else {
            set class register
        }
        set clock [get_full_name [get_property $path endpoint_clock]]
        puts $channel [format "%-8.2f %-10s %-20s %s" [get_property $path slack] $clock $class $pin]
    }
    close $channel
    puts "[llength $paths] hold endpoints under $limit ps written to $file"
}

# ----------------------------------------------------------------------
# Spare cells after the detail placement
# ----------------------------------------------------------------------

# Spare cells keep the places that the detail placement gave them. Otherwise
# repair moves cells off the sagging rails and legalisation makes room for
# the tree's buffers, and a spare flop passes the 6 um that its group may
# spread from the grid point. The stages after placement hold them firm and
# save them placed.
proc hold_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
}

proc release_spares {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}
