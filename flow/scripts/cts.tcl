source $::env(FLOW_DIR)/scripts/setup.tcl

read_db $level_dir/4_place.odb
read_views 0
if {[info exists repair_locks_placement] && $repair_locks_placement} {
  source $::env(FLOW_DIR)/scripts/eco.tcl
  set placed [placement_snapshot]
}
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
if {[info exists scaled_corner_rc] && $scaled_corner_rc} {
  source $::env(FLOW_DIR)/scripts/corner_rc.tcl
  scale_estimates
}
source $platform_dir/fastroute.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/eco.tcl
source $::env(FLOW_DIR)/scripts/clock_spacing.tcl

# MEMORY CLOCK PINS
# The tree builder puts memories on a macro tree of their own, which clocks them well before their
# capture registers. Their clock pins leave the clock net here and join the register tree below.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $partitions} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend memory_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the tree: [llength $memory_clock_pins]"

# CLOCK TREE
# Leaf clusters stay within the kit's fanout limit of 8, which binds clock nets too.
set start [clock seconds]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter 60 -distance_between_buffers $cts_buffer_distance \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set cts_seconds [expr {[clock seconds] - $start}]

set tree_nets [clock_tree_nets]
dict for {net is_leaf} $tree_nets {
  $net setSigType CLOCK
}

# The nets that the tree builder made from one clock net through buffers alone; a clock gate starts
# another clock.
proc buffered_nets {root} {
  set found [dict create]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net 1
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {![$load isInputSignal] || $cell eq "" || ![get_property [lindex $cell 0] is_buffer]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Each memory clock pin joins the nearest leaf buffer of its own clock's register tree that has room
# under the fanout limit, so that it is clocked with the registers that capture its read data.
foreach entry $memory_clock_pins {
  lassign $entry iterm old_net
  lassign [$iterm getAvgXY] found x y
  set own_nets [buffered_nets $old_net]
  set best ""
  set best_distance 1e18
  dict for {net is_leaf} $tree_nets {
    if {!$is_leaf || ![dict exists $own_nets $net] || [llength [$net getITerms]] - 1 >= $cts_max_fanout} {
      continue
    }
    foreach driver [$net getITerms] {
      set buffer [$driver getInst]
      if {![$driver isOutputSignal] || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $buffer $net]
      }
    }
  }
  if {$best eq ""} {
    error "no leaf buffer with room for [$iterm getName]"
  }
  lassign $best buffer net
  $iterm connect $net
  puts "[$iterm getName] on [$net getName] of [$buffer getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
}

# REPAIR AFTER THE TREE
# Port budgets count from the registers' mean clock arrival once the tree exists, so the SDC is read
# again.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION CLOCK PINS
# A partition's clock pin is held back by buffers until it arrives at this level's mean register arrival
# less the insertion delay in the partition's slow view. The tree builder balances to that figure only
# roughly, and a partition that runs early takes the difference out of every link and port budget.
proc view_insertion_delay {liberty pin_name} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  set pattern {timing_type *: *max_clock_tree_path;\s*cell_rise\(scalar\) *\{\s*values\("([0-9.]+)"}
  if {$start < 0 || ![regexp -start $start $pattern $text -> delay]} {
    error "$liberty gives no insertion delay for $pin_name"
  }
  return $delay
}

proc slow_arrival {pin_name clock_name} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [expr {[dict get $arrivals $clock_name slow] * 1e9}]
}

if {[llength $partitions] > 0} {
  set stage_limit 8
  set clock_means [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $partitions} {
      continue
    }
    set view $::env(BUILD_DIR)/$master_name/$partition_views/${master_name}_slow.lib
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set pin_name [get_full_name $pin]
      set clock_name [get_name [lindex [get_property $pin clocks] 0]]
      if {![dict exists $clock_means $clock_name]} {
        dict set clock_means $clock_name [expr {[dict get [lindex [::clock_arrival::measure $clock_name] 2] slow] * 1e9}]
      }
      set target [expr {[dict get $clock_means $clock_name] - [view_insertion_delay $view [lindex [split $pin_name /] end]]}]
      set before [slow_arrival $pin_name $clock_name]
      set stages 0
      while {$stages < $stage_limit} {
        set early [expr {$target - [slow_arrival $pin_name $clock_name]}]
        if {$early < 0.05} {
          break
        }
        set iterm [$block findITerm $pin_name]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin_name] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clkbuf_partition_${stages}_[$inst getName] -net_name clknet_partition_${stages}_[$inst getName]
        estimate_parasitics -placement
        incr stages
      }
      puts [format "%s: target %.3f ns, arrival %.3f ns before, %.3f ns after %d buffers" $pin_name $target $before \
        [slow_arrival $pin_name $clock_name] $stages]
    }
  }
  dict for {net is_leaf} [clock_tree_nets] {
    $net setSigType CLOCK
  }
}

report_clock_skew > $reports_dir/cts_skew.rpt
report_clock_latency > $reports_dir/cts_latency.rpt

set start [clock seconds]
# A level that sets its own setup margin keeps it through hold repair too.
set setup_margin 0.05
set hold_options {}
if {[info exists cts_setup_margin]} {
  set setup_margin $cts_setup_margin
  set hold_options [list -setup_margin $cts_setup_margin]
}
set design_options {}
if {[info exists cts_slew_margin]} {
  set design_options [list -slew_margin $cts_slew_margin -cap_margin $cts_slew_margin]
}
repair_design {*}$design_options
if {[keep_spare_flops] > 0} {
  repair_design {*}$design_options
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 0.05 {*}$hold_options
keep_spare_flops
set repair_seconds [expr {[clock seconds] - $start}]

if {[info exists repair_locks_placement] && $repair_locks_placement} {
  legalize_repaired $placed
} else {
  detailed_placement
}
# No optimize_mirroring here or in placement: see place.tcl.

# CLOCK CELL SPACING
space_clock_cells $clock_cell_spacing

check_placement -verbose
estimate_parasitics -placement

# REPORTS
proc slack_line {corner side} {
  set scene [sta::find_scene $corner]
  return [format "%s_%s_wns_ns %.3f\n%s_%s_tns_ns %.3f" $corner $side \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] $corner $side \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
set timing [open $reports_dir/cts_timing.rpt w]
foreach corner $corners {
  puts $timing [slack_line $corner max]
  puts $timing [slack_line $corner min]
}
puts $timing "cts_s $cts_seconds"
puts $timing "repair_s $repair_seconds"
close $timing
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports_dir/cts_paths_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports_dir/cts_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_electrical.rpt
report_clock_skew >> $reports_dir/cts_skew.rpt
puts [exec cat $reports_dir/cts_timing.rpt]

write_db $level_dir/5_cts.odb
