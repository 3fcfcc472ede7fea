# ----------------------------------------------------------------------
# settings.tcl  Layout settings of the amo block by flow stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Kit and design
# ----------------------------------------------------------------------

set design              amo
set platform_dir        $::env(FLOW_HOME)/platforms/asap7
set lef_dir             $platform_dir/lef
set lib_dir             $platform_dir/lib/NLDM
set func_sdc            $::env(FUNC_SDC)

# Stage databases go under build/, or under a speed grade's own folder
set build_dir           build
if {[info exists ::env(LAYOUT_BUILD)]} {
    set build_dir       $::env(LAYOUT_BUILD)
}

set tech_lef            $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs           [list \
                            $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                            $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                            $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master        fakeram_256x64
set macro_lef           $lef_dir/$macro_master.lef

# Liberty of each corner, every threshold flavour that synthesis may pick. The SRAM
# macro has a typical view only, which serves every corner.
foreach {corner tag} {slow SS typical TT fast FF} {
    set corner_libs($corner) {}
    foreach flavour {R L SL} {
        lappend corner_libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${flavour}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
    }
    lappend corner_libs($corner) $lib_dir/$macro_master.lib
}
set slow_libs $corner_libs(slow)

# Repairs add no flops, clock gates or SLVT cells, and leave the SLVT share to synthesis
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_SL}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The core size file is derived from the synthesized area until RTL freeze.
set outline_file        $::env(OUTLINE)
set target_utilisation  54.0
set target_aspect       1.6
set core_margin         1.08
set site                asap7sc7p5t
set site_width          0.054
set row_height          0.27

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Macro order from west to east, C and T being the check and tag macros
set macro_order         {D0 D1 D2 D3 C T D4 D5 D6 D7}
set macro_channel       14.0
set minimum_channel     13.0
set macro_halo          1.08
set macro_grid          2.16
set minimum_strip       14.0

# The north band takes the column_north slices (home, eviction and outbound
# registers, about a fifth of the cell area). The south band holds little more
# than the intake, and the middle band gets the rest of the height.
set north_band          12.96
set south_band          6.48

set tap_cell            TAPCELL_ASAP7_75t_R
set tap_distance        25

set signal_layers       M2-M7
set clock_layers        M4-M7

# Pin layers by edge
set pin_layers(north)   {M5 M7}
set pin_layers(south)   {M5 M7}
set pin_layers(east)    {M4 M6}
set control_pin_pitch   0.192

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width          0.018

#                        width   spacing  pitch   offset
set strap(M5)           {0.12    0.072    5.4     0.3}
set strap(M6)           {0.288   0.096    5.4     0.513}
set strap(M7)           {0.544   0.544    10.8    1.0}
set strap(M8)           {1.6     3.8      10.8    2.0}
set strap(M9)           {1.6     3.8      10.8    2.0}
set macro_strap(M5)     {0.12    0.072    2.16    1.0}

# Core straps stop this short of a macro, inside the rows' keep-out
set macro_grid_halo     0.5
set macro_row_strap(M8) {2.0     1.6      7.2}

# Cut pitches that the rule deck needs above M6
set cut_pitch(M6-M7)    0.078
set cut_pitch(M8-M9)    0.114

# The platform leaves M8 and M9 without resistance
set layer_resistance(M8) 8.4e-3
set layer_resistance(M9) 8.9e-3

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density       0.60
set channel_density     50
set clock_wire_layer    M5

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_enable_port    scan_en
set core_chains         8
set apb_chains          1
set scan_column_width   8.0

# ----------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------

# LVT buffers only, so that the tree holds no SLVT cell
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx12f_ASAP7_75t_L

# The tree builder gets half of the skew budget, and routing and the fast
# corner share the rest.
set skew_limit          80
set clock_tree_skew     40

# Repair margins in ps, for the extraction to come
set setup_margin        10

# Hold margins in ps, on top of the SDC's hold uncertainty. Each round repairs only
# the endpoints under its margin. From the clock tree to the extracted routes, one
# endpoint in twenty lost more than 6.6 ps, so the first round keeps 8 ps. The
# extracted slack read up to 2.4 ps above sign-off's, so the routed rounds keep 3.
set placed_hold_margin  8
set routed_hold_margin  3

# The routed layout gets a repair round when its extracted hold slack falls under
# the routed margin.
set routed_hold_floor   $routed_hold_margin

# Hold endpoints under this slack, in ps, are listed before and after each round
set hold_report_limit   20

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Share of each signal layer that global routing keeps free for detailed routing
set route_adjustment    0.25

# Fillers of every threshold flavour, since the placer fills a gap to match its neighbours
set fill_cells          {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set extraction_rules    $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------

# A speed grade overrides some of the values above in a file of its own
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
