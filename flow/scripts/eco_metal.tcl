source $::env(FLOW_DIR)/scripts/setup.tcl

# START
# The ECO works on its own copy of the base's final database, which still carries the reserved-track
# obstructions: the final stage writes it before removing them.
set base_dir $::env(BASE_DIR)
if {[file normalize $base_dir] eq [file normalize $level_dir]} {
  error "ECO: the level folder must not be the base's ($base_dir)"
}
foreach stale {eco_route.odb eco_state.tcl 6_3_eco_metal.odb 6_final.odb 6_final.def 6_final.v 6_final.gds} {
  file delete $level_dir/$stale
}
file copy -force $base_dir/6_final.odb $level_dir/start.odb
read_db $level_dir/start.odb
read_views 0
set block [ord::get_db_block]
if {![llength [$block getObstructions]]} {
  error "ECO: $base_dir/6_final.odb has no reserved-track obstructions"
}
source $::env(FLOW_DIR)/scripts/eco_metal_procs.tcl

set start_placement [placement_digest]
set start_wires [wire_signatures]
set start_lengths [dict create]
foreach net [$block getNets] {
  set length [net_wire_length $net]
  if {$length > 0} {
    dict set start_lengths [$net getName] $length
  }
}

# PATCH
set patch_file [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "$level_dir/patch.json"}]
lassign [read_patch $patch_file] patch_cells patch_rewires
puts "patch [file normalize $patch_file]: [dict size $patch_cells] cells, [llength $patch_rewires] rewires"

# SPARE INVENTORY
set blocked_spares {}
set spares [spare_inventory]
set free_count [dict create]
dict for {name spare} $spares {
  if {[dict get $spare free]} {
    dict incr free_count [dict get $spare kind]
  }
}
puts "spare cells [dict size $spares], free by kind: $free_count"

# MAPPING
# Cells that touch nets already placed are mapped first, each onto the free spare of its kind nearest the
# pins of the nets that it joins.
set mapped [map_patch_cells $patch_cells $patch_rewires]

# CONNECTIONS
# The spares and the rewired pins change their nets inside an incremental global route, which then routes
# the changed nets alone.
source $platform_dir/fastroute.tcl
if {[info exists grt_layer_adjustments]} {
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
global_route -start_incremental

set touched [dict create]
set added_pins [dict create]
set net_alias [dict create]
set spare_roles [dict create]
connect_patch $patch_cells $patch_rewires $mapped

# REPEATERS AND FANOUT
set long_nets {}
set repeaters [insert_repeaters]
lappend repeaters {*}[split_fanout [dict keys $touched]]
check_drivers [dict keys $touched]
set fanout_misses [fanout_misses [dict keys $touched]]
set detached [detach_held [dict keys $touched]]
global_route -end_incremental

# ANTENNA JUMPERS
# Guides of the changed nets jump to Metal4 or Metal5 near the gates where the global route breaks the
# antenna ratio. Held nets are routed already and are judged by their wires.
set jumper_nets [jumper_repair [dict keys $touched]]
attach_held $detached
write_db $level_dir/eco_route.odb

# DETAILED ROUTE ON HELD NETS
# Each round routes every changed net in a session of its own, since the router keeps its view of the
# design from one run to the next within a session. A round that swaps a spare or adds a diode leaves
# the next one to route again.
set round 0
set route_seconds 0
set swaps {}
set diodes_used {}
set done 0
save_eco_state $level_dir/eco_state.tcl
while {!$done} {
  exec openroad -no_init -exit -threads $::env(FLOW_THREADS) $::env(FLOW_DIR)/scripts/eco_metal_route.tcl \
    >@ stdout 2>@ stderr
  source $level_dir/eco_state.tcl
}

# FINAL VIEWS
exec openroad -no_init -exit -threads $::env(FLOW_THREADS) $::env(FLOW_DIR)/scripts/eco_metal_final.tcl >@ stdout 2>@ stderr
