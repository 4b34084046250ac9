name,figure,value
itm_port,bench_egress_cells_per_kcycle,1000
itm_port,bench_ingress_cells_per_kcycle,2000
itm_port,cell_area_um2,6550.63
itm_port,core_area_um2,9032.28
itm_port,die_area_um2,9449.5
itm_port,excepted_endpoints,722
itm_port,exceptions,14
itm_port,hold_slack_ns,0.017843
itm_port,max_delays_ns,1.111
itm_port,multicycles,3
itm_port,period_ns,1.111
itm_port,power_mw,13.5498
itm_port,setup_slack_ns,0.01765
itm_port,synth_cells,38108
itm_port,timed_endpoints,13952
itm_port,wire_length_um,210918
itm_top,bench_egress_cells_per_kcycle,1000
itm_top,bench_ingress_cells_per_kcycle,2000
itm_top,cell_area_um2,9132.4
itm_top,core_area_um2,98439.9
itm_top,die_area_um2,101245
itm_top,excepted_endpoints,2544
itm_top,exceptions,18
itm_top,hold_slack_ns,0.007069
itm_top,max_delays_ns,1.111
itm_top,multicycles,3
itm_top,period_ns,1.111
itm_top,power_mw,149.025
itm_top,setup_slack_ns,0.000937
itm_top,synth_cells,55012
itm_top,timed_endpoints,25848
itm_top,wire_length_um,1.19683e+06
