name,figure,value
itm_port,bench_egress_cells_per_kcycle,1000
itm_port,bench_ingress_cells_per_kcycle,2000
itm_port,cell_area_um2,5671.45
itm_port,core_area_um2,8966.87
itm_port,die_area_um2,9382.58
itm_port,excepted_endpoints,720
itm_port,exceptions,14
itm_port,hold_slack_ns,0.005267
itm_port,max_delays_ns,1.111
itm_port,multicycles,3
itm_port,period_ns,1.111
itm_port,power_mw,12.065
itm_port,setup_slack_ns,0.04578
itm_port,synth_cells,35569
itm_port,timed_endpoints,13866
itm_port,wire_length_um,170183
