name,figure,value
avm_bank,bench_drain96_cycles,42
avm_bank,bench_drain_cycles,42
avm_bank,bench_step96_channels,96
avm_bank,bench_step96_cycles,612
avm_bank,bench_step_channels,92
avm_bank,bench_step_cycles,588
avm_bank,cell_area_um2,1.20356e+06
avm_bank,core_area_um2,3.66521e+06
avm_bank,die_area_um2,3.83669e+06
avm_bank,excepted_endpoints,1778
avm_bank,exceptions,21
avm_bank,hold_slack_ns,-0.235526
avm_bank,max_delays_ns,8
avm_bank,multicycles,5
avm_bank,period_ns,8.333
avm_bank,power_mw,30.9496
avm_bank,setup_slack_ns,-0.774513
avm_bank,synth_cells,50436
avm_bank,timed_endpoints,29800
avm_bank,wire_length_um,5.79772e+06
