name,figure,value
mstb,bench_cycles,19377
mstb,bench_throughput_pct,58.68
mstb,cell_area_um2,7763.57
mstb,core_area_um2,95201.6
mstb,die_area_um2,96566.7
mstb,excepted_endpoints,5346
mstb,exceptions,11
mstb,hold_slack_ns,0.013451
mstb,max_delays_ns,21.4
mstb,period_ns,1
mstb,power_mw,433.474
mstb,setup_slack_ns,0.015217
mstb,synth_cells,53425
mstb,timed_endpoints,35265
mstb,wire_length_um,518254
mstb_port,bench_cycles,19377
mstb_port,bench_throughput_pct,58.68
mstb_port,cell_area_um2,7163.94
mstb_port,core_area_um2,17454
mstb_port,die_area_um2,18065.2
mstb_port,excepted_endpoints,0
mstb_port,exceptions,2
mstb_port,hold_slack_ns,0.002745
mstb_port,period_ns,1
mstb_port,power_mw,93.6253
mstb_port,setup_slack_ns,0.008513
mstb_port,synth_cells,45014
mstb_port,timed_endpoints,32816
mstb_port,wire_length_um,289252
