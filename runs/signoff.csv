name,figure,value
eigg_eq,bench_block_cycles,16212
eigg_eq,cell_area_um2,1.09429e+06
eigg_eq,core_area_um2,3.1006e+06
eigg_eq,die_area_um2,3.19382e+06
eigg_eq,excepted_endpoints,15198
eigg_eq,exceptions,10
eigg_eq,hold_slack_ns,0.055202
eigg_eq,max_delays_ns,7
eigg_eq,period_ns,7.142
eigg_eq,power_mw,74.2265
eigg_eq,setup_slack_ns,0.722322
eigg_eq,synth_cells,56864
eigg_eq,timed_endpoints,48737
eigg_eq,wire_length_um,3.89196e+06
