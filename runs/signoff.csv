name,figure,value
ic_regen,bench_combine_cycles,1.987
ic_regen,cell_area_um2,854553
ic_regen,core_area_um2,2.11119e+06
ic_regen,die_area_um2,2.1815e+06
ic_regen,excepted_endpoints,14292
ic_regen,exceptions,8
ic_regen,hold_slack_ns,0.056113
ic_regen,max_delays_ns,8.68
ic_regen,period_ns,8.68
ic_regen,power_mw,27.9727
ic_regen,setup_slack_ns,0.146094
ic_regen,synth_cells,30000
ic_regen,timed_endpoints,44647
ic_regen,wire_length_um,2.59489e+06
