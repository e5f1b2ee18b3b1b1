name,figure,value
avm_bank,bench_drain96_cycles,41
avm_bank,bench_drain_cycles,41
avm_bank,bench_step96_channels,96
avm_bank,bench_step96_cycles,611
avm_bank,bench_step_channels,92
avm_bank,bench_step_cycles,587
avm_bank,cell_area_um2,1.35279e+06
avm_bank,core_area_um2,3.89346e+06
avm_bank,die_area_um2,4.0701e+06
avm_bank,excepted_endpoints,1810
avm_bank,exceptions,21
avm_bank,hold_slack_ns,0.050391
avm_bank,max_delays_ns,8
avm_bank,multicycles,5
avm_bank,period_ns,8.333
avm_bank,power_mw,32.1637
avm_bank,setup_slack_ns,0.140082
avm_bank,synth_cells,59260
avm_bank,timed_endpoints,33350
avm_bank,wire_length_um,6.33523e+06
avm_bank_eco,bench_drain96_cycles,41
avm_bank_eco,bench_drain_cycles,41
avm_bank_eco,bench_step96_channels,96
avm_bank_eco,bench_step96_cycles,611
avm_bank_eco,bench_step_channels,92
avm_bank_eco,bench_step_cycles,587
avm_bank_eco,cell_area_um2,1.35379e+06
avm_bank_eco,core_area_um2,3.89346e+06
avm_bank_eco,die_area_um2,4.0701e+06
avm_bank_eco,eco_changed_pct,0.139747
avm_bank_eco,excepted_endpoints,1810
avm_bank_eco,exceptions,21
avm_bank_eco,hold_slack_ns,0.050377
avm_bank_eco,max_delays_ns,8
avm_bank_eco,multicycles,5
avm_bank_eco,period_ns,8
avm_bank_eco,power_mw,31.3935
avm_bank_eco,setup_slack_ns,0.002107
avm_bank_eco,synth_cells,59260
avm_bank_eco,timed_endpoints,33350
avm_bank_eco,wire_length_um,6.33686e+06
