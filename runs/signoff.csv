name,figure,value
eigg_eq,bench_block_cycles,16212
eigg_eq,cell_area_um2,1.12192e+06
eigg_eq,core_area_um2,3.1006e+06
eigg_eq,die_area_um2,3.19382e+06
eigg_eq,excepted_endpoints,15640
eigg_eq,exceptions,10
eigg_eq,hold_slack_ns,0.000104
eigg_eq,max_delays_ns,6
eigg_eq,period_ns,6
eigg_eq,power_mw,72.7929
eigg_eq,setup_slack_ns,0.086755
eigg_eq,synth_cells,59009
eigg_eq,timed_endpoints,50089
eigg_eq,wire_length_um,3.98873e+06
eigg_eq-eco,bench_block_cycles,16212
eigg_eq-eco,cell_area_um2,1.09429e+06
eigg_eq-eco,core_area_um2,3.1006e+06
eigg_eq-eco,die_area_um2,3.19382e+06
eigg_eq-eco,excepted_endpoints,15206
eigg_eq-eco,exceptions,10
eigg_eq-eco,hold_slack_ns,0.055202
eigg_eq-eco,max_delays_ns,7
eigg_eq-eco,period_ns,7.142
eigg_eq-eco,power_mw,74.2234
eigg_eq-eco,setup_slack_ns,0.722659
eigg_eq-eco,synth_cells,56950
eigg_eq-eco,timed_endpoints,48751
eigg_eq-eco,wire_length_um,3.9019e+06
