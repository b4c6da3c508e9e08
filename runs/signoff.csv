name,figure,value
autoharp_nat,bench_latency_cycles,13
autoharp_nat,bench_mpps,600.2
autoharp_nat,cell_area_um2,7677.24
autoharp_nat,core_area_um2,54365.1
autoharp_nat,die_area_um2,56439.9
autoharp_nat,excepted_endpoints,3536
autoharp_nat,exceptions,13
autoharp_nat,hold_slack_ns,0.001018
autoharp_nat,max_delays_ns,0.833
autoharp_nat,period_ns,0.833
autoharp_nat,power_mw,88.3004
autoharp_nat,setup_slack_ns,0.005766
autoharp_nat,synth_cells,42406
autoharp_nat,timed_endpoints,40167
autoharp_nat,wire_length_um,572875
autoharp_nat_a1,bench_latency_cycles,13
autoharp_nat_a1,bench_mpps,600.2
autoharp_nat_a1,cell_area_um2,7677.24
autoharp_nat_a1,core_area_um2,54365.1
autoharp_nat_a1,die_area_um2,56439.9
autoharp_nat_a1,excepted_endpoints,3540
autoharp_nat_a1,exceptions,13
autoharp_nat_a1,hold_slack_ns,0.001023
autoharp_nat_a1,max_delays_ns,0.833
autoharp_nat_a1,period_ns,0.833
autoharp_nat_a1,power_mw,88.3046
autoharp_nat_a1,setup_slack_ns,0.005758
autoharp_nat_a1,synth_cells,42472
autoharp_nat_a1,timed_endpoints,40169
autoharp_nat_a1,wire_length_um,573697
autoharp_nat_compact,bench_latency_cycles,13
autoharp_nat_compact,bench_mpps,600.2
autoharp_nat_compact,cell_area_um2,7718.46
autoharp_nat_compact,core_area_um2,46080.3
autoharp_nat_compact,die_area_um2,47967.1
autoharp_nat_compact,excepted_endpoints,3540
autoharp_nat_compact,exceptions,13
autoharp_nat_compact,hold_slack_ns,0.005488
autoharp_nat_compact,max_delays_ns,0.833
autoharp_nat_compact,period_ns,0.833
autoharp_nat_compact,power_mw,88.4993
autoharp_nat_compact,setup_slack_ns,0.020013
autoharp_nat_compact,synth_cells,42753
autoharp_nat_compact,timed_endpoints,40225
autoharp_nat_compact,wire_length_um,566230
autoharp_nat_liberal,bench_latency_cycles,13
autoharp_nat_liberal,bench_mpps,600.2
autoharp_nat_liberal,cell_area_um2,7677.24
autoharp_nat_liberal,core_area_um2,54365.1
autoharp_nat_liberal,die_area_um2,56439.9
autoharp_nat_liberal,excepted_endpoints,3540
autoharp_nat_liberal,exceptions,13
autoharp_nat_liberal,hold_slack_ns,0.001023
autoharp_nat_liberal,max_delays_ns,0.833
autoharp_nat_liberal,period_ns,0.833
autoharp_nat_liberal,power_mw,88.3039
autoharp_nat_liberal,setup_slack_ns,0.005758
autoharp_nat_liberal,synth_cells,42753
autoharp_nat_liberal,timed_endpoints,40169
autoharp_nat_liberal,wire_length_um,573608
