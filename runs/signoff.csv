name,figure,value
ic_regen,bench_combine_cycles,1.987
ic_regen,cell_area_um2,886275
ic_regen,core_area_um2,2.17954e+06
ic_regen,die_area_um2,2.25096e+06
ic_regen,excepted_endpoints,14342
ic_regen,exceptions,8
ic_regen,hold_slack_ns,0.039053
ic_regen,max_delays_ns,8.68
ic_regen,period_ns,8.68
ic_regen,power_mw,26.7081
ic_regen,setup_slack_ns,0.630893
ic_regen,synth_cells,33720
ic_regen,timed_endpoints,44570
ic_regen,wire_length_um,2.77775e+06
ic_top,bench_combine_cycles,1.987
ic_top,cell_area_um2,484931
ic_top,core_area_um2,1.06949e+07
ic_top,die_area_um2,1.0847e+07
ic_top,excepted_endpoints,2902
ic_top,exceptions,8
ic_top,hold_slack_ns,0.104466
ic_top,max_delays_ns,8.68
ic_top,period_ns,8.68
ic_top,power_mw,130.893
ic_top,setup_slack_ns,0.48129
ic_top,synth_cells,13587
ic_top,timed_endpoints,20417
ic_top,wire_length_um,1.84413e+06
