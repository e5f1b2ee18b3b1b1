source /opt/signoff/sdc.tcl

# CLOCKS
if {![info exists shift_period]} {
    set shift_period 40.0
}

# Both clocks shift at the same period and phase.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: scan_mode bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan_en selects the scan input of every scan flop, so only chain paths are timed.
set_case_analysis 1 [get_ports scan_en]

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
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_budget [expr {0.25 * $shift_period}]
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

# PCLK: SCAN
set_input_delay {*}$pclk_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# rst_n reaches the flops directly while scan_mode bypasses the synchronizers, so only its flight
# time is bounded.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is held inactive during shift and has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]
# presetn is bypassed and bounded like rst_n.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports presetn]
# presetn is held inactive during shift and has no hold relation to either clock.
set_false_path -hold -from [get_ports presetn]
# CLOCK CROSSINGS IN SHIFT
# In shift, scan_en at 1 makes every scan flop load its scan input, and no chain runs between clk
# and pclk (the scan stage stops on a chain that mixes the two clocks), so no data passes between
# the clocks' registers in this mode. Those paths end on data pins that the scan mux deselects;
# they are bounded to 8.0 ns as in func, and have no hold requirement. Scan ports keep their budgets.
set_max_delay 8.0 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]
set_max_delay 8.0 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]
