name,figure,value
dsi_bus,bench_cycles_per_sample,8
dsi_bus,cell_area_um2,436302
dsi_bus,core_area_um2,855344
dsi_bus,die_area_um2,878782
dsi_bus,excepted_endpoints,0
dsi_bus,exceptions,4
dsi_bus,hold_slack_ns,0.102747
dsi_bus,period_ns,8.695
dsi_bus,power_mw,20.9803
dsi_bus,setup_slack_ns,0.33585
dsi_bus,synth_cells,17768
dsi_bus,timed_endpoints,19337
dsi_bus,wire_length_um,1.2715e+06
upa_core,bench_cycles_per_sample,8
upa_core,cell_area_um2,432368
upa_core,core_area_um2,5.30924e+06
upa_core,die_area_um2,5.38393e+06
upa_core,excepted_endpoints,3088
upa_core,exceptions,22
upa_core,hold_slack_ns,0.042932
upa_core,max_delays_ns,237.39
upa_core,period_ns,8.695
upa_core,power_mw,100.997
upa_core,setup_slack_ns,0.141962
upa_core,synth_cells,12834
upa_core,timed_endpoints,19828
upa_core,wire_length_um,1.60839e+06
