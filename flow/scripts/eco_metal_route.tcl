source $::env(FLOW_DIR)/scripts/setup.tcl

read_db $level_dir/eco_route.odb
read_views 0
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/eco_metal_procs.tcl
source $level_dir/eco_state.tcl
set spares [spare_inventory]

# DETAILED ROUTE ON HELD NETS
# Every changed net is routed again in each round, and every other net is held as it is.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
incr route_seconds [route_held [dict keys $touched] eco_drc.rpt]
set violations [router_violations $reports_dir/eco_drc.rpt]

# SWAPS AND DIODES
# A spare's output was left open in the base, so a held wire may cover its only access: such a spare
# changes places with the nearest free one of its master. A changed net that still breaks the antenna
# rule gets the free diode nearest its spare inputs.
set blocked [spares_beside_violations $reports_dir/eco_drc.rpt]
set violating [antenna_nets [dict keys $touched]]
puts "route round $round: $violations router violations, [llength $blocked] spares beside them, [llength $violating] nets over the antenna ratio"
set max_rounds 6
if {(![llength $blocked] && ![llength $violating]) || $round == $max_rounds - 1} {
  set done 1
  write_db $level_dir/6_3_eco_metal.odb
} else {
  source $platform_dir/fastroute.tcl
  if {[info exists grt_layer_adjustments]} {
    foreach {layer adjustment} $grt_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
  global_route -start_incremental
  foreach name $blocked {
    set swap [swap_spare $name]
    if {$swap ne ""} {
      lappend swaps $swap
    }
  }
  foreach net $violating {
    set diode [connect_diode $net]
    if {$diode ne ""} {
      lappend diodes_used $diode
    }
  }
  check_drivers [dict keys $touched]
  set detached [detach_held [dict keys $touched]]
  global_route -end_incremental
  attach_held $detached
  write_db $level_dir/eco_route.odb
  incr round
}
save_eco_state $level_dir/eco_state.tcl
if {!$done} {
  exit
}

# CLOCK TRUNKS
# The trunk repair runs only where the ECO reached a clock net above the leaves, since its pass routes
# among the other nets and would rip them up.
source $::env(FLOW_DIR)/scripts/trunk_guides.tcl
set trunk_touched [lmap net [trunk_nets] {expr {[dict exists $touched [$net getName]] ? [$net getName] : [continue]}}]
if {[llength $trunk_touched]} {
  puts "trunk repair for the changed clock nets: $trunk_touched"
  set ::env(TRUNK_PASS) repair
  set ::env(TRUNK_ROUTE_INPUT) 6_3_eco_metal.odb
  set ::env(TRUNK_ROUTE_OUTPUT) 6_3_eco_metal_trunks.odb
  exec openroad -no_init -exit -threads $::env(FLOW_THREADS) $::env(FLOW_DIR)/scripts/trunks.tcl >@ stdout 2>@ stderr
  file rename -force $level_dir/6_3_eco_metal_trunks.odb $level_dir/6_3_eco_metal.odb
} else {
  puts "trunk repair not needed: the ECO changed no clock net above the leaves"
}
