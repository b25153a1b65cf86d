name,figure,value
hbu_bank,bench_bin_write_latency_cycles,12
hbu_bank,bench_image_atomics_per_kcycle,4000
hbu_bank,bench_uniform_any_increment_atomics_per_kcycle,1998
hbu_bank,bench_uniform_atomics_per_kcycle,1998
hbu_bank,bench_uniform_unit_increment_atomics_per_kcycle,2017
hbu_bank,cell_area_um2,2074.91
hbu_bank,core_area_um2,15387.7
hbu_bank,die_area_um2,15490.3
hbu_bank,excepted_endpoints,0
hbu_bank,exceptions,1
hbu_bank,hold_slack_ns,0.007724
hbu_bank,period_ns,1
hbu_bank,power_mw,24.23
hbu_bank,setup_slack_ns,0.014472
hbu_bank,synth_cells,11964
hbu_bank,timed_endpoints,14967
hbu_bank,wire_length_um,128192
hbu_top,bench_bin_write_latency_cycles,12
hbu_top,bench_image_atomics_per_kcycle,4000
hbu_top,bench_uniform_any_increment_atomics_per_kcycle,1998
hbu_top,bench_uniform_atomics_per_kcycle,1998
hbu_top,bench_uniform_unit_increment_atomics_per_kcycle,2017
hbu_top,cell_area_um2,13757.4
hbu_top,core_area_um2,168989
hbu_top,die_area_um2,169438
hbu_top,excepted_endpoints,76
hbu_top,exceptions,8
hbu_top,hold_slack_ns,-0.071507
hbu_top,max_delays_ns,1
hbu_top,period_ns,1
hbu_top,power_mw,211.345
hbu_top,setup_slack_ns,-0.140729
hbu_top,synth_cells,73172
hbu_top,timed_endpoints,49756
hbu_top,wire_length_um,1.79974e+06
