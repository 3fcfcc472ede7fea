# ----------------------------------------------------------------------
# route_repair.tcl  Repair round on the routed and extracted amo block
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# Wires first, so that the port budgets count from the mean arrival on them
open_stage_corners route
hold_spares
read_spef $build_dir/route/$design.spef
set ::clock_tree_built 1
read_timing
set block [ord::get_db_block]
file mkdir $build_dir/repair

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "extracted slack before the round: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# ----------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------

# Only a layout that misses setup, or keeps less hold slack than the floor, is
# touched. The round repairs on the extracted wires, legalises the new and resized
# cells, and routes again only the nets whose pins changed or moved.
if {$setup_slack < 0 || $hold_slack < $routed_hold_floor} {
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    report_hold_endpoints $build_dir/repair/hold_before.rpt $hold_report_limit
    set hold_round_margin $routed_hold_margin
    source tools/hold_repair.tcl
    report_hold_endpoints $build_dir/repair/hold_after.rpt $hold_report_limit
    detailed_placement

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "[dict size $touched] nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $build_dir/repair/drc.rpt -verbose 1
    set report [open $build_dir/repair/drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    if {$violations > 0} {
        error "$violations router violations remain after the repair round, listed in $build_dir/repair/drc.rpt"
    }
    filler_placement $fill_cells
    global_connect
    check_placement
    check_supplies
}

# The extraction below drops the router's patches, so the database is saved first.
release_spares
save_stage repair

# ----------------------------------------------------------------------
# Routed timing, slow corner setup and fast corner hold
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/repair/$design.spef
read_spef $build_dir/repair/$design.spef
read_timing

utl::teeFileBegin $build_dir/repair/timing_summary.rpt
report_corners repair
report_design_area
report_cell_usage
utl::teeFileEnd
