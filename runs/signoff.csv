name,figure,value
antenna_quad,bench_symbol_cycles,572
antenna_quad,cell_area_um2,410426
antenna_quad,core_area_um2,1.25842e+06
antenna_quad,die_area_um2,1.27789e+06
antenna_quad,excepted_endpoints,0
antenna_quad,exceptions,4
antenna_quad,hold_slack_ns,0.110501
antenna_quad,period_ns,8.47
antenna_quad,power_mw,9.18818
antenna_quad,setup_slack_ns,0.937186
antenna_quad,synth_cells,18352
antenna_quad,timed_endpoints,15706
antenna_quad,wire_length_um,886012
antenna_quad_fill,bench_symbol_cycles,572
antenna_quad_fill,cell_area_um2,410426
antenna_quad_fill,core_area_um2,1.25842e+06
antenna_quad_fill,die_area_um2,1.27789e+06
antenna_quad_fill,excepted_endpoints,0
antenna_quad_fill,exceptions,4
antenna_quad_fill,hold_slack_ns,0.110501
antenna_quad_fill,period_ns,8.47
antenna_quad_fill,power_mw,9.18818
antenna_quad_fill,setup_slack_ns,0.937186
antenna_quad_fill,synth_cells,18352
antenna_quad_fill,timed_endpoints,15706
antenna_quad_fill,wire_length_um,886012
antenna_quad_power,bench_symbol_cycles,572
antenna_quad_power,cell_area_um2,422888
antenna_quad_power,core_area_um2,1.25842e+06
antenna_quad_power,die_area_um2,1.27789e+06
antenna_quad_power,excepted_endpoints,0
antenna_quad_power,exceptions,4
antenna_quad_power,hold_slack_ns,0.115438
antenna_quad_power,period_ns,8.47
antenna_quad_power,power_mw,5.17868
antenna_quad_power,setup_slack_ns,0.885001
antenna_quad_power,synth_cells,18557
antenna_quad_power,timed_endpoints,15766
antenna_quad_power,wire_length_um,925597
riverbed_cpc,bench_symbol_cycles,572
riverbed_cpc,cell_area_um2,375287
riverbed_cpc,core_area_um2,6.56923e+06
riverbed_cpc,die_area_um2,6.61675e+06
riverbed_cpc,excepted_endpoints,1178
riverbed_cpc,exceptions,26
riverbed_cpc,hold_slack_ns,0.144142
riverbed_cpc,max_delays_ns,38
riverbed_cpc,period_ns,8.47
riverbed_cpc,power_mw,59.73
riverbed_cpc,setup_slack_ns,0.116609
riverbed_cpc,synth_cells,12233
riverbed_cpc,timed_endpoints,16644
riverbed_cpc,wire_length_um,3.7469e+06
riverbed_cpc_access,bench_symbol_cycles,572
riverbed_cpc_access,cell_area_um2,386086
riverbed_cpc_access,core_area_um2,6.56923e+06
riverbed_cpc_access,die_area_um2,6.61675e+06
riverbed_cpc_access,excepted_endpoints,1206
riverbed_cpc_access,exceptions,26
riverbed_cpc_access,hold_slack_ns,0.095203
riverbed_cpc_access,max_delays_ns,38
riverbed_cpc_access,period_ns,8.47
riverbed_cpc_access,power_mw,39.1009
riverbed_cpc_access,setup_slack_ns,0.158588
riverbed_cpc_access,synth_cells,12284
riverbed_cpc_access,timed_endpoints,16862
riverbed_cpc_access,wire_length_um,3.90157e+06
riverbed_cpc_eco,bench_symbol_cycles,572
riverbed_cpc_eco,cell_area_um2,380536
riverbed_cpc_eco,core_area_um2,6.56923e+06
riverbed_cpc_eco,die_area_um2,6.61675e+06
riverbed_cpc_eco,excepted_endpoints,1206
riverbed_cpc_eco,exceptions,26
riverbed_cpc_eco,hold_slack_ns,0.14291
riverbed_cpc_eco,max_delays_ns,38
riverbed_cpc_eco,period_ns,8.47
riverbed_cpc_eco,power_mw,59.8629
riverbed_cpc_eco,setup_slack_ns,0.038918
riverbed_cpc_eco,synth_cells,12333
riverbed_cpc_eco,timed_endpoints,16686
riverbed_cpc_eco,wire_length_um,3.83922e+06
riverbed_cpc_fill,bench_symbol_cycles,572
riverbed_cpc_fill,cell_area_um2,385885
riverbed_cpc_fill,core_area_um2,6.56923e+06
riverbed_cpc_fill,die_area_um2,6.61675e+06
riverbed_cpc_fill,excepted_endpoints,1206
riverbed_cpc_fill,exceptions,26
riverbed_cpc_fill,hold_slack_ns,0.139114
riverbed_cpc_fill,max_delays_ns,38
riverbed_cpc_fill,period_ns,8.47
riverbed_cpc_fill,power_mw,60.6857
riverbed_cpc_fill,setup_slack_ns,0.104432
riverbed_cpc_fill,synth_cells,12335
riverbed_cpc_fill,timed_endpoints,16756
riverbed_cpc_fill,wire_length_um,3.83135e+06
riverbed_cpc_fix,bench_symbol_cycles,572
riverbed_cpc_fix,cell_area_um2,385885
riverbed_cpc_fix,core_area_um2,6.56923e+06
riverbed_cpc_fix,die_area_um2,6.61675e+06
riverbed_cpc_fix,excepted_endpoints,1206
riverbed_cpc_fix,exceptions,26
riverbed_cpc_fix,hold_slack_ns,0.139114
riverbed_cpc_fix,max_delays_ns,38
riverbed_cpc_fix,period_ns,8.47
riverbed_cpc_fix,power_mw,60.6857
riverbed_cpc_fix,setup_slack_ns,0.104432
riverbed_cpc_fix,synth_cells,12335
riverbed_cpc_fix,timed_endpoints,16756
riverbed_cpc_fix,wire_length_um,3.83135e+06
riverbed_cpc_order,bench_symbol_cycles,572
riverbed_cpc_order,cell_area_um2,386857
riverbed_cpc_order,core_area_um2,6.56923e+06
riverbed_cpc_order,die_area_um2,6.61675e+06
riverbed_cpc_order,excepted_endpoints,1214
riverbed_cpc_order,exceptions,26
riverbed_cpc_order,hold_slack_ns,0.095757
riverbed_cpc_order,max_delays_ns,38
riverbed_cpc_order,period_ns,8.47
riverbed_cpc_order,power_mw,39.1142
riverbed_cpc_order,setup_slack_ns,0.011389
riverbed_cpc_order,synth_cells,12258
riverbed_cpc_order,timed_endpoints,16910
riverbed_cpc_order,wire_length_um,3.8818e+06
riverbed_cpc_power,bench_symbol_cycles,572
riverbed_cpc_power,cell_area_um2,384693
riverbed_cpc_power,core_area_um2,6.56923e+06
riverbed_cpc_power,die_area_um2,6.61675e+06
riverbed_cpc_power,excepted_endpoints,1206
riverbed_cpc_power,exceptions,26
riverbed_cpc_power,hold_slack_ns,0.094223
riverbed_cpc_power,max_delays_ns,38
riverbed_cpc_power,period_ns,8.47
riverbed_cpc_power,power_mw,39.0005
riverbed_cpc_power,setup_slack_ns,0.201061
riverbed_cpc_power,synth_cells,12215
riverbed_cpc_power,timed_endpoints,16858
riverbed_cpc_power,wire_length_um,3.79629e+06
