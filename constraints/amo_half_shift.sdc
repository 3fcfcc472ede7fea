# ----------------------------------------------------------------------
# amo_half_shift.sdc  Scan-shift constraints of the half derivative
# ----------------------------------------------------------------------
# Times in ps and capacitances in fF, as in the ASAP7 Liberty.

# ======================================================================
# Clocks
# ======================================================================
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================
# Shift mode: the tester drives both resets straight through the bypass,
# every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ======================================================================
# Variation and port environment
# ======================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so it takes 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ======================================================================
# core_clk interfaces, at 30% of the period
# ======================================================================
set outside [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 3000 [get_ports -filter "direction == input" {south_* north_*}]
set_input_delay  {*}$outside -min 0    [get_ports -filter "direction == input" {south_* north_*}]
set_output_delay {*}$outside -max 3000 [get_ports -filter "direction == output" {south_* north_*}]
set_output_delay {*}$outside -min 0    [get_ports -filter "direction == output" {south_* north_*}]

# Scan chains 0 to 7
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Core reset, timed through the bypass into the domain's reset register
set_input_delay  {*}$outside -max 3000 [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0    [get_ports core_rst_n]

# The synchroniser stages still see the raw reset on their asynchronous
# clears, though the bypass leaves their outputs unused. Their recovery
# keeps a bound and their removal is not checked.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n] -to [get_cells {*u_core_reset_sync.first_stage* *u_core_reset_sync.second_stage*}]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells {*u_core_reset_sync.first_stage* *u_core_reset_sync.second_stage*}]

# ======================================================================
# apb_pclk interfaces, at 30% of the period
# ======================================================================
set outside [at_mean_arrival apb_pclk]

set_input_delay  {*}$outside -max 3000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay  {*}$outside -min 0    [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$outside -max 3000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chain 8
set_input_delay  {*}$outside -max 3000 [get_ports {scan_in[8]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[8]}]

# APB reset, timed through the bypass into the domain's reset register
set_input_delay  {*}$outside -max 3000 [get_ports apb_presetn]
set_input_delay  {*}$outside -min 0    [get_ports apb_presetn]

# As for the core reset, the unused synchroniser stages keep only a bound.
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_presetn] -to [get_cells {*u_apb_reset_sync.first_stage* *u_apb_reset_sync.second_stage*}]
set_false_path -hold -from [get_ports apb_presetn] -to [get_cells {*u_apb_reset_sync.first_stage* *u_apb_reset_sync.second_stage*}]

# ======================================================================
# Crossings between core_clk and apb_pclk
# ======================================================================
# The functional crossings stay in place during shift, since each chain
# keeps to one domain. They are bounded as in functional mode.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks apb_pclk] -to [get_pins *u_request_sync.first_stage*/D]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_pins {*u_acknowledge_sync.first_stage*/D *u_active_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency 588  -from [get_clocks apb_pclk] -to [get_pins *u_command_sync.first_stage*/D]
set_max_delay -ignore_clock_latency 588  -from [get_clocks core_clk] -to [get_pins *u_read_data_sync.first_stage*/D]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_pins {*u_request_sync.first_stage*/D *u_command_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {*u_acknowledge_sync.first_stage*/D *u_active_sync.first_stage*/D *u_read_data_sync.first_stage*/D}]
