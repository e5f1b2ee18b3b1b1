# DESIGN
set design avm_bank
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set report_dir $build_dir/reports

# The flow times the functional mode, sign-off both.
set sdc_file constraints/avm_bank.func.sdc
set clk_period 8.333

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [lmap master $macro_masters { string cat $sram_dir/lef/$master.lef }]

# The SRAMs come with a -55 C view only, which stands in at the fast corner.
set corner_libs [dict create \
    slow [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              [lmap master $macro_masters { string cat $sram_dir/lib/${master}_slow_1p08V_125C.lib }]] \
    fast [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
              [lmap master $macro_masters { string cat $sram_dir/lib/${master}_fast_1p32V_m55C.lib }]]]

# SYNTHESIS
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set abc_delay_target 4000 ;# ps of mapped logic, the rest of 8.333 ns is wire, buffers, flops and margins
set clock_gate_cell sg13g2_slgcp_1

# FLOORPLAN
# The outline is fixed at RTL freeze: 52% utilization of the frozen netlist (2,022,854 um2 of cells and
# macros) at 1.5:1, as the size derivation in the floorplan script gives it. Later netlists keep it.
set target_utilization 0.52
set die_aspect 1.5
set die_outline {2469.60 1648.08}
set core_margin 20.0
set site CoreSite
set macro_halo 20.0
set pair_channel 80.0
set pair_gap 20.0
# The wall ends this far from the core's east edge, less than a halo and a minimum row, so that no
# logic stands east of it among the macros; the width so gained widens the east pairs' channels.
set wall_east_space 30.0
set wide_channel_pairs {u_vin_alpha u_inj_alpha}
# The global router's cells are 7.2 um square here (15 Metal2 tracks), from the origin of the die.
set route_cell_size 7.2
set min_row_height 14.0
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# SCAN
set scan_enable_port scan_en
set scan_mode_port scan_mode ;# held at 0 by the functional constraints
set scan_flops {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# POWER GRID
set supply_pins_layer TopMetal1
set rail_width 0.44
set metal5_strap_width 2.2
set metal5_strap_pitch 68.04 ;# nine row pairs, an odd number
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 33.6 ;# a pair in every channel and across every SRAM supply bar

# WIRE ESTIMATES
# Resistance and capacitance per um of each routing layer, fitted by tools/calibrate_rc.py to the
# nominal extraction of run R23's routes (26,612 nets of 50 um and more, median error 9%). The
# platform's values carry 1.4 to 5.8 times this resistance and less than half of this Metal5
# capacitance, so in run R22 the long nets on Metal5 read 1.5 ns faster on the global routes
# (-0.604 ns) than extracted (-2.112 ns). Via values stay the platform's.
set calibrated_layer_rc {
    Metal2 {4.386e-04 1.626e-04}
    Metal3 {4.406e-04 1.791e-04}
    Metal4 {4.372e-04 1.803e-04}
    Metal5 {4.389e-04 1.917e-04}
}
set calibrated_signal_rc {4.39e-04 1.776e-04} ;# mean of the four layers, weighted by routed length

# PLACEMENT
set place_density 0.60
set min_routing_layer Metal1
set max_routing_layer Metal5
set timing_driven 1
set max_wire_length 400 ;# um, about the optimum repeater spacing of sg13g2_buf_4 on Metal3
