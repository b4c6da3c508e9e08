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
