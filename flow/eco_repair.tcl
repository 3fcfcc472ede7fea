# ----------------------------------------------------------------------
# eco_repair.tcl  Repair round on the routed ECO
# ----------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source flow/eco_common.tcl

# Wires first, so that the port budgets count from the mean arrival on them
open_stage_corners eco/route
read_spef build/eco/route/$design.spef
set ::clock_tree_built 1
read_timing
set block [ord::get_db_block]
file mkdir build/eco/repair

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

    set fill [fill_record]
    remove_fillers
    global_route -start_incremental
    set eco_routed 1
    source tools/eco_setup_repair.tcl
    report_hold_endpoints build/eco/repair/hold_before.rpt $hold_report_limit
    set hold_round_margin $routed_hold_margin
    set hold_round_options {-skip_cell_moves -match_cell_footprint}
    source tools/hold_repair.tcl
    report_hold_endpoints build/eco/repair/hold_after.rpt $hold_report_limit

    # Cells that stand already are locked, so that only the repair's new cells move
    foreach inst [$block getInsts] {
        if {[info exists before([$inst getName])]} {
            set status([$inst getName]) [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {name value} [array get status] {
        [$block findInst $name] setPlacementStatus $value
    }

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
    detailed_route -output_drc build/eco/repair/drc.rpt -verbose 1
    set report [open build/eco/repair/drc.rpt]
    set violations [regexp -all {violation type} [read $report]]
    close $report
    if {$violations > 0} {
        error "$violations router violations remain after the repair round, listed in build/eco/repair/drc.rpt"
    }
    restore_fill $fill
    global_connect
    check_placement
    check_supplies
}

# The extraction below drops the router's patches, so the database is saved first.
save_stage eco/repair

# ----------------------------------------------------------------------
# Routed timing, slow corner setup and fast corner hold
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
write_spef build/eco/repair/$design.spef
read_spef build/eco/repair/$design.spef
read_timing

utl::teeFileBegin build/eco/repair/timing_summary.rpt
report_corners eco/repair
report_design_area
report_cell_usage
utl::teeFileEnd
