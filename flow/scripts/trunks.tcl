source $::env(FLOW_DIR)/scripts/setup.tcl

# CLOCK TRUNKS
# The detailed router takes guides as a cost, not a bound, and its layer range applies to every net at
# once. The clock nets above the leaves are therefore routed on their own, with the trunk layers as the
# whole range, so that each pin is reached by a via stack. The router keeps its view of the design from one
# run to the next within a session, so every pass runs in a session of its own:
# - stack: before the main route, every trunk on Metal4 and Metal5, with the other nets held as special
#   nets, which the router leaves alone.
# - access: the trunks left with a violation by the stack pass, where a via stack straight up from a pin
#   under a Metal4 strap shorts the strap, routed again with Metal3 for a jog out from under it.
# - repair: after the main route (or an ECO route), the trunks that its search and repair took down to the lower layers
#   again, routed with Metal3 to Metal5 among the other nets in place.
# - repair_stack: the trunks that the repair pass leaves with a lower-layer piece that is not pin access,
#   routed again on Metal4 and Metal5 alone. Its result is kept only if it leaves no violation.
set pass [expr {[info exists ::env(TRUNK_PASS)] ? $::env(TRUNK_PASS) : "stack"}]
set passes {
  stack        {6_1_grt.odb          6_1_trunks_stack.odb  8}
  access       {6_1_trunks_stack.odb 6_1_trunks.odb        64}
  repair       {6_2_route_main.odb   6_2_route_repair.odb  64}
  repair_stack {6_2_route_repair.odb 6_2_route.odb         3}
}
lassign [dict get $passes $pass] input output iterations
set route_input [expr {[info exists ::env(TRUNK_ROUTE_INPUT)] ? $::env(TRUNK_ROUTE_INPUT) : "6_2_route_main.odb"}]
set route_output [expr {[info exists ::env(TRUNK_ROUTE_OUTPUT)] ? $::env(TRUNK_ROUTE_OUTPUT) : "6_2_route.odb"}]
if {$pass eq "repair"} {
  set input $route_input
} elseif {$pass eq "repair_stack"} {
  set output $route_output
}
set access_layers [list Metal3 [lindex $clock_trunk_layers end]]
set layers [expr {$pass in {stack repair_stack} ? $clock_trunk_layers : $access_layers}]
set trunk_low_limit 2.0   ;# um, longer than any pin access jog of the stack and access passes

read_db $level_dir/$input
read_views 0
source $::env(FLOW_DIR)/scripts/trunk_guides.tcl
move_trunk_guides
set trunks [dict create]
foreach net [trunk_nets] {
  dict set trunks $net 1
}

# NETS TO ROUTE
if {$pass eq "stack"} {
  set nets [dict keys $trunks]
} elseif {$pass eq "repair"} {
  set nets [low_trunk_nets $trunk_low_limit]
} elseif {$pass eq "repair_stack"} {
  set nets [trunk_misses]
} else {
  set named [dict create]
  foreach line [split [exec cat $reports_dir/trunks_stack_drc.rpt] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && [dict exists $trunks $net]} {
          dict set named $net 1
        }
      }
    }
  }
  set nets [dict keys $named]
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets for the $pass pass on [join $layers -]: [llength $nets] ([join [lmap net [lrange $nets 0 19] {$net getName}] {, }])"

# A held net's guides go too, since the router checks every guide against the layer range.
set held {}
if {$pass in {stack access}} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && ![dict exists $trunks $net]} {
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      }
      $net clearGuides
      $net setSpecial
      lappend held $net $guides
    }
  }
}

set report $reports_dir/trunks_${pass}_drc.rpt
file delete $report
set start [clock seconds]
if {[llength $nets] > 0} {
  set_routing_layers -signal [join $layers -] -clock [join $layers -]
  detailed_route -output_drc $report -droute_end_iter $iterations -save_guide_updates -verbose 1
}
set seconds [expr {[clock seconds] - $start}]

foreach {net guides} $held {
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
    set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

set violations 0
if {[file exists $report]} {
  set violations [regexp -all -line {^violation type:} [exec cat $report]]
}
puts "$pass pass: $violations violations, $seconds s"
if {$pass in {repair repair_stack}} {
  set summary [open $reports_dir/route_summary.rpt a]
  puts $summary "trunk_${pass}_nets [llength $nets]"
  puts $summary "trunk_${pass}_violations $violations"
  close $summary
}

# NEXT PASS
set next ""
if {$pass eq "stack" && $violations > 0} {
  set next access
} elseif {$pass eq "repair" && [llength [trunk_misses]] > 0} {
  set next repair_stack
}
if {$pass eq "repair_stack" && $violations > 0} {
  puts "the repair_stack pass left $violations violations, so the repair pass's routing is kept"
  file copy -force $level_dir/$input $level_dir/$output
} elseif {$next ne ""} {
  write_db $level_dir/$output
  set ::env(TRUNK_PASS) $next
  exec openroad -no_init -exit -threads $::env(FLOW_THREADS) $::env(FLOW_DIR)/scripts/trunks.tcl >@ stdout 2>@ stderr
} else {
  puts "clock nets with a lower-layer piece that is not pin access: [llength [trunk_misses]]"
  write_db $level_dir/[expr {$pass in {stack access} ? "6_1_trunks.odb" : $route_output}]
}
