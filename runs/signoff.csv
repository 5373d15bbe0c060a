name,figure,value
srf_section,bench_eastbound_bits_per_cycle,512
srf_section,bench_latency_max_cycles,34
srf_section,bench_latency_min_cycles,34
srf_section,bench_westbound_bits_per_cycle,512
srf_section,bench_workload_end_ns,3468
srf_section,bench_workload_start_ns,468
srf_section,cell_area_um2,1871.49
srf_section,core_area_um2,69240
srf_section,die_area_um2,71207.1
srf_section,excepted_endpoints,1202
srf_section,exceptions,30
srf_section,hold_slack_ns,0.00631
srf_section,latency_spread_cycles,0
srf_section,max_delays_ns,1
srf_section,period_ns,1
srf_section,power_mw,177.902
srf_section,setup_slack_ns,0.035289
srf_section,synth_cells,6935
srf_section,timed_endpoints,36222
srf_section,wire_length_um,136597
srf_tile,bench_eastbound_bits_per_cycle,512
srf_tile,bench_latency_max_cycles,34
srf_tile,bench_latency_min_cycles,34
srf_tile,bench_westbound_bits_per_cycle,512
srf_tile,bench_workload_end_ns,3468
srf_tile,bench_workload_start_ns,468
srf_tile,cell_area_um2,4116.05
srf_tile,core_area_um2,7155.51
srf_tile,die_area_um2,7527.13
srf_tile,excepted_endpoints,0
srf_tile,exceptions,2
srf_tile,hold_slack_ns,0.015308
srf_tile,period_ns,1
srf_tile,power_mw,20.754
srf_tile,setup_slack_ns,0.046147
srf_tile,synth_cells,26018
srf_tile,timed_endpoints,21448
srf_tile,wire_length_um,224487
