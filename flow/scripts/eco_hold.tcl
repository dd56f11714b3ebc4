source $::env(FLOW_DIR)/scripts/setup.tcl

read_db $level_dir/6_2_route.odb
read_views 0
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/eco.tcl
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# HOLD DELAYS AT INPUT PORTS
# A delay cell goes in front of the loads of the listed inputs' port buffers, on the routed layout. The
# level's settings give each port and cell with its reason. Only the changed nets are routed again, and
# the trunks are checked after it as at the route stage.
if {![info exists eco_input_delays] || [llength $eco_input_delays] == 0} {
  puts "no hold delays listed"
  write_db $level_dir/6_3_eco.odb
  exit
}

source $platform_dir/fastroute.tcl
if {[info exists grt_layer_adjustments]} {
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
global_route -start_incremental
set placed [placement_snapshot]
set changed {}
set index 0
foreach {port cell} $eco_input_delays {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "port $port drives no cell"
  }
  set net ""
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  # Diodes stay on the port's wire.
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    set master [$db findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {[get_property $pin direction] eq "input" && [$master getType] ne "CORE_ANTENNACELL"} {
      lappend loads $pin
    }
  }
  if {[llength $loads] == 0} {
    error "port $port has no load behind its buffer"
  }
  # The tool appends a number to the names that it is given.
  set inserted [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
    -buffer_name eco_hold_$index -net_name eco_hold_${index}_net]
  set name [get_full_name $inserted]
  lappend changed $net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name/X]]]]
  puts "hold delay $name ($cell) between $port and [join [lmap pin $loads {get_full_name $pin}] {, }]"
  incr index
}
legalize_repaired $placed
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt -save_guide_updates -verbose 1
check_antennas -report_file $reports_dir/eco_antennas.rpt
check_placement -verbose

write_db $level_dir/6_3_eco_main.odb
set ::env(TRUNK_PASS) repair
set ::env(TRUNK_ROUTE_INPUT) 6_3_eco_main.odb
set ::env(TRUNK_ROUTE_OUTPUT) 6_3_eco.odb
exec openroad -no_init -exit -threads $::env(NUM_CORES) $::env(FLOW_DIR)/scripts/trunks.tcl >@ stdout 2>@ stderr
