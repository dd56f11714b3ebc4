name,figure,value
dsi_bus,bench_cycles_per_sample,8
dsi_bus,cell_area_um2,476944
dsi_bus,core_area_um2,855344
dsi_bus,die_area_um2,878782
dsi_bus,excepted_endpoints,4136
dsi_bus,exceptions,6
dsi_bus,hold_slack_ns,0.070176
dsi_bus,max_delays_ns,40
dsi_bus,period_ns,8.695
dsi_bus,power_mw,23.4326
dsi_bus,setup_slack_ns,0.289403
dsi_bus,synth_cells,18309
dsi_bus,timed_endpoints,19841
dsi_bus,wire_length_um,1.32376e+06
upa_core,bench_cycles_per_sample,8
upa_core,cell_area_um2,474016
upa_core,core_area_um2,4.729e+06
upa_core,die_area_um2,4.80869e+06
upa_core,excepted_endpoints,3088
upa_core,exceptions,22
upa_core,hold_slack_ns,0.05021
upa_core,max_delays_ns,237.39
upa_core,period_ns,8.695
upa_core,power_mw,114.261
upa_core,setup_slack_ns,0.183621
upa_core,synth_cells,12834
upa_core,timed_endpoints,20348
upa_core,wire_length_um,1.81727e+06
