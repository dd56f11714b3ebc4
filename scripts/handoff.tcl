source $::env(FLOW_DIR)/scripts/setup.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $level_dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc rect_line {box} {
  lassign $box x1 y1 x2 y2
  return "        RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# TIMING MODEL
# One corner per session, from the flow constraints less their driving cells: the model keeps the input
# drive in every arc, whereas port delays, loads and derates are set aside while it is written.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set model_lib [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$handoff_dir/${design}_$corner.lib"}]
  if {[info exists ::env(MODEL_SDC)]} {
    set model_sdc $::env(MODEL_SDC)
  } else {
    set kept {}
    set dropped 0
    foreach line [split [read_text $flow_sdc] \n] {
      if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {$dropped == 0} {
      error "no set_driving_cell found in $flow_sdc; check that the model SDC is still derived from it"
    }
    set model_sdc $handoff_dir/${design}_model.sdc
    write_text $model_sdc [join $kept \n]
  }

  read_views 0
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  read_spef $level_dir/6_final_$corner.spef
  write_timing_model -library_name ${design}_$corner $model_lib
  puts "handoff: wrote $model_lib from $level_dir/6_final_$corner.spef"

  # Insertion delay of each clock at this level's registers, whose mean the port budgets count from.
  set channel [open [file rootname $model_lib]_clocks.txt w]
  puts $channel "# clock  registers  mean_ns  min_ns  max_ns"
  foreach clock {clk spi_sck} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
      error "no register arrival for $clock"
    }
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    puts $channel [format "%s %d %.3f %.3f %.3f" $clock [llength $times] [sta::time_sta_ui [dict get $means $corner]] \
      [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
  }
  close $channel
  exit
}

# NETLIST
write_verilog -remove_cells $fill_cells $handoff_dir/$design.v

# ANTENNA AREAS
# Gate and diffusion areas of every cell pin, from the cell and memory LEF, summed over each port's net.
set gate_area [dict create]
set diff_area [dict create]
foreach lef $lef_files {
  set macro ""
  set pin ""
  foreach line [split [read_text $lef] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
      dict set gate_area $macro/$pin [expr {max($area, [dict exists $gate_area $macro/$pin] ? [dict get $gate_area $macro/$pin] : 0)}]
    } elseif {$pin ne "" && [regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> area]} {
      dict set diff_area $macro/$pin [expr {max($area, [dict exists $diff_area $macro/$pin] ? [dict get $diff_area $macro/$pin] : 0)}]
    }
  }
}

set antenna_lines [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {[$master getName] in $partitions} {
      error "port [$bterm getName] reaches partition pin $key, which has no antenna values"
    }
    if {[dict exists $gate_area $key]} {
      set gate [expr {$gate + [dict get $gate_area $key]}]
    }
    if {[dict exists $diff_area $key]} {
      set diff [expr {$diff + [dict get $diff_area $key]}]
    }
  }
  set lines {}
  if {$gate > 0} {
    lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate]
  }
  if {$diff > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
  }
  if {![llength $lines]} {
    error "port [$bterm getName] reaches no cell pin with an antenna area"
  }
  dict set antenna_lines [$bterm getName] $lines
}

# SUPPLY SHAPES
# The supply pins are every TopMetal1 shape of the supply nets, this level's straps with their extensions
# and the partitions' straps between them, so that the chip can drop its TopMetal2 vias anywhere along a
# strap.
set supply_boxes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_top_layer} {
        dict lappend supply_boxes [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_top_layer} {
        error "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
      }
      dict lappend supply_boxes [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $partitions} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "partition [$inst getName] is [$inst getOrient]; its straps are read for R0 only"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $supply_top_layer} {
          continue
        }
        dict lappend supply_boxes [$mterm getName] [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
          [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
      }
    }
  }
}
if {[dict size $supply_boxes] != 2} {
  error "expected two supply pins, found [dict keys $supply_boxes]"
}

# TOPMETAL1 OBSTRUCTIONS
# Everything between the supply straps, kept one spacing clear of them, in vertical slabs.
set keep_out [[$tech findLayer $supply_top_layer] getSpacing]
set bloated {}
set edges [list [$die xMin] [$die xMax]]
dict for {name boxes} $supply_boxes {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set box [list [expr {max([$die xMin], $x1 - $keep_out)}] [expr {max([$die yMin], $y1 - $keep_out)}] \
      [expr {min([$die xMax], $x2 + $keep_out)}] [expr {min([$die yMax], $y2 + $keep_out)}]]
    lappend bloated $box
    lappend edges [lindex $box 0] [lindex $box 2]
  }
}
set edges [lsort -integer -unique $edges]
set top_obstructions {}
set open {}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set x1 [lindex $edges $index]
  set x2 [lindex $edges [expr {$index + 1}]]
  set covered {}
  foreach box $bloated {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 <= $x1 && $bx2 >= $x2} {
      lappend covered [list $by1 $by2]
    }
  }
  set free {}
  set y [$die yMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span y1 y2
    if {$y1 > $y} {
      lappend free [list $y $y1]
    }
    set y [expr {max($y, $y2)}]
  }
  if {$y < [$die yMax]} {
    lappend free [list $y [$die yMax]]
  }
  # Slabs with the same free spans are joined into one.
  set still_open {}
  foreach span $free {
    if {[dict exists $open $span]} {
      dict set still_open $span [dict get $open $span]
    } else {
      dict set still_open $span $x1
    }
  }
  dict for {span start} $open {
    if {![dict exists $still_open $span]} {
      lappend top_obstructions [list $start [lindex $span 0] $x1 [lindex $span 1]]
    }
  }
  set open $still_open
}
dict for {span start} $open {
  lappend top_obstructions [list $start [lindex $span 0] [$die xMax] [lindex $span 1]]
}

# METAL5 OBSTRUCTIONS
# The reserved tracks stay open across the block, each with a spacing to either side.
if {$reserved_direction ne "HORIZONTAL"} {
  error "the abstract is written for horizontal reserved tracks only"
}
set reserved [$tech findLayer $reserved_layer]
set reserved_keep [expr {round($reserved_width * $dbu / 2) + [$reserved getSpacing]}]
set period [expr {round($reserved_period * $dbu)}]
set reserved_obstructions {}
for {set y 0} {$y < [$die yMax]} {incr y $period} {
  set y1 [expr {$y + $reserved_keep}]
  set y2 [expr {min([$die yMax], $y + $period - $reserved_keep)}]
  if {$y2 > $y1} {
    lappend reserved_obstructions [list [$die xMin] $y1 [$die xMax] $y2]
  }
}

# LEF ABSTRACT
set lines [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "UNITS" "    DATABASE MICRONS $dbu ;" \
  "END UNITS" "" "MACRO $design" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN $design 0 0 ;" \
  "  SIZE [um [$die dx]] BY [um [$die dy]] ;" "  SYMMETRY X Y ;"]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [string map {POWER POWER GROUND GROUND} [$bterm getSigType]]
  lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"
  if {$use in {POWER GROUND}} {
    lappend lines "    PORT" "      LAYER $supply_top_layer ;"
    foreach box [lsort -unique [dict get $supply_boxes $name]] {
      lappend lines [rect_line $box]
    }
    lappend lines "    END"
  } else {
    lappend lines {*}[dict get $antenna_lines $name]
    foreach bpin [$bterm getBPins] {
      lappend lines "    PORT"
      foreach box [$bpin getBoxes] {
        lappend lines "      LAYER [[$box getTechLayer] getName] ;" \
          [rect_line [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      lappend lines "    END"
    }
  }
  lappend lines "  END $name"
}
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lappend lines "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {$name in $chip_layers} {
    continue
  }
  lappend lines "    LAYER $name ;"
  if {$name eq $reserved_layer} {
    set boxes $reserved_obstructions
  } elseif {$name eq $supply_top_layer} {
    set boxes $top_obstructions
  } else {
    set boxes [list $outline]
  }
  foreach box $boxes {
    lappend lines [rect_line $box]
  }
}
lappend lines "  END" "END $design" "" "END LIBRARY" ""
write_text $handoff_dir/$design.lef [join $lines \n]
puts "handoff: wrote $design.lef with [llength [$block getBTerms]] pins, [llength $top_obstructions] $supply_top_layer and\
  [llength $reserved_obstructions] $reserved_layer obstructions"
