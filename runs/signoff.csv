name,figure,value
itm_port,bench_egress_cells_per_kcycle,1000
itm_port,bench_ingress_cells_per_kcycle,2000
itm_port,cell_area_um2,6300.18
itm_port,core_area_um2,9032.28
itm_port,die_area_um2,9449.5
itm_port,excepted_endpoints,722
itm_port,exceptions,14
itm_port,hold_slack_ns,0.008842
itm_port,max_delays_ns,1.111
itm_port,multicycles,3
itm_port,period_ns,1.111
itm_port,power_mw,13.281
itm_port,setup_slack_ns,0.017982
itm_port,synth_cells,36616
itm_port,timed_endpoints,13868
itm_port,wire_length_um,191296
