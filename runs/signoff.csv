name,figure,value
mstb,bench_cycles,19369
mstb,bench_throughput_pct,58.64
mstb,cell_area_um2,7753.79
mstb,core_area_um2,95201.6
mstb,die_area_um2,96566.7
mstb,excepted_endpoints,5362
mstb,exceptions,11
mstb,hold_slack_ns,0.014222
mstb,max_delays_ns,21.4
mstb,period_ns,1
mstb,power_mw,432.646
mstb,setup_slack_ns,0.012816
mstb,synth_cells,53422
mstb,timed_endpoints,35263
mstb,wire_length_um,528752
mstb_port,bench_cycles,19369
mstb_port,bench_throughput_pct,58.64
mstb_port,cell_area_um2,6825.23
mstb_port,core_area_um2,17454
mstb_port,die_area_um2,18065.2
mstb_port,excepted_endpoints,0
mstb_port,exceptions,2
mstb_port,hold_slack_ns,0.003886
mstb_port,period_ns,1
mstb_port,power_mw,93.398
mstb_port,setup_slack_ns,0.023904
mstb_port,synth_cells,43841
mstb_port,timed_endpoints,32668
mstb_port,wire_length_um,279643
