name,figure,value
hbu_bank,bench_image_atomics_per_kcycle,4000
hbu_bank,bench_uniform_atomics_per_kcycle,2021
hbu_bank,cell_area_um2,2074.91
hbu_bank,core_area_um2,15387.7
hbu_bank,die_area_um2,15490.3
hbu_bank,excepted_endpoints,0
hbu_bank,exceptions,1
hbu_bank,hold_slack_ns,0.007724
hbu_bank,period_ns,1
hbu_bank,power_mw,24.2414
hbu_bank,setup_slack_ns,0.014472
hbu_bank,synth_cells,11964
hbu_bank,timed_endpoints,14967
hbu_bank,wire_length_um,128192
