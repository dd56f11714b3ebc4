name,figure,value
dsi_bus,bench_cycles_per_sample,8
dsi_bus,cell_area_um2,478590
dsi_bus,core_area_um2,855344
dsi_bus,die_area_um2,878782
dsi_bus,excepted_endpoints,4136
dsi_bus,exceptions,6
dsi_bus,hold_slack_ns,0.096723
dsi_bus,max_delays_ns,40
dsi_bus,period_ns,8.695
dsi_bus,power_mw,23.2569
dsi_bus,setup_slack_ns,0.472304
dsi_bus,synth_cells,18309
dsi_bus,timed_endpoints,19785
dsi_bus,wire_length_um,1.33995e+06
upa_core,bench_cycles_per_sample,8
upa_core,cell_area_um2,480803
upa_core,core_area_um2,4.729e+06
upa_core,die_area_um2,4.80869e+06
upa_core,excepted_endpoints,3088
upa_core,exceptions,22
upa_core,hold_slack_ns,0.041976
upa_core,max_delays_ns,237.39
upa_core,period_ns,8.695
upa_core,power_mw,113.502
upa_core,setup_slack_ns,0.45374
upa_core,synth_cells,12834
upa_core,timed_endpoints,20324
upa_core,wire_length_um,1.8463e+06
