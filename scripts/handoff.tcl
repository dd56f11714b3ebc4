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

# TIMING MODELS
# One corner per session, from the flow constraints less their driving cells: the models keep the input
# drive in every arc. write_timing_model sets the port delays, loads and derates aside while it runs, so
# its arcs hold the block's timing without derate and only the late clock-to-output. The derated figures
# are measured afterwards in the same session and written into its arcs, as a late model and an early one.
# MODEL_FORM=release-1.0 keeps the tool's model as it stands.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set model_lib [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$handoff_dir/${design}_$corner.lib"}]
  set model_form [expr {[info exists ::env(MODEL_FORM)] ? $::env(MODEL_FORM) : "derated"}]
  if {$model_form ni {derated release-1.0}} {
    error "MODEL_FORM $model_form is neither derated nor release-1.0"
  }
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

  # Port delays and loads stay out of the session, because the figures below are taken from the ports
  # themselves. The tool would set them aside anyway. Project files that the constraints source are written
  # in first, so that their port delays go as well.
  proc sdc_lines {path} {
    set lines {}
    foreach line [split [read_text $path] \n] {
      if {[regexp {^\s*source\s+([^/\s]\S*)\s*$} $line -> sourced] && [file exists $sourced]} {
        lappend lines {*}[sdc_lines $sourced]
      } else {
        lappend lines $line
      }
    }
    return $lines
  }

  set kept {}
  set derates [dict create]
  foreach line [sdc_lines $model_sdc] {
    if {[regexp {^\s*(set_input_delay|set_output_delay|set_load)\s} $line]} {
      continue
    }
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $line -> side factor type]} {
      dict set derates $side $type $factor
    }
    lappend kept $line
  }
  foreach side {early late} {
    if {![dict exists $derates $side cell_delay] || ![dict exists $derates $side net_delay]
        || [dict get $derates $side cell_delay] != [dict get $derates $side net_delay]} {
      error "$model_sdc must give one $side derate for both cell and net delays"
    }
    set model_derate($side) [dict get $derates $side cell_delay]
  }
  set session_sdc [file rootname $model_lib]_session.sdc
  write_text $session_sdc [join $kept \n]

  read_views 0
  read_sdc $session_sdc
  file delete $session_sdc
  set_propagated_clock [all_clocks]
  read_spef $level_dir/6_final_$corner.spef
  set raw_lib [file rootname $model_lib]_raw.lib
  write_timing_model -library_name ${design}_$corner $raw_lib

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

  if {$model_form eq "release-1.0"} {
    file rename -force $raw_lib $model_lib
    puts "handoff: wrote $model_lib from $level_dir/6_final_$corner.spef in the release 1.0 form, without derate or early arcs"
    exit
  }

  # DERATED FIGURES
  # Inputs: the worst setup and hold over the registers that a port reaches, for each capture clock edge and
  # data transition, as write_timing_model defines them but with the derates in place. Outputs: the latest
  # and earliest arrival after each launching clock edge, and after an input for the combinational arcs.
  proc keep_worst {figures_name key value larger} {
    upvar $figures_name figures
    if {![dict exists $figures $key] || ($larger ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
      dict set figures $key $value
    }
  }

  proc output_figures {figures_name {input ""}} {
    upvar $figures_name figures
    foreach port [get_ports *] {
      if {[get_property $port direction] ne "output"} {
        continue
      }
      set name [get_full_name $port]
      set vertex [lindex [[sta::find_pin $name] vertices] 0]
      foreach transition {rise fall} {
        foreach {side figure} {max late min early} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {$input ne ""} {
              if {[regexp "\[v^\]$side model_through \\^" [$path tag]]} {
                keep_worst figures [list $name ${figure}_through $input - $transition] \
                  [sta::time_sta_ui [$path arrival]] [expr {$side eq "max"}]
              }
            } elseif {[regexp "\[v^\]$side (\\S+) (\[v^\]) clk_src" [$path tag] -> clock mark]} {
              set edge [expr {$mark eq "^" ? "rise" : "fall"}]
              set value [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
              keep_worst figures [list $name $figure $clock $edge $transition] $value [expr {$side eq "max"}]
            }
          }
          $paths finish
        }
      }
    }
  }

  # One virtual clock serves every input in turn, since a new clock would start the search afresh.
  proc through_figures {figures_name inputs} {
    upvar $figures_name figures
    create_clock -name model_through -period 1000
    foreach port $inputs {
      set_input_delay 0 -clock model_through $port
      sta::worst_slack_cmd max
      output_figures figures [get_full_name $port]
      unset_input_delay -clock model_through $port
    }
    delete_clock [get_clocks model_through]
  }

  proc input_figures {figures_name inputs clocks} {
    upvar $figures_name figures
    sta::worst_slack_cmd max
    foreach port $inputs {
      set name [get_full_name $port]
      foreach clock $clocks {
        # Setup is timed from an input launched on the rising clock edge and hold from one launched on the
        # capture edge itself, because a launch on the other edge moves the hold check by a whole period.
        foreach launch {rise fall} {
          set option [expr {$launch eq "fall" ? "-clock_fall" : ""}]
          set launch_time [[sta::find_clock $clock] time $launch]
          set_input_delay 0 -clock $clock {*}$option $port
          foreach transition {rise fall} {
            foreach {side check} {max setup min hold} {
              if {$side eq "max" && $launch eq "fall"} {
                continue
              }
              foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 8] {
                set target [$path_end target_clk_edge]
                if {$target eq "NULL" || [sta::get_name [$path_end target_clk]] ne $clock} {
                  continue
                }
                set edge [expr {[$target transition] eq "^" ? "rise" : "fall"}]
                if {$side eq "min" && $edge ne $launch} {
                  continue
                }
                set arrival [expr {[$path_end data_arrival_time] - $launch_time}]
                set latency [$path_end target_clk_delay]
                set margin [$path_end margin]
                set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
                keep_worst figures [list $name $check $clock $edge $transition] [sta::time_sta_ui $value] 1
              }
            }
          }
          unset_input_delay -clock $clock {*}$option $port
        }
      }
    }
  }

  set clocks {clk spi_sck}
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }

  set derated [dict create]
  input_figures derated $inputs $clocks
  sta::worst_slack_cmd max
  output_figures derated
  through_figures derated $inputs

  # The same figures without derate place the load-dependent part of each table, and the setup and hold
  # among them must equal the tool's own, which shows that both measure the same thing.
  unset_timing_derate
  set raw [dict create]
  input_figures raw $inputs $clocks
  sta::worst_slack_cmd max
  output_figures raw
  through_figures raw $inputs

  # DERATED MODELS
  # Setup and hold take the derated figure. The late model holds the late delay arcs and the early model,
  # read with read_liberty -min beside it, the early ones. One model cannot carry both, because OpenSTA keeps
  # a single arc where two have the same pins and timing type. Each table keeps its load dependence, scaled
  # by the derate, around the figure at the block's own load, and the clock tree paths are scaled by the
  # derates.
  proc table_values {line} {
    regexp {values\("([^"]*)"\)} $line -> text
    return [lmap value [split $text ,] {string trim $value}]
  }

  proc table_line {line values} {
    set text [join [lmap value $values {format %.5f $value}] ,]
    return [regsub {values\("[^"]*"\)} $line "values(\"$text\")"]
  }

  proc figure {figures key} {
    if {![dict exists $figures $key]} {
      error "no figure for [join $key { }], which the raw model has an arc for"
    }
    return [dict get $figures $key]
  }

  proc rewrite_arc {lines pin side} {
    global derated raw model_derate
    set related ""
    set type ""
    foreach line $lines {
      regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
      regexp {timing_type\s*:\s*(\w+)} $line -> type
    }
    set scale [expr {$side eq "max" ? $model_derate(late) : $model_derate(early)}]
    set result {}
    set table ""
    foreach line $lines {
      if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line -> table]} {
      } elseif {[regexp {^\s*(rise_transition|fall_transition)\s*\(} $line]} {
        set table ""
      } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
        set transition [expr {$table in {cell_rise rise_constraint} ? "rise" : "fall"}]
        set values [table_values $line]
        if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} {
          set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
          set key [list $pin $check $related $edge $transition]
          if {abs([figure $raw $key] - [lindex $values 0]) > 0.001} {
            error [format "%s is %.5f ns without derate here and %.5f ns in the tool's model" [join $key { }] \
              [figure $raw $key] [lindex $values 0]]
          }
          set line [table_line $line [list [figure $derated $key]]]
        } elseif {[regexp {^(min|max)_clock_tree_path$} $type -> bound]} {
          set line [table_line $line [lmap value $values {expr {$value * ($bound eq "max" ? $model_derate(late) : $model_derate(early))}}]]
        } else {
          set kind [expr {$side eq "max" ? "late" : "early"}]
          if {$type eq "combinational"} {
            set key [list $pin ${kind}_through $related - $transition]
            set late_key [list $pin late_through $related - $transition]
          } elseif {[regexp {^(rising|falling)_edge$} $type -> edge]} {
            set edge [expr {$edge eq "rising" ? "rise" : "fall"}]
            set key [list $pin $kind $related $edge $transition]
            set late_key [list $pin late $related $edge $transition]
          } else {
            error "pin $pin has a $type arc from $related, which the model does not derate"
          }
          if {$side eq "min" && ![dict exists $derated $key]} {
            return {}
          }
          set target [figure $derated $key]
          set raw_late [figure $raw $late_key]
          set line [table_line $line [lmap value $values {expr {$target + ($value - $raw_late) * $scale}}]]
        }
        set table ""
      }
      lappend result $line
    }
    return $result
  }

  set early_lib [file rootname $model_lib]_early.lib
  set pin ""
  set depth 0
  set arc {}
  set late_lines {}
  set early_lines {}
  set untimed {}
  foreach line [split [read_text $raw_lib] \n] {
    if {$depth == 0 && [regexp {^\s*library\s*\(} $line]} {
      lappend late_lines $line
      lappend early_lines [regsub {\(\s*(\S+)\s*\)} $line {(\1_early)}]
      continue
    }
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set arc [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend arc $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        set late [rewrite_arc $arc $pin max]
        set early [rewrite_arc $arc $pin min]
        lappend late_lines {*}$late
        if {[llength $early]} {
          lappend early_lines {*}$early
        } else {
          lappend early_lines {*}$late
          regexp {related_pin\s*:\s*"([^"]+)"} [join $arc \n] -> related
          lappend untimed "$related to $pin"
        }
      }
      continue
    }
    regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin
    lappend late_lines $line
    lappend early_lines $line
  }
  # An arc whose early paths the block's own constraints remove (a hold false path) keeps its late values in
  # the early model.
  foreach arc $untimed {
    puts "handoff: the early arc from $arc keeps the late values, since the constraints give it no hold check"
  }
  write_text $model_lib [join $late_lines \n]
  write_text $early_lib [join $early_lines \n]
  file delete $raw_lib
  puts "handoff: wrote $model_lib and $early_lib from $level_dir/6_final_$corner.spef with derates\
    $model_derate(early) and $model_derate(late)"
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
