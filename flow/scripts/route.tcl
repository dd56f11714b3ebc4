source $::env(FLOW_DIR)/scripts/setup.tcl

read_db $level_dir/6_1_trunks.odb
read_views 0
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(FLOW_DIR)/scripts/eco.tcl
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# CLOCK TRUNK GUIDES
source $::env(FLOW_DIR)/scripts/trunk_guides.tcl
move_trunk_guides

# DETAILED ROUTE
# Signal routing ends on Metal5. The clock nets above the leaves were routed in the trunk stage, and the
# other nets are routed around them.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set start [clock seconds]
detailed_route -output_drc $reports_dir/route_drc.rpt -save_guide_updates -verbose 1
set route_seconds [expr {[clock seconds] - $start}]

# REPAIR ROUTING
# A repair after detailed routing reroutes only the nets that it touched: nets whose pins changed and the
# nets on new, moved or resized cells. The other wires stay, and the router works around them.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {$iterm getName}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc route_touched {placed pins} {
  global block reports_dir
  set touched [dict create]
  dict for {name names} [net_pins] {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $names} {
      dict set touched [$block findNet $name] 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets routed again: [dict size $touched]"
  detailed_route -output_drc $reports_dir/route_drc.rpt -save_guide_updates -verbose 1
}

# TIMING REPAIR
# Setup, hold and slew are repaired on the routed and extracted wires, each corner with sign-off's
# capacitance, and diodes go in on the routed wires. Cells that stay as they are keep their place.
set repair_seconds 0
if {[info exists route_timing_repair] && $route_timing_repair} {
  set start [clock seconds]
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  source $::env(FLOW_DIR)/scripts/corner_rc.tcl
  scale_estimates
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/6_2_route.spef
  read_corner_spef $level_dir/6_2_route.spef
  set placed [placement_snapshot]
  set routed_placement $placed
  set routed_pins [net_pins]

  source $platform_dir/fastroute.tcl
  if {[info exists grt_layer_adjustments]} {
    foreach {layer adjustment} $grt_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
  # The repair estimates the nets that it changes from global routes, so the session routes globally
  # first.
  global_route -congestion_iterations 50
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $route_hold_margin

  legalize_repaired $placed
  global_route -end_incremental
  if {[info exists route_antenna_margin] && [check_antennas] > 0} {
    repair_antennas_in_place -ratio_margin $route_antenna_margin
  }
  move_trunk_guides

  route_touched $routed_placement $routed_pins
  set repair_seconds [expr {[clock seconds] - $start}]
}

# ANTENNAS
# Diodes go in against the routed wires, with a margin below the ratio limit, since the detailed router
# changes layers where the global route did not. The diodes are legalized with the cells' padding, and the
# cells that the repair shifted go back.
set start [clock seconds]
if {[info exists route_antenna_rounds]} {
  for {set round 0} {$round < $route_antenna_rounds && [check_antennas] > 0} {incr round} {
    set placed [placement_snapshot]
    set pins [net_pins]
    repair_antennas_in_place -ratio_margin $route_antenna_margin
    route_touched $placed $pins
  }
  check_antennas -report_file $reports_dir/route_antennas.rpt
}
set antenna_seconds [expr {[clock seconds] - $start}]

set violations 0
if {[file exists $reports_dir/route_drc.rpt]} {
  set channel [open $reports_dir/route_drc.rpt r]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $channel
}
set summary [open $reports_dir/route_summary.rpt w]
puts $summary "router_violations $violations"
puts $summary "detailed_route_s $route_seconds"
puts $summary "antenna_s $antenna_seconds"
puts $summary "timing_repair_s $repair_seconds"
close $summary
puts [exec cat $reports_dir/route_summary.rpt]

# TRUNKS ROUTED AGAIN
# The router's repair passes above may take a trunk down to Metal1 to Metal3 again where they rip it up
# beside a changed net. Those trunks are routed again under the trunk stage's bound, in a session of its
# own.
write_db $level_dir/6_2_route_main.odb
set ::env(TRUNK_PASS) repair
exec openroad -no_init -exit -threads $::env(NUM_CORES) $::env(FLOW_DIR)/scripts/trunks.tcl >@ stdout 2>@ stderr
