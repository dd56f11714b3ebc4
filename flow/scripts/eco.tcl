# PLACEMENT SNAPSHOT
# Master and location of every cell, taken ahead of a repair.
proc placement_snapshot {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $placed
}

# SPARE FLOPS KEEP THEIR RECIPE
# Scan chains are stitched row by row, so a spare flop at the end of a row can feed the next register of
# its chain from far away (spare_33_flop0 of the top fed spare_21_flop0 1.1 mm west, past a memory), and
# a repair then upsized it, so that its cluster no longer held the recipe that a metal change counts on.
# Spare flops can't be dont_touch, since the tree builder connects their clocks (ODB-0370). A spare flop
# that a repair has resized goes back to the recipe's flop, and a buffer beside it drives its scan link,
# which later repairs may size or split like any other net. The caller repairs the design again when
# this returns more than zero.
proc keep_spare_flops {} {
  source $::env(FLOW_DIR)/scripts/spare_recipe.tcl
  set flop_master ""
  foreach {kind master_name count} $spare_recipe {
    if {$kind eq "flop"} {
      set flop_master $master_name
    }
  }
  set master [[ord::get_db] findMaster $flop_master]
  if {$flop_master eq "" || $master eq "NULL"} {
    error "spares: the recipe has no flop master"
  }
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_flop\d+$} $name] || [[$inst getMaster] getName] eq $flop_master} {
      continue
    }
    set from [[$inst getMaster] getName]
    set driver [get_pins $name/Q]
    set net [get_nets -of_objects $driver]
    set loads {}
    if {$net ne ""} {
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
          lappend loads $pin
        }
      }
    }
    if {[llength $loads] > 0} {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
      # The tool appends a number to the names that it is given.
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_link_$name -net_name scan_link_${name}_net
    }
    # The cell goes back after the buffer is in: a buffer inserted after the swap met an inconsistent
    # parasitics estimate (EST-0104).
    replace_cell $name $flop_master
    puts "spare flop $name: $from back to $flop_master, a buffer on its scan link to [llength $loads] loads"
    incr restored
  }
  return $restored
}

# LEGALIZATION OF REPAIRED CELLS
# Legalization with padding at this density displaced cells beside the new buffers by up to 76 um, which
# undid the repair on the paths through them. Cells that the repair left alone are locked meanwhile, so
# only new and resized cells move.
proc legalize_repaired {placed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ANTENNA REPAIR IN PLACE
# repair_antennas shifts the cells beside its diodes. Those cells go back to their places, so that only the
# diodes are legalized and no routed neighbour, a clock cell on a trunk above all, has to be routed again.
proc repair_antennas_in_place {args} {
  set placed [placement_snapshot]
  set orientations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set orientations [$inst getName] [$inst getOrient]
  }
  repair_antennas {*}$args
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      continue
    }
    set location [lindex [dict get $placed $name] 1]
    if {[$inst getLocation] ne $location && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setOrient [dict get $orientations $name]
      $inst setLocation {*}$location
      incr restored
    }
  }
  puts "cells put back after antenna repair: $restored"
  legalize_repaired $placed
}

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

proc route_touched {placed pins {drc_report route_drc.rpt}} {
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
  detailed_route -output_drc $reports_dir/$drc_report -save_guide_updates -verbose 1
}

# CLOCK GATE ENABLES
# repair_timing takes no clock gate's enable as an endpoint: the timer infers that check from the
# integrated gate's attributes, so the pin carries no check of its own. On every enable path short of
# the margin, the combinational cell with the longest stage is made one size stronger, one cell at a
# time, until the path meets the margin or no cell on it can grow.
proc next_size {master_name} {
  if {![regexp {^(sg13g2_(buf|inv|and2|and3|nand2|nand3|nor2|nor3|or2|or3|a21oi|a21o|o21ai|xor2|xnor2|mux2))_([0-9]+)$} \
      $master_name -> family kind size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster ${family}_$larger] ne "NULL"} {
      return ${family}_$larger
    }
  }
  return ""
}

proc repair_gate_enables {setup_margin} {
  set upsized 0
  foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"] {
    set enable [get_pins [get_full_name $gate]/GATE]
    for {set step 0} {$step < 24} {incr step} {
      set ends [find_timing_paths -to $enable -path_delay max -group_path_count 1]
      if {[llength $ends] == 0 || [get_property [lindex $ends 0] slack] >= $setup_margin} {
        break
      }
      set longest 0
      set choice ""
      set input_arrival ""
      foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "input"} {
          set input_arrival $arrival
          continue
        }
        if {$input_arrival eq ""} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set larger [next_size [[$inst getMaster] getName]]
        if {$larger ne "" && ![$inst isDoNotTouch] && $arrival - $input_arrival > $longest} {
          set longest [expr {$arrival - $input_arrival}]
          set choice [list $inst $larger]
        }
      }
      if {$choice eq ""} {
        break
      }
      lassign $choice inst larger
      replace_cell [$inst getName] $larger
      incr upsized
    }
    set ends [find_timing_paths -to $enable -path_delay max -group_path_count 1]
    if {[llength $ends] > 0 && [get_property [lindex $ends 0] slack] < $setup_margin} {
      puts [format "clock gate enable %s short of the margin: %.3f ns" [get_full_name $gate] \
        [get_property [lindex $ends 0] slack]]
    }
  }
  puts "cells upsized on clock gate enables: $upsized"
}

# REPAIR ON EXTRACTED WIRES
# Setup, hold and slew are repaired on the routed and extracted wires, each corner with sign-off's
# capacitance, and diodes go in on the routed wires. Cells that stay as they are keep their place, and
# only the touched nets are routed again.
proc repair_routed {spef setup_margin hold_margin slew_margin drc_report} {
  global flow_sdc platform_dir signal_layers clock_trunk_layers grt_layer_adjustments route_antenna_margin
  uplevel #0 [list source $platform_dir/setRC.tcl]
  uplevel #0 [list source $::env(FLOW_DIR)/scripts/corner_rc.tcl]
  scale_estimates
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_corner_spef $spef
  # The SDC picks the port budgets' reference pin by its clock arrival, so it is read on the extracted
  # wires.
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  set placed [placement_snapshot]
  set routed_pins [net_pins]

  uplevel #0 [list source $platform_dir/fastroute.tcl]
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
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  if {[keep_spare_flops] > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  }
  # Buffer removal crashed this repair (signal 11 in the removal's slew estimate) on a clock gate's enable
  # path, so a routed repair keeps the buffers that it finds.
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  repair_gate_enables $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  keep_spare_flops

  legalize_repaired $placed
  # A buffer that the repair put after a hardened block's output gets its diode.
  uplevel #0 [list source $::env(FLOW_DIR)/scripts/block_diodes.tcl]
  protect_block_pins $::reports_dir/block_diodes.rpt
  global_route -end_incremental
  if {[info exists route_antenna_margin] && [check_antennas] > 0} {
    repair_antennas_in_place -ratio_margin $route_antenna_margin
  }
  move_trunk_guides

  route_touched $placed $routed_pins $drc_report
}
