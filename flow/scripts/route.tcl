source $::env(FLOW_DIR)/scripts/setup.tcl

read_db $level_dir/6_1_grt.odb
read_views 0
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(FLOW_DIR)/scripts/eco.tcl
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# CLOCK TRUNK GUIDES
# Where a pin's column is full, the global router still lays some segments of clock nets above the leaves
# on Metal2 or Metal3. Those guides move to the trunk layers, and the lower layers stay only in the
# routing cells that hold a pin of the net, where the router climbs to the trunk.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]

proc grid_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

proc add_guide {net layer via_layer x1 y1 x2 y2} {
  set tech [ord::get_db_tech]
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect $x1 $y1 $x2 $y2] 0
}

set trunk_layers $clock_trunk_layers
lassign $trunk_layers lower_trunk upper_trunk
set lowest_trunk [[$tech findLayer $lower_trunk] getRoutingLevel]
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0} {
    lappend routing_layers [$layer getName]
  }
}

# The guides are rebuilt after every global route of this stage.
proc move_trunk_guides {} {
  global block grid_x grid_y lowest_trunk routing_layers lower_trunk upper_trunk
  set moved_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set is_leaf 0
    set pin_cells [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([[[$iterm getInst] getMaster] isBlock]
          || [get_property [get_pins [$iterm getName]] is_register_clock])} {
        set is_leaf 1
        break
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      dict set pin_cells [list [grid_index $grid_x $x] [grid_index $grid_y $y]] 1
    }
    if {$is_leaf} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict set pin_cells [list [grid_index $grid_x [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [grid_index $grid_y [expr {([$box yMin] + [$box yMax]) / 2}]]] 1
    }

    # Guides on the lower layers outside the pin cells, by routing cell
    set stray {}
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= $lowest_trunk} {
        continue
      }
      set box [$guide getBox]
      set column_from [grid_index $grid_x [expr {[$box xMin] + 1}]]
      set column_to [grid_index $grid_x [expr {[$box xMax] - 1}]]
      set row_from [grid_index $grid_y [expr {[$box yMin] + 1}]]
      set row_to [grid_index $grid_y [expr {[$box yMax] - 1}]]
      for {set column $column_from} {$column <= $column_to} {incr column} {
        for {set row $row_from} {$row <= $row_to} {incr row} {
          if {![dict exists $pin_cells [list $column $row]]} {
            lappend stray [list $column $row]
          }
        }
      }
    }
    if {[llength $stray] == 0} {
      continue
    }
    incr moved_nets

    # Rebuild the guides: trunk layers as found, lower layers only in pin cells, the stray cells on both
    # trunk layers, and a full stack in each pin cell.
    set kept {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set via_layer [[$guide getViaLayer] getName]
      if {[[$guide getLayer] getRoutingLevel] >= $lowest_trunk} {
        lappend kept [list $layer $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    $net clearGuides
    foreach guide $kept {
      add_guide $net {*}$guide
    }
    foreach cell [lsort -unique $stray] {
      lassign $cell column row
      set box [list [lindex $grid_x $column] [lindex $grid_y $row] [lindex $grid_x [expr {$column + 1}]] \
        [lindex $grid_y [expr {$row + 1}]]]
      add_guide $net $lower_trunk $lower_trunk {*}$box
      add_guide $net $upper_trunk $upper_trunk {*}$box
      add_guide $net $lower_trunk $upper_trunk {*}$box
    }
    foreach cell [dict keys $pin_cells] {
      lassign $cell column row
      set box [list [lindex $grid_x $column] [lindex $grid_y $row] [lindex $grid_x [expr {$column + 1}]] \
        [lindex $grid_y [expr {$row + 1}]]]
      set lower [lrange $routing_layers 0 [expr {$lowest_trunk - 2}]]
      set upper [lrange $routing_layers 1 [expr {$lowest_trunk - 1}]]
      foreach layer $lower next $upper {
        if {$layer ne [lindex $routing_layers 0]} {
          add_guide $net $layer $layer {*}$box
        }
        add_guide $net $layer $next {*}$box
      }
      add_guide $net $lower_trunk $lower_trunk {*}$box
      add_guide $net $lower_trunk $upper_trunk {*}$box
    }
  }
  puts "clock nets above the leaves moved to the trunk layers: $moved_nets"
}
move_trunk_guides

# DETAILED ROUTE
# Signal routing ends on Metal5, and the router follows the global route's guides, which keep clock
# nets above the leaves on the trunk layers.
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
    set placed [placement_snapshot]
    repair_antennas -ratio_margin $route_antenna_margin
    legalize_repaired $placed
  }
  move_trunk_guides

  route_touched $routed_placement $routed_pins
  set repair_seconds [expr {[clock seconds] - $start}]
}

# ANTENNAS
# Diodes go in against the routed wires, with a margin below the ratio limit, since the detailed router
# changes layers where the global route did not. The repair places them against their neighbours, so
# they are legalized with the cells' padding.
set start [clock seconds]
if {[info exists route_antenna_rounds]} {
  for {set round 0} {$round < $route_antenna_rounds && [check_antennas] > 0} {incr round} {
    set placed [placement_snapshot]
    set pins [net_pins]
    repair_antennas -ratio_margin $route_antenna_margin
    legalize_repaired $placed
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

write_db $level_dir/6_2_route.odb
