name,figure,value
ic_regen,bench_combine_cycles,1.987
ic_regen,cell_area_um2,908006
ic_regen,core_area_um2,2.02276e+06
ic_regen,die_area_um2,2.09155e+06
ic_regen,excepted_endpoints,14332
ic_regen,exceptions,8
ic_regen,hold_slack_ns,0.107539
ic_regen,max_delays_ns,8.68
ic_regen,period_ns,8.68
ic_regen,power_mw,26.3899
ic_regen,setup_slack_ns,0.460851
ic_regen,synth_cells,33720
ic_regen,timed_endpoints,51972
ic_regen,wire_length_um,2.79732e+06
ic_top,bench_combine_cycles,1.987
ic_top,cell_area_um2,537086
ic_top,core_area_um2,9.91032e+06
ic_top,die_area_um2,1.00568e+07
ic_top,excepted_endpoints,2912
ic_top,exceptions,8
ic_top,hold_slack_ns,0.156741
ic_top,max_delays_ns,8.68
ic_top,period_ns,8.68
ic_top,power_mw,130.068
ic_top,setup_slack_ns,0.400799
ic_top,synth_cells,13579
ic_top,timed_endpoints,24627
ic_top,wire_length_um,1.9268e+06
