# ----------------------------------------------------------------------
# amo_half_func.sdc  Functional-mode constraints of the half derivative
# ----------------------------------------------------------------------
# Times in ps and capacitances in fF, as in the ASAP7 Liberty.

# ======================================================================
# Clocks
# ======================================================================
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================
# Functional mode holds both test controls low: the reset synchronisers
# are in use and every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# core_clk interfaces
# ======================================================================
set outside [at_mean_arrival core_clk]

# South edge, L2 slice pipeline
set_input_delay  {*}$outside -max 470 [get_ports -filter "direction == input" south_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input" south_*]
set_output_delay {*}$outside -max 470 [get_ports -filter "direction == output" south_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" south_*]

# North edge, coherence agent
set_input_delay  {*}$outside -max 650 [get_ports -filter "direction == input" north_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input" north_*]
set_output_delay {*}$outside -max 650 [get_ports -filter "direction == output" north_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" north_*]

# Scan chains 0 to 7, at 30% of the period
set_input_delay  {*}$outside -max 353 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 353 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Core reset
# The reset asserts asynchronously and its release is resynchronised, so
# the port only needs a bound on its wire to the two synchroniser stages.
set_max_delay -ignore_clock_latency 1176 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ======================================================================
# apb_pclk interfaces
# ======================================================================
set outside [at_mean_arrival apb_pclk]

# East edge, APB
set_input_delay  {*}$outside -max 2500 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay  {*}$outside -min 0    [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$outside -max 2500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chain 8, at 30% of the period
set_input_delay  {*}$outside -max 1500 [get_ports {scan_in[8]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 1500 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[8]}]

# APB reset
# Asynchronous like the core reset, so it is bounded in the same way.
set_max_delay -ignore_clock_latency 5000 -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# ======================================================================
# Crossings between core_clk and apb_pclk
# ======================================================================
# Every crossing enters the first stage of a two-flop synchroniser, so
# hold is not checked and setup is replaced by a bound on the wire. The
# handshake flags (request, acknowledge, core active) get one core period.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks apb_pclk] -to [get_pins *u_request_sync.first_stage*/D]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_pins {*u_acknowledge_sync.first_stage*/D *u_active_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_pins *u_request_sync.first_stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {*u_acknowledge_sync.first_stage*/D *u_active_sync.first_stage*/D}]

# The held command and read data are stable while the handshake flag that
# qualifies them changes. Read data leads the acknowledge by one core
# cycle, so half a core period lets it settle before any APB edge can see
# the acknowledge; the command leads the request by a whole APB cycle.
set_max_delay -ignore_clock_latency 588 -from [get_clocks apb_pclk] -to [get_pins *u_command_sync.first_stage*/D]
set_max_delay -ignore_clock_latency 588 -from [get_clocks core_clk] -to [get_pins *u_read_data_sync.first_stage*/D]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_pins *u_command_sync.first_stage*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins *u_read_data_sync.first_stage*/D]
