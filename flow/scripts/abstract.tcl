source $::env(FLOW_DIR)/scripts/setup.tcl

# The placed block gives the views that the top places against, with ideal clocks at both levels. The
# routed block gives the views with its own clock tree, which the top's tree is balanced to.
set view_stage $::env(VIEW_STAGE)
if {$view_stage eq "place"} {
  read_db $level_dir/4_place.odb
  set view_dir $level_dir/abstract
} else {
  read_db $level_dir/6_final.odb
  set view_dir $level_dir/views
}
file mkdir $view_dir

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

# LEF ABSTRACT
# Obstructions cover every layer the block uses except TopMetal1, where the top's straps run straight
# over the block's supply pins and join them.
if {![info exists ::env(VIEW_CORNER)]} {
  set lef $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set kept {}
  set in_obstruction 0
  set skipping 0
  foreach line [split [read_text $lef] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skipping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skipping [expr {$layer eq $supply_top_layer}]
    }
    if {!$skipping} {
      lappend kept $line
    }
  }

  # PIN ANTENNA AREAS
  # Each signal pin carries the gate area of the inputs on its net inside the block and the diffusion area
  # of its drivers and diodes, so that the top judges and repairs the nets across the block's edge. A cell
  # pin with several entries gives its smallest, which is the stricter figure for both.
  set pin_areas [dict create]
  foreach cell_lef $lef_files {
    set macro ""
    set pin ""
    foreach line [split [read_text $cell_lef] \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
      } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
        set key [list $macro $pin $kind]
        if {![dict exists $pin_areas $key] || $area < [dict get $pin_areas $key]} {
          dict set pin_areas $key $area
        }
      }
    }
  }

  set block [ord::get_db_block]
  set antenna_lines [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set gate_area 0.0
    set diff_area 0.0
    foreach iterm [$net getITerms] {
      set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal] && [dict exists $pin_areas [list {*}$key GATE]]} {
        set gate_area [expr {$gate_area + [dict get $pin_areas [list {*}$key GATE]]}]
      }
      if {[dict exists $pin_areas [list {*}$key DIFF]]} {
        set diff_area [expr {$diff_area + [dict get $pin_areas [list {*}$key DIFF]]}]
      }
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set lines {}
    if {$diff_area > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diff_area $layer]
    }
    if {$gate_area > 0} {
      lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f LAYER %s ;" $gate_area $layer]
    }
    dict set antenna_lines [$bterm getName] $lines
  }

  # The lines go in after each pin's USE statement. A signal pin of the abstract without a port of the
  # block stops the view.
  set with_antennas {}
  set pin ""
  foreach line $kept {
    lappend with_antennas $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {$pin ne "" && [regexp {^\s*USE\s+(SIGNAL|CLOCK)\s*;} $line]} {
      if {![dict exists $antenna_lines $pin]} {
        error "abstract pin $pin has no port in the block"
      }
      lappend with_antennas {*}[dict get $antenna_lines $pin]
      set pin ""
    }
  }
  write_text $lef [join $with_antennas \n]
  exit
}

# TIMING VIEW
# One corner per session: with several loaded, every view takes the slow corner's clock-to-output. The
# SDC leaves the clock port without a driver here.
set corner $::env(VIEW_CORNER)
read_views 0
set ::timing_view 1
if {$view_stage eq "place"} {
  read_sdc $flow_sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  # The port delays stay on the clock alone, since the model replaces them and an input delay with a
  # reference pin can't be replaced.
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  read_spef $level_dir/6_final_$corner.spef
}
set lib $view_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $lib

# This timer writes clock-tree arcs even for an ideal clock, and the top then takes their delay off arcs
# that never held it. The placement view has none, so both levels see the same ideal clock.
if {$view_stage eq "place"} {
  set text [read_text $lib]
  set kept {}
  set position 0
  while {[regexp -start $position -indices {timing\s*\(\s*\)\s*\{} $text group]} {
    set start [lindex $group 0]
    set depth 0
    for {set index [lindex $group 1]} {$index < [string length $text]} {incr index} {
      set character [string index $text $index]
      if {$character eq "\{"} {
        incr depth
      } elseif {$character eq "\}"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    set body [string range $text $start $index]
    append kept [string range $text $position [expr {$start - 1}]]
    if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $body]} {
      append kept $body
    }
    set position [expr {$index + 1}]
  }
  append kept [string range $text $position end]
  write_text $lib $kept
}
