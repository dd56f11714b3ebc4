source $::env(FLOW_DIR)/scripts/setup.tcl

read_db $level_dir/6_3_eco_metal.odb
read_views 0
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/eco_metal_procs.tcl
source $level_dir/eco_state.tcl
set spares [spare_inventory]

# NETS REROUTED
# Every net whose wire differs from the start's, against the nets whose pins the ECO changed.
set end_wires [wire_signatures]
set changed {}
dict for {name signature} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} {
    lappend changed $name
  }
}
dict for {name signature} $start_wires {
  if {![dict exists $end_wires $name]} {
    lappend changed $name
  }
}
set held_changed [lmap name $changed {expr {[dict exists $touched $name] ? [continue] : $name}}]
set placement_kept [expr {[placement_digest] eq $start_placement}]

# ANTENNAS
set antenna_eco [llength [antenna_nets [dict keys $touched]]]
set antenna_all [check_antennas -report_file $reports_dir/eco_antennas.rpt]

# RECORD
set longest ""
set longest_length 0.0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set length [net_wire_length $net]
  if {$length > $longest_length && ![is_tie_net $net]} {
    set longest $name
    set longest_length $length
  }
}
set record [open $reports_dir/eco_metal.rpt w]
puts $record "patch [file normalize $patch_file]"
puts $record "patch_cells [dict size $patch_cells]"
puts $record "patch_rewires [llength $patch_rewires]"
puts $record "repeaters [llength $repeaters]"
puts $record "diodes [llength $diodes_used]"
puts $record "spare_swaps [llength $swaps]"
puts $record "nets_changed_by_patch [dict size $touched]"
puts $record "nets_rerouted [llength $changed]"
puts $record "held_nets_rerouted [llength $held_changed]"
puts $record "placement_kept [expr {$placement_kept ? "yes" : "no"}]"
puts $record "route_rounds [expr {$round + 1}]"
puts $record "router_violations [router_violations $reports_dir/eco_drc.rpt]"
puts $record "detailed_route_s $route_seconds"
puts $record "jumper_nets [llength $jumper_nets]"
puts $record "antenna_violations_eco_nets $antenna_eco"
puts $record "antenna_violations_all $antenna_all"
puts $record "long_nets_left [llength $long_nets]"
puts $record "fanout_misses [llength $fanout_misses]"
puts $record [format "longest_eco_net_um %.1f %s" $longest_length $longest]
puts $record ""
puts $record "spare cell            kind   cluster  use"
foreach name [lsort -dictionary [dict keys $spare_roles]] {
  set role [dict get $spare_roles $name]
  if {[lindex $role 0] eq "cell" && [dict get $patch_cells [lindex $role 1] register] ne ""} {
    lappend role register [dict get $patch_cells [lindex $role 1] register]
  }
  puts $record [format "%-21s %-6s %-8s %s" $name [dict get $spares $name kind] [dict get $spares $name cluster] $role]
}
puts $record ""
puts $record "kind   used  clusters"
set by_kind [dict create]
dict for {name role} $spare_roles {
  dict lappend by_kind [dict get $spares $name kind] [dict get $spares $name cluster]
}
foreach kind [lsort [dict keys $by_kind]] {
  set clusters [dict create]
  foreach cluster [dict get $by_kind $kind] {
    dict incr clusters $cluster
  }
  puts $record [format "%-6s %4d  %s" $kind [llength [dict get $by_kind $kind]] \
    [join [lmap {cluster count} $clusters {string cat $cluster: $count}]]]
}
puts $record ""
puts $record "net                                       pins  hpwl_um  routed_um  base_routed_um"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set base_length [expr {[dict exists $start_lengths $name] ? [dict get $start_lengths $name] : 0.0}]
  puts $record [format "%-41s %5d %8.1f %10.1f %15.1f" $name [llength [net_points $net]] [net_hpwl $net] \
    [net_wire_length $net] $base_length]
}
foreach swap $swaps {
  puts $record "spare [lindex $swap 0] left for [lindex $swap 1]: a held wire covers its pin access"
}
foreach name $held_changed {
  puts $record "held net rerouted: $name"
}
foreach name $long_nets {
  puts $record "long net without a repeater: $name"
}
foreach miss $fanout_misses {
  puts $record "fanout over 8: $miss"
}
close $record
puts [exec cat $reports_dir/eco_metal.rpt]
if {[llength $held_changed]} {
  error "ECO: [llength $held_changed] nets outside the patch were rerouted: [lrange $held_changed 0 9]"
}
if {!$placement_kept} {
  error "ECO: an instance was added, removed, moved or resized"
}

write_db $level_dir/6_final.odb

# The reserved-track obstructions are for this level's router only, so the DEF and GDS go without them.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# STREAM
set lef_list [lmap lef $lef_files {file normalize $lef}]
set gds_list [list [file normalize $platform_dir/gds/sg13g2_stdcell.gds]]
foreach memory $memories {
  lappend gds_list [file normalize $platform_dir/gds/$memory.gds]
}
set block_gds_list {}
foreach partition $partitions {
  lappend block_gds_list [file normalize $::env(BUILD_DIR)/$partition/6_final.gds]
}
set allow_empty ""
regexp -line {^export GDS_ALLOW_EMPTY = (.*)$} [exec cat $platform_dir/config.mk] -> allow_empty
set start [clock seconds]
file delete $level_dir/6_final.gds
exec klayout -zz -rd allow_empty=$allow_empty -rd design=$design -rd def_file=[file normalize $level_dir/6_final.def] \
  -rd lef_files=[join $lef_list] -rd gds_files=[join $gds_list] -rd block_gds_files=[join $block_gds_list] \
  -rd layer_map=[file normalize $platform_dir/sg13g2.map] -rd out_file=[file normalize $level_dir/6_final.gds] \
  -r $::env(FLOW_DIR)/scripts/stream.py >@ stdout 2>@ stderr
set stream_seconds [expr {[clock seconds] - $start}]
if {![file exists $level_dir/6_final.gds]} {
  error "klayout wrote no GDS"
}

# TIMING
source $::env(FLOW_DIR)/scripts/corner_rc.tcl
restore_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_final.spef
read_corner_spef $level_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set timing [open $reports_dir/final_timing.rpt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    puts $timing [format "%s_%s_wns_ns %.3f" $corner $side [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $timing [format "%s_%s_tns_ns %.3f" $corner $side [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
}
puts $timing "stream_s $stream_seconds"
close $timing
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 \
  > $reports_dir/final_paths_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 3 > $reports_dir/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt
puts [exec cat $reports_dir/final_timing.rpt]

# ECO PATHS
# Setup at the slow corner and hold at the fast one, on paths through any pin of a net that the patch
# changed, and the worst transition on those nets.
set eco_pins {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "" && $pin ne "NULL"} {
        lappend eco_pins $pin
      }
    }
  }
}
set timing_lines {}
foreach {corner side} {slow max fast min} {
  set paths [find_timing_paths -through $eco_pins -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  set worst Inf
  set endpoint ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  lappend timing_lines [format "eco_%s_%s_slack_ns %s %s" $corner $side \
    [expr {$worst eq "Inf" ? "none" : [format %.3f $worst]}] $endpoint]
}
set max_transition 1.5   ;# ns, the SDC's limit
set worst_slew 0.0
set worst_pin ""
set pins_over_limit 0
foreach pin $eco_pins {
  set pin_slew 0.0
  foreach transition {rise fall} {
    set pin_slew [expr {max($pin_slew, [get_property $pin slew_max_$transition])}]
  }
  if {$pin_slew > $worst_slew} {
    set worst_slew $pin_slew
    set worst_pin [get_full_name $pin]
  }
  if {$pin_slew > $max_transition} {
    incr pins_over_limit
  }
}
lappend timing_lines [format "eco_worst_transition_ns %.3f %s" $worst_slew $worst_pin]
lappend timing_lines [format "eco_pins_over_%.1f_ns %d" $max_transition $pins_over_limit]
set record [open $reports_dir/eco_metal.rpt a]
puts $record ""
puts $record [join $timing_lines \n]
close $record
report_checks -corner slow -path_delay max -through $eco_pins -group_path_count 5 -digits 3 > $reports_dir/eco_paths_slow.rpt
report_checks -corner fast -path_delay min -through $eco_pins -group_path_count 5 -digits 3 > $reports_dir/eco_hold_fast.rpt
puts [join $timing_lines \n]
report_design_area
