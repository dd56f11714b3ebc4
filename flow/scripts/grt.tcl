source $::env(FLOW_DIR)/scripts/setup.tcl

read_db $level_dir/5_cts.odb
read_views 0
source $::env(FLOW_DIR)/scripts/dead_buffers.tcl
remove_dead_buffers
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists scaled_corner_rc] && $scaled_corner_rc} {
  source $::env(FLOW_DIR)/scripts/corner_rc.tcl
  scale_estimates
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# ROUTING LAYERS
# Signals route from Metal2 to Metal5, and clock nets above the leaves only on the trunk layers. The
# reserved Metal5 tracks have no track and carry routing obstructions from the power grid stage.
source $platform_dir/fastroute.tcl
if {[info exists grt_layer_adjustments]} {
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# GLOBAL ROUTE
set start [clock seconds]
set failed [catch {
  global_route -congestion_iterations 50 -congestion_report_file $reports_dir/grt_congestion.rpt -verbose
} message]
set grt_seconds [expr {[clock seconds] - $start}]
if {$failed} {
  write_db $level_dir/6_1_grt_failed.odb
  error "global route failed after $grt_seconds s: $message"
}

# REPAIR
# A level whose wiring fills its routing area skips this round, since the incremental route then takes
# longer than the rest of the stage; its timing is met with margin at the clock tree.
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/eco.tcl
set start [clock seconds]
if {![info exists grt_repair] || $grt_repair} {
  # Routed wire adds slew over the estimate, notably at the memories' 0.6 ns input limit.
  repair_design -slew_margin 20 -cap_margin 20
  if {[keep_spare_flops] > 0} {
    repair_design -slew_margin 20 -cap_margin 20
  }
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  set hold_margin 0.05
  if {[info exists grt_hold_margin]} {
    set hold_margin $grt_hold_margin
  }
  repair_timing -hold -hold_margin $hold_margin
  keep_spare_flops
  global_route -start_incremental
  detailed_placement

  # The legalization above pulls some clock cells back beside each other, so they are spaced again.
  source $::env(FLOW_DIR)/scripts/eco.tcl
  source $::env(FLOW_DIR)/scripts/clock_spacing.tcl
  space_clock_cells $clock_cell_spacing
  global_route -end_incremental -congestion_report_file $reports_dir/grt_incremental_congestion.rpt
}
set repair_seconds [expr {[clock seconds] - $start}]

# DIODES AT HARDENED BLOCKS
# After the repair, so that a buffer that it put after a block's output has its diode too.
source $::env(FLOW_DIR)/scripts/eco.tcl
source $::env(FLOW_DIR)/scripts/block_diodes.tcl
file delete $reports_dir/block_diodes.rpt
global_route -start_incremental
protect_block_pins $reports_dir/block_diodes.rpt
global_route -end_incremental

# ANTENNAS
# The detailed router lengthens nets and moves long runs between layers, so diodes go in with a wide margin
# below the ratio limit. The repair shifts cells beside its diodes, which undid timing repair on their
# paths: those cells go back to their places, and only the diodes are legalized around them.
source $::env(FLOW_DIR)/scripts/eco.tcl
set start [clock seconds]
set antenna_iterations 5
if {[info exists grt_antenna_iterations]} {
  set antenna_iterations $grt_antenna_iterations
}
set antenna_margin 30
if {[info exists grt_antenna_margin]} {
  set antenna_margin $grt_antenna_margin
}
# Nets rerouted around the moved diodes are judged again.
for {set pass 0} {$pass < 3 && $antenna_iterations > 0 && [check_antennas] > 0} {incr pass} {
  set placed [placement_snapshot]
  set orientations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set orientations [$inst getName] [$inst getOrient]
  }
  repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
  global_route -start_incremental
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      $inst setPlacementStatus PLACED
      continue
    }
    lassign [dict get $placed $name] master location
    if {[$inst getLocation] ne $location && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setOrient [dict get $orientations $name]
      $inst setLocation {*}$location
      incr restored
    }
  }
  puts "cells put back after antenna repair: $restored"
  legalize_repaired $placed
  global_route -end_incremental
}
check_antennas -report_file $reports_dir/grt_antennas.rpt
set antenna_seconds [expr {[clock seconds] - $start}]
check_placement -verbose

# REPORTS
estimate_parasitics -global_routing
set timing [open $reports_dir/grt_timing.rpt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $timing [format "%s_%s_wns_ns %.3f" $corner $side [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $timing [format "%s_%s_tns_ns %.3f" $corner $side [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
puts $timing "global_route_s $grt_seconds"
puts $timing "repair_s $repair_seconds"
puts $timing "antenna_s $antenna_seconds"
close $timing
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports_dir/grt_paths_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > $reports_dir/grt_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/grt_electrical.rpt
puts [exec cat $reports_dir/grt_timing.rpt]

write_db $level_dir/6_1_grt.odb
