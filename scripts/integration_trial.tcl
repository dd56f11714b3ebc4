# SETTINGS
set handoff_dir $::env(HANDOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set work_dir $::env(WORK_DIR)
set core_lef [expr {[info exists ::env(TRIAL_LEF)] ? $::env(TRIAL_LEF) : "$handoff_dir/upa_core.lef"}]
set design upa_core
file mkdir $work_dir
source $platform_dir/rules.tcl
source $::env(FLOW_DIR)/designs/$design/settings.tcl
set_thread_count $::env(NUM_CORES)

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Chip outline around the core, which sits at the south edge with room below it for the transceivers'
# interface cells. The core origin is on the reserved-track period in y and on the chip's strap pitch in x.
set margin_west 201.60
set margin_east 201.60
set margin_south 100.80
set margin_north 201.60
set chip_strap_pitch 100.80
set chip_strap_width 4.00

# VIEWS
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $core_lef
set corner_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
define_corners slow typ fast
# The core's early model serves its early arrivals and hold checks, the late model the rest.
foreach {corner suffix} $corner_suffixes {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$suffix.lib
  read_liberty -corner $corner -max $handoff_dir/${design}_$corner.lib
  read_liberty -corner $corner -min $handoff_dir/${design}_${corner}_early.lib
}

# ABSTRACT
# The chip owns TopMetal2, the core's supply pins are on TopMetal1, and every signal pin is on the pin layer
# of its own edge: the transceiver pins south, under the partitions, and the pin groups of the core's own
# settings north.
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "no macro $design in $core_lef"
}
set core_width [$master getWidth]
set core_height [$master getHeight]
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] in $chip_layers} {
    fail "$design has an obstruction on [[$obstruction getTechLayer] getName]"
    break
  }
}

# The reserved Metal5 tracks, every reserved period from the core origin, must stay open across the core.
set tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set period [expr {round($reserved_period * $tech_dbu)}]
set half_width [expr {round($reserved_width * $tech_dbu / 2)}]
set blocked_tracks 0
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] ne $reserved_layer} {
    continue
  }
  set low [expr {[$obstruction yMin] - $half_width}]
  set high [expr {[$obstruction yMax] + $half_width}]
  set track [expr {($low / $period + 1) * $period}]
  if {$track < $high || $low < 0} {
    incr blocked_tracks
  }
}
if {$blocked_tracks} {
  fail "$blocked_tracks $reserved_layer obstructions of $design cover a reserved track"
}

set north_patterns {}
foreach {edge patterns} $pin_groups {
  if {$edge eq "north"} {
    lappend north_patterns {*}$patterns
  }
}
set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box yMax] == $core_height} { lappend edges north }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box xMax] == $core_width} { lappend edges east }
    }
  }
  set layers [lsort -unique $layers]
  set edges [lsort -unique $edges]
  foreach layer $layers {
    if {$layer in $chip_layers} {
      fail "pin $name has a shape on $layer"
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {$layers ne [list $supply_top_layer]} {
      fail "supply pin $name is on $layers, not on $supply_top_layer"
    }
    continue
  }
  set expected south
  foreach pattern $north_patterns {
    if {[string match $pattern $name]} {
      set expected north
    }
  }
  if {$edges ne [list $expected]} {
    fail "pin $name is on the [join $edges { and }] edge, expected $expected"
  }
  if {$layers ne [list $pin_layer_vertical]} {
    fail "pin $name is on $layers, expected $pin_layer_vertical"
  }
  lappend signal_pins [list $name [$mterm getIoType] $expected [$mterm getBBox]]
}
puts "trial: $design has [llength $signal_pins] signal pins"

# CHIP NETLIST
# Every core pin is wired to a chip pin across from it. The transceiver pins of bus 0 and the SPI, sync and
# interrupt pins pass a chip buffer, which stands in for the chip's own logic there.
set buffered_patterns {dsi0_* spi_* sync_* host_irq}
set ports {}
set declarations {}
set connections {}
set cells {}
set bus_bits [dict create]
foreach pin [lsort -index 0 $signal_pins] {
  lassign $pin name direction edge
  set chip_name chip_[string map {[ _ ] {}} $name]
  lappend ports $chip_name
  lappend declarations "  [string tolower $direction] $chip_name;"
  set buffered 0
  foreach pattern $buffered_patterns {
    if {[string match $pattern $name]} {
      set buffered 1
    }
  }
  if {$buffered} {
    set wire core_[string map {[ _ ] {}} $name]
    set cell u_[string map {[ _ ] {}} $name]_buf
    lappend declarations "  wire $wire;"
    if {$direction eq "INPUT"} {
      lappend cells "  sg13g2_buf_2 $cell (.A($chip_name), .X($wire));"
    } else {
      lappend cells "  sg13g2_buf_2 $cell (.A($wire), .X($chip_name));"
    }
  } else {
    set wire $chip_name
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict set bus_bits $base $bit $wire
  } else {
    lappend connections ".$name\($wire\)"
  }
}
dict for {base bits} $bus_bits {
  set wires [lmap bit [lsort -integer -decreasing [dict keys $bits]] {dict get $bits $bit}]
  lappend connections ".$base\(\{[join $wires {, }]\}\)"
}
set netlist $work_dir/chip_trial.v
set channel [open $netlist w]
puts $channel "module chip_trial ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel [join $cells \n]
puts $channel "  $design u_core ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design chip_trial

# FLOORPLAN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {round($margin_west * $dbu)}]
set core_y [expr {round($margin_south * $dbu)}]
if {$core_y % $period} {
  fail "the core origin is off the reserved-track period in y"
}
set chip_width [expr {($core_x + $core_width) / double($dbu) + $margin_east}]
set chip_height [expr {($core_y + $core_height) / double($dbu) + $margin_north}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $chip_width $chip_height] \
  -core_area [list 4.80 7.56 [expr {$chip_width - 4.80}] [expr {$chip_height - 7.56}]]
source $platform_dir/make_tracks.tcl
set core_inst [$block findInst u_core]
$core_inst setOrigin $core_x $core_y
$core_inst setOrient R0
$core_inst setPlacementStatus FIRM
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 20
puts [format "trial: chip %.2f by %.2f um, %s at %.2f %.2f" $chip_width $chip_height $design \
  [expr {$core_x / double($dbu)}] [expr {$core_y / double($dbu)}]]

# ANALOG NEIGHBOURS
# Placement and routing blockages on every layer but the chip's: the oscillator and supervisor west of the
# core, the supply regulator east of it, and the transceivers south of it between the four pin groups.
set south_groups {}
foreach pin $signal_pins {
  lassign $pin name direction edge box
  if {$edge eq "south"} {
    regexp {^dsi(\d)} $name -> bus
    dict lappend south_groups $bus [$box xMin] [$box xMax]
  }
}
set neighbours [list \
  [list 20 20 [expr {$margin_west - 40}] [expr {$chip_height - 20}]] \
  [list [expr {$chip_width - $margin_east + 40}] 20 [expr {$chip_width - 20}] [expr {$chip_height - 20}]]]
set gap_start [expr {$margin_west - 20}]
foreach bus [lsort [dict keys $south_groups]] {
  set xs [dict get $south_groups $bus]
  set group_x1 [expr {($core_x + [tcl::mathfunc::min {*}$xs]) / double($dbu) - 20}]
  set group_x2 [expr {($core_x + [tcl::mathfunc::max {*}$xs]) / double($dbu) + 20}]
  lappend neighbours [list $gap_start 20 $group_x1 [expr {$margin_south - 30}]]
  set gap_start $group_x2
}
lappend neighbours [list $gap_start 20 [expr {$chip_width - $margin_east + 20}] [expr {$margin_south - 30}]]
foreach area $neighbours {
  create_blockage -region $area
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $chip_layers} {
      lassign $area x1 y1 x2 y2
      odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    }
  }
}
puts "trial: [llength $neighbours] analog neighbours as blockages"

# CHIP PINS
# Each chip pin lies on the chip's edge straight across from its core pin.
foreach pin $signal_pins {
  lassign $pin name direction edge box
  set chip_name chip_[string map {[ _ ] {}} $name]
  set x [expr {($core_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
  set y [expr {$edge eq "north" ? $chip_height : 0}]
  place_pin -pin_name $chip_name -layer $pin_layer_vertical -location [list $x $y] -pin_size {0.20 0.72}
}

# CHIP CELLS
# Each buffer sits beside its core pin, outside the core's halo, and is legalized.
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_core"} {
    continue
  }
  set core_pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] eq "u_core"} {
        set core_pin [[$other getMTerm] getName]
      }
    }
  }
  foreach pin $signal_pins {
    lassign $pin name direction edge box
    if {$name eq $core_pin} {
      set x [expr {$core_x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$edge eq "north" ? $core_y + $core_height + round(20 * $dbu) : $core_y - round(40 * $dbu)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
check_placement

# POWER GRID
# The chip's TopMetal2 straps run across the whole chip, the core included, and join the core's TopMetal1
# straps where they cross. The chip's own few cells get no rails here, since the trial does not judge them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set top_layer [lindex $chip_layers 0]
define_pdn_grid -name chip -voltage_domains CORE -pins $top_layer
add_pdn_stripe -grid chip -layer $top_layer -width $chip_strap_width -spacing [expr {$chip_strap_pitch / 2 - $chip_strap_width}] \
  -pitch $chip_strap_pitch -offset 20.0
define_pdn_grid -name core -macro -instances u_core -grid_over_boundary
add_pdn_connect -grid core -layers [list $supply_top_layer $top_layer]
pdngen

set top_vias [dict create VDD 0 VSS 0]
set straps_over_core 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers {}
        foreach box [$via getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
        lassign [$shape getViaXY] x y
        set box [$core_inst getBBox]
        if {$supply_top_layer in $layers && $top_layer in $layers && $x >= [$box xMin] && $x <= [$box xMax] \
            && $y >= [$box yMin] && $y <= [$box yMax]} {
          dict incr top_vias $net_name
        }
      } elseif {[[$shape getTechLayer] getName] eq $top_layer && [$shape xMin] < $core_x && [$shape xMax] > $core_x + $core_width} {
        incr straps_over_core
      }
    }
  }
}
puts "trial: $straps_over_core $top_layer straps cross the core, [dict get $top_vias VDD] VDD and [dict get $top_vias VSS] VSS vias onto its $supply_top_layer"
dict for {net_name count} $top_vias {
  if {$count == 0} {
    fail "no via joins the chip's $top_layer to the core's $net_name pins"
  }
}

# BUDGETS
# The chip-side budgets of the specification at each corner. The transceiver, sync and interrupt budgets
# count from the mean clk arrival at the core's registers, which is the insertion delay that the hand-off
# gives for that corner, and the SPI budgets from the spi_sck pin. The chip's clk wire to the core is
# short and unbuffered, so its delay is left out of the reference.
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5
global_route -allow_congestion
estimate_parasitics -global_routing

create_clock -name clk -period 8.695 [get_ports chip_clk]
create_clock -name spi_sck -period 100.0 [get_ports chip_spi_sck]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The core's models carry the block's own 5% derates in every arc, so the chip's cell derate is lifted from
# the core instance to avoid counting it twice.
set_timing_derate -early 1.0 -cell_delay [get_cells u_core]
set_timing_derate -late 1.0 -cell_delay [get_cells u_core]
set_load 0.01 [all_outputs]
# spi_cs_n also enters the clk domain through the core's synchronizer, so that crossing keeps only the bound
# that the core's own constraints give it: the SPI budget plus one clk period.
set_max_delay 53.695 -ignore_clock_latency -from [get_ports chip_spi_cs_n] -to [get_clocks clk]

set budgets {
  transceiver {chip_dsi*}     clk     3.1
  sync        {chip_sync_*}   clk     3.9
  interrupt   {chip_host_irq} clk     3.9
  spi         {chip_spi_cs_n chip_spi_mosi chip_spi_miso} spi_sck 45.0
}
set results [open $work_dir/trial_budgets.rpt w]
puts $results [format "%-6s %-12s %-8s %9s %9s %9s" corner ports budget setup_ns hold_ns paths]
foreach corner {slow typ fast} {
  set insertion [dict create]
  set channel [open $handoff_dir/${design}_${corner}_clocks.txt r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+\d+\s+([0-9.]+)} $line -> clock mean]} {
      dict set insertion $clock $mean
    }
  }
  close $channel
  foreach {group pattern clock budget} $budgets {
    set offset [expr {$clock eq "spi_sck" ? 0.0 : [dict get $insertion $clock]}]
    set inputs [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    if {[llength $inputs]} {
      set_input_delay -clock $clock -max [expr {$offset + $budget}] $inputs
      set_input_delay -clock $clock -min $offset $inputs
    }
    if {[llength $outputs]} {
      set_output_delay -clock $clock -max [expr {$budget - $offset}] $outputs
      set_output_delay -clock $clock -min [expr {-$offset}] $outputs
    }
  }
  foreach {group pattern clock budget} $budgets {
    set ports [get_ports $pattern]
    set inputs [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    set worst {}
    set count 0
    foreach side {max min} {
      set slack ""
      foreach {option objects} [list -from $inputs -to $outputs] {
        if {![llength $objects]} {
          continue
        }
        foreach path_end [find_timing_paths $option $objects -path_delay $side -scenes $corner -group_path_count 1000 -endpoint_path_count 1] {
          if {[$path_end is_unconstrained]} {
            continue
          }
          incr count
          set value [sta::time_sta_ui [$path_end slack]]
          if {$slack eq "" || $value < $slack} {
            set slack $value
          }
        }
      }
      if {$slack eq ""} {
        fail "no $side path through the $group ports at $corner"
        set slack nan
      } elseif {$slack < 0} {
        fail [format "%s ports miss their %s ns budget at %s by %.3f ns (%s)" $group $budget $corner [expr {-$slack}] \
          [expr {$side eq "max" ? "setup" : "hold"}]]
      }
      lappend worst $slack
    }
    puts $results [format "%-6s %-12s %-8s %9.3f %9.3f %9d" $corner $group "$budget ns" {*}$worst $count]
  }
  report_checks -scenes $corner -path_delay min_max -group_path_count 2 -format full_clock_expanded \
    > $work_dir/trial_paths_$corner.rpt
}
close $results
puts [exec cat $work_dir/trial_budgets.rpt]

# ROUTING
# Every chip net, those on the core's north and south pins included, is routed in detail.
detailed_route -output_drc $work_dir/trial_route_drc.rpt -droute_end_iter 20 -verbose 0
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
set violations 0
if {[file exists $work_dir/trial_route_drc.rpt]} {
  set channel [open $work_dir/trial_route_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "trial: $routed nets routed, [llength $unrouted] unrouted, $violations routing violations"
if {[llength $unrouted]} {
  fail "[llength $unrouted] chip nets unrouted, first [lindex $unrouted 0]"
}
if {$violations} {
  fail "$violations routing violations in $work_dir/trial_route_drc.rpt"
}
write_db $work_dir/chip_trial.odb

if {[llength $failures]} {
  puts "FAIL integration trial: [llength $failures] problems, first: [lindex $failures 0]"
  exit 1
}
puts "ok   integration trial of $design: abstract, chip straps, routing and budgets at slow, typ and fast"
