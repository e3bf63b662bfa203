name,figure,value
ic_regen,bench_combine_cycles,1.987
ic_regen,cell_area_um2,859556
ic_regen,core_area_um2,2.11345e+06
ic_regen,die_area_um2,2.18381e+06
ic_regen,excepted_endpoints,14332
ic_regen,exceptions,8
ic_regen,hold_slack_ns,0.073274
ic_regen,max_delays_ns,8.68
ic_regen,period_ns,8.68
ic_regen,power_mw,28.1024
ic_regen,setup_slack_ns,1.07033
ic_regen,synth_cells,30179
ic_regen,timed_endpoints,44769
ic_regen,wire_length_um,2.62461e+06
