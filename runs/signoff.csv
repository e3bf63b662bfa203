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
ic_top,bench_combine_cycles,1.987
ic_top,cell_area_um2,480208
ic_top,core_area_um2,1.03844e+07
ic_top,die_area_um2,1.05343e+07
ic_top,excepted_endpoints,2888
ic_top,exceptions,8
ic_top,hold_slack_ns,0.072037
ic_top,max_delays_ns,8.68
ic_top,period_ns,8.68
ic_top,power_mw,136.147
ic_top,setup_slack_ns,0.387284
ic_top,synth_cells,13587
ic_top,timed_endpoints,20410
ic_top,wire_length_um,1.79216e+06
