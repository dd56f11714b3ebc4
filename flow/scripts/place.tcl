source $::env(FLOW_DIR)/scripts/setup.tcl

read_db $level_dir/3_pdn.odb
read_views 0
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -]
source $platform_dir/fastroute.tcl

# PADDING
# One site each side of flops, clock gates and cells with five or more signal pins, kept through every
# legalization below.
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# DIODES AT HARDENED BLOCKS' INPUTS
# Locked beside each block's input pins, so that global placement leaves room for them there.
source $::env(FLOW_DIR)/scripts/eco.tcl
source $::env(FLOW_DIR)/scripts/block_diodes.tcl
file delete $reports_dir/block_diodes.rpt
protect_block_pins $reports_dir/block_diodes.rpt pins

# GLOBAL PLACEMENT
set start [clock seconds]
global_placement -density $place_density -timing_driven -routability_driven
set global_seconds [expr {[clock seconds] - $start}]

# SPARE CELLS
source $::env(FLOW_DIR)/scripts/spares.tcl

# SCAN
source $::env(FLOW_DIR)/scripts/scan.tcl

# REPAIR
set start [clock seconds]
estimate_parasitics -placement
buffer_ports
repair_design
set tie_library [get_name [get_property [lindex [get_lib_cells */sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 $tie_library/sg13g2_tiehi/L_HI
if {[info exists memory_driver_cell]} {
  source $::env(FLOW_DIR)/scripts/memory_drivers.tcl
}
repair_timing -setup
source $::env(FLOW_DIR)/scripts/dead_buffers.tcl
remove_dead_buffers
check_spare_ties
set repair_seconds [expr {[clock seconds] - $start}]

# DIODES AT CELLS THAT HARDENED BLOCKS DRIVE
# Each is locked beside its target before detailed placement, which legalizes the other cells around it.
protect_block_pins $reports_dir/block_diodes.rpt target

# DETAILED PLACEMENT
set start [clock seconds]
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match block_diode_* [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
# No optimize_mirroring: in the top's clock tree stage it flipped one flop more in one build than in
# another from the same database and thread count, and the bases then differed in 999 instances. The base
# must rebuild exactly for its metal revisions, so neither stage mirrors.
spare_cover_placed
check_placement -verbose
set detail_seconds [expr {[clock seconds] - $start}]

# REPORTS
# Slack is read at the slow corner with the SDC's 5% derates and setup uncertainty.
estimate_parasitics -placement
set timing [open $reports_dir/place_timing.rpt w]
puts $timing "corner slow"
set slow [sta::find_scene slow]
puts $timing "worst_slack_ns [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]"
puts $timing "tns_ns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]"
close $timing
report_checks -corner slow -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports_dir/place_paths_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports_dir/place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt
report_design_area > $reports_dir/place_area.rpt

# LINK PATHS
file delete $reports_dir/place_links.rpt
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    report_checks -corner slow -path_delay max -through [get_pins "[$inst getName]/up_* [$inst getName]/dn_*"] \
      -format end -group_path_count 1 >> $reports_dir/place_links.rpt
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set summary [open $reports_dir/place_summary.rpt w]
puts $summary "placed_cells $cells"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "macro_area_um2 [format %.0f $macro_area]"
puts $summary "core_area_um2 [format %.0f $core_area]"
puts $summary "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "global_placement_s $global_seconds"
puts $summary "repair_s $repair_seconds"
puts $summary "detailed_placement_s $detail_seconds"
close $summary
puts [exec cat $reports_dir/place_summary.rpt $reports_dir/place_timing.rpt]

write_db $level_dir/4_place.odb

# PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $level_dir/place.png
