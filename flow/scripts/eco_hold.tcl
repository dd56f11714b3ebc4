source $::env(FLOW_DIR)/scripts/setup.tcl

# ROUNDS
# The detailed router reroutes neighbours of the nets that a round changes, and one such net came out
# over its capacitance limit (the top's slot table A_DOUT[19], 64.66 fF against 64, after a round that
# buffered another net). So the stage runs in rounds, each in a session of its own, since the wires are
# extracted in a session of their own after each detailed route: a round reads the stage's last
# database, and buffers the nets that the extracted wires put over a transition or capacitance limit and
# the nets over the antenna ratio. The stage ends with a round that finds nothing to change, or after
# eco_rounds rounds with a last check of its own, whose findings stay in eco_rounds.rpt for sign-off to
# judge.
set eco_rounds 3
if {![info exists ::env(ECO_ROUND)]} {
  set rounds_report [open $reports_dir/eco_rounds.rpt w]
  set clean 0
  for {set round 0} {$round <= $eco_rounds && !$clean} {incr round} {
    file delete $reports_dir/eco_round.rpt
    set ::env(ECO_ROUND) $round
    set ::env(ECO_CHECK_ONLY) [expr {$round == $eco_rounds}]
    exec openroad -no_init -exit -threads $::env(FLOW_THREADS) [info script] >@ stdout 2>@ stderr
    set channel [open $reports_dir/eco_round.rpt r]
    set line [string trim [read $channel]]
    close $channel
    if {![regexp {^round (\d+) slew_cap_nets (\d+) antenna_nets (\d+)$} $line -> done nets antennas] || $done != $round} {
      error "ECO round $round: unparsed round report '$line'"
    }
    puts $rounds_report $line
    set clean [expr {$nets == 0 && $antennas == 0}]
  }
  puts $rounds_report [expr {$clean ? "clean" : "left after $eco_rounds rounds"}]
  close $rounds_report
  puts [exec cat $reports_dir/eco_rounds.rpt]
  exit
}
set eco_round $::env(ECO_ROUND)
set eco_input [expr {$eco_round == 0 ? "6_2_route.odb" : "6_3_eco.odb"}]

read_db $level_dir/$eco_input
read_views 0
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/eco.tcl
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# SLEW AND CAPACITANCE ON EXTRACTED WIRES
# The route stage repairs slew on global-route estimates of the nets that it changed, and a few of those
# nets came out of detailed routing over the SDC's transition limit (an o21ai_1 at 1.53 ns on 0.1 pF in
# the partition). A buffer goes in at the driver of every net that the extracted wires put over a
# transition or capacitance limit, and drives the net's loads.
# The extraction runs in a session of its own: the detailed router can't read the wires back after it
# in the same session (DRT-1010, non-orthogonal wire).
set ::env(EXTRACT_INPUT) $eco_input
set ::env(EXTRACT_SPEF) 6_3_eco.spef
exec openroad -no_init -exit -threads $::env(FLOW_THREADS) $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
source $::env(FLOW_DIR)/scripts/corner_rc.tcl
read_corner_spef $level_dir/6_3_eco.spef
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_check_types -max_slew -max_capacitance -violators > $reports_dir/eco_slew.rpt
file copy -force $reports_dir/eco_slew.rpt $reports_dir/eco_slew_round$eco_round.rpt
set slow_nets [dict create]
set channel [open $reports_dir/eco_slew.rpt r]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {$net ne "" && ![dict exists $slow_nets [get_full_name $net]]} {
      dict set slow_nets [get_full_name $net] $net
    }
  } elseif {[regexp {VIOLATED} $line]} {
    close $channel
    error "unparsed slew or capacitance line: $line"
  }
}
close $channel
set antenna_nets [check_antennas]
set channel [open $reports_dir/eco_round.rpt w]
puts $channel "round $eco_round slew_cap_nets [dict size $slow_nets] antenna_nets $antenna_nets"
close $channel
if {[dict size $slow_nets] == 0 && $antenna_nets == 0} {
  puts "no ECO needed"
  if {$eco_round == 0} {
    write_db $level_dir/6_3_eco.odb
  }
  exit
}
if {$::env(ECO_CHECK_ONLY)} {
  puts "ECO round $eco_round: [dict size $slow_nets] nets over a transition or capacitance limit and $antenna_nets over the antenna ratio are left"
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
set eco_slew_buffer sg13g2_buf_4
dict for {net_name sta_net} $slow_nets {
  set net [sta::sta_to_db_net $sta_net]
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "net $net_name over the transition limit has no cell driver or no load"
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  # The tool appends a number to the names that it is given.
  set inserted [insert_buffer -buffer_cell $eco_slew_buffer -net $sta_net -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_slew_${eco_round}_$index -net_name eco_slew_${eco_round}_${index}_net]
  set name [get_full_name $inserted]
  lappend changed $net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name/X]]]
  puts "slew buffer $name ($eco_slew_buffer) after [get_full_name $driver] on $net_name"
  incr index
}

legalize_repaired $placed
# A slew buffer after a hardened block's output gets its diode, and its net is routed again.
source $::env(FLOW_DIR)/scripts/block_diodes.tcl
lappend changed {*}[protect_block_pins $reports_dir/block_diodes.rpt]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_drc.rpt -save_guide_updates -verbose 1

# ANTENNAS
# A net that the route stage's diodes left over the ratio gets a diode beside its gate.
source $::env(FLOW_DIR)/scripts/eco_antennas.tcl
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  set placed [placement_snapshot]
  set pins [net_pins]
  repair_antennas_near -ratio_margin $route_antenna_margin
  route_touched $placed $pins eco_drc.rpt
}
check_antennas -report_file $reports_dir/eco_antennas.rpt
check_placement -verbose

write_db $level_dir/6_3_eco_main.odb
set ::env(TRUNK_PASS) repair
set ::env(TRUNK_ROUTE_INPUT) 6_3_eco_main.odb
set ::env(TRUNK_ROUTE_OUTPUT) 6_3_eco.odb
exec openroad -no_init -exit -threads $::env(FLOW_THREADS) $::env(FLOW_DIR)/scripts/trunks.tcl >@ stdout 2>@ stderr
