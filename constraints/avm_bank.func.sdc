source /opt/signoff/sdc.tcl

# CLOCKS
if {![info exists clk_period]} {
    set clk_period 8.333
}
set pclk_period 20.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode keeps scan_mode low, so the reset synchronizers and clock gates are not bypassed.
set_case_analysis 0 [get_ports scan_mode]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# CLK: STEP STROBE
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 4.4 [get_ports step_strobe]
set_input_delay {*}$clk_outside -min 0.0 [get_ports step_strobe]

# CLK: SOLVER STREAMS
set solver_inputs [get_ports {sv_valid sv_chan[*] sv_alpha[*] sv_beta[*]}]
set_input_delay {*}$clk_outside -max 3.6 $solver_inputs
set_input_delay {*}$clk_outside -min 0.0 $solver_inputs

set solver_outputs [get_ports {inj_valid inj_chan[*] inj_alpha[*] inj_beta[*]}]
set_output_delay {*}$clk_outside -max 3.2 $solver_outputs
set_output_delay {*}$clk_outside -min 0.0 $solver_outputs

# CLK: PROBE BUS
set_output_delay {*}$clk_outside -max 3.6 [get_ports {probe_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {probe_data[*]}]

# CLK: SCAN
# Chain 7 runs in pclk, so its ports are constrained with the APB ports below.
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_budget [expr {0.25 * $clk_period}]
set_input_delay {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $scan_outputs

# PCLK: APB
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max 8.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# PCLK: SCAN CHAIN 7
set pclk_scan_budget [expr {0.25 * $pclk_period}]
set_input_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max $pclk_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# CLK: APB MEMORY READ
set apb_read_targets [get_cells {u_apb.u_core.target?*$_SDFF*}]
set apb_read_data [get_pins {u_apb.u_core.ack_rdata?*$_DFF*/D}]
# The APB core loads its target select at decode and captures the memory word only in READ_3,
# at least four clk edges later, so the select paths to the read data register get three cycles.
# An assertion in the APB core checks in every bench run that the target is unchanged in READ_3
# and in the two cycles before it.
set_multicycle_path -setup 3 -from $apb_read_targets -to $apb_read_data
# Hold of the same paths stays at the launch edge.
set_multicycle_path -hold 2 -from $apb_read_targets -to $apb_read_data

# CLOCK CROSSINGS
# The APB request and acknowledge cross through two-flop synchronizers while address, data and direction
# are held, so each path from clk to pclk is only bounded to 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The synchronizer resolves the arrival time of a clk to pclk crossing, so there is no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same handshake in the other direction, from pclk to clk, bounded to 8.0 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The pclk to clk crossing is synchronized as well and has no hold requirement.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# RESETS
# rst_n enters two-flop synchronizers in both clock domains, so only its flight time to them is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to either clock because the synchronizers retime it.
set_false_path -hold -from [get_ports rst_n]
# presetn enters its own synchronizers in both domains and is bounded like rst_n.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to either clock because the synchronizers retime it.
set_false_path -hold -from [get_ports presetn]
