# Usage: LEVEL=name PLATFORM_DIR=dir BUILD_DIR=dir ODB=file (or DEF=file) [SDC=file] [REPORT=file]
#   openroad -exit scripts/rule_report.tcl
# Exit status 1 is a broken rule, 2 a database, view or setting that could not be read.

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc note {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}

# One line per rule with what it covered, then up to ten misses. A rule that covered nothing fails, since a
# zero from it would say nothing.
proc verdict {rule count covered coverage examples} {
  global failures
  if {!$covered} {
    note [format "FAIL %-11s nothing checked (%s)" $rule $coverage]
    incr failures
    return
  }
  if {$count == 0} {
    note [format "ok   %-11s 0 (%s)" $rule $coverage]
    return
  }
  note [format "FAIL %-11s %d (%s)" $rule $count $coverage]
  foreach example [lrange $examples 0 9] {
    note "       $example"
  }
  incr failures $count
}

# Every net from the clock ports through buffers, inverters and clock gates, with 1 for a leaf: a net
# that clocks a register or a macro directly.
proc clock_tree_nets {block} {
  set leaf [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $leaf $net]} {
      continue
    }
    dict set leaf $net 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock] || [get_property [get_pins [$load getName]] is_register_clock]} {
        dict set leaf $net 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $leaf
}

# Boxes of a net's routed wire as {layer x1 y1 x2 y2 via}, each via by its cut and enclosures, which share
# a via number above 0.
proc wire_boxes {net} {
  set boxes {}
  set via_index 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set outline [$via getBBox]
      set dx [expr {[$shape xMin] - [$outline xMin]}]
      set dy [expr {[$shape yMin] - [$outline yMin]}]
      incr via_index
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$dx + [$box xMin]}] [expr {$dy + [$box yMin]}] \
          [expr {$dx + [$box xMax]}] [expr {$dy + [$box yMax]}] $via_index]
      }
    }
  }
  return $boxes
}

proc special_boxes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

# Shapes on one layer of every net of a block, wires, special wires and port pins, as
# {layer x1 y1 x2 y2 net}.
proc reserved_layer_boxes {block layer_name} {
  set result {}
  foreach net [$block getNets] {
    set boxes [wire_boxes $net]
    foreach box [special_boxes $net] {
      lappend boxes [concat $box 0]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          lappend boxes [list [[$pin_box getTechLayer] getName] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] \
            [$pin_box yMax] 0]
        }
      }
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$layer eq $layer_name} {
        lappend result [list $layer $x1 $y1 $x2 $y2 [$net getName]]
      }
    }
  }
  return $result
}

set failures 0
set report_lines {}
if {[catch {
  foreach name {LEVEL PLATFORM_DIR BUILD_DIR} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set level $::env(LEVEL)
  set platform_dir $::env(PLATFORM_DIR)
  source $platform_dir/rules.tcl
  set partitions {}
  source flow/designs/$level/settings.tcl
  set pin_access_reach 10.0   ;# um, a routing cell and a track beyond
  set sdc_file flow/constraints/$level.flow.sdc
  if {[info exists ::env(SDC)]} {
    set sdc_file $::env(SDC)
  }

  # VIEWS AND DATABASE
  set memories [lmap path [glob $platform_dir/lef/RM_IHPSG13_1P_*x32_c2_bm_bist.lef] {file rootname [file tail $path]}]
  set liberty_files [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach memory $memories {
    lappend liberty_files $platform_dir/lib/${memory}_slow_1p08V_125C.lib
  }
  set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
  foreach memory $memories {
    lappend lef_files $platform_dir/lef/$memory.lef
  }
  foreach partition $partitions {
    lappend liberty_files $::env(BUILD_DIR)/$partition/views/${partition}_slow.lib
    lappend lef_files $::env(BUILD_DIR)/$partition/views/$partition.lef
  }
  foreach liberty $liberty_files {
    read_liberty $liberty
  }
  if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
  } elseif {[info exists ::env(DEF)]} {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_def $::env(DEF)
  } else {
    error "neither ODB nor DEF is set"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in the database"
  }
  read_sdc $sdc_file
  if {[llength [all_clocks]] == 0} {
    error "$sdc_file defines no clock"
  }
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]

  # CLOCK TRUNKS
  # On a clock net above the leaves, wire below Metal4 may only be pin access: a piece of lower-layer
  # wire joined to exactly one pin, within reach of it, that climbs to the trunk layers. A lower-layer
  # piece that joins two pins, touches none, or runs farther from its pin carries the trunk.
  set access_reach [expr {round($pin_access_reach * $dbu)}]
  set low_layers {}
  set lowest_trunk [[$tech findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $lowest_trunk} {
      lappend low_layers [$layer getName]
    }
  }
  set tree_nets [clock_tree_nets $block]
  set leaf_nets 0
  set trunk_nets 0
  set trunk_length 0
  set low_length 0
  set access_pieces 0
  set farthest 0
  set examples {}
  set count 0
  dict for {net is_leaf} $tree_nets {
    if {$is_leaf} {
      incr leaf_nets
      continue
    }
    incr trunk_nets
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set low {}
    foreach box [wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2 via
      if {$via == 0} {
        set trunk_length [expr {$trunk_length + max($x2 - $x1, $y2 - $y1)}]
      }
      if {$layer in $low_layers} {
        lappend low $box
        if {$via == 0} {
          set low_length [expr {$low_length + max($x2 - $x1, $y2 - $y1)}]
        }
      }
    }

    # Pieces: lower-layer boxes joined by overlap on one layer or by one via.
    set size [llength $low]
    for {set index 0} {$index < $size} {incr index} {
      set parent($index) $index
    }
    for {set first 0} {$first < $size} {incr first} {
      lassign [lindex $low $first] layer_a ax1 ay1 ax2 ay2 via_a
      for {set second [expr {$first + 1}]} {$second < $size} {incr second} {
        lassign [lindex $low $second] layer_b bx1 by1 bx2 by2 via_b
        set joined [expr {($via_a > 0 && $via_a == $via_b) || ($layer_a eq $layer_b
          && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2)}]
        if {$joined} {
          set root_a $first
          while {$parent($root_a) != $root_a} { set root_a $parent($root_a) }
          set root_b $second
          while {$parent($root_b) != $root_b} { set root_b $parent($root_b) }
          set parent($root_a) $root_b
        }
      }
    }
    array unset pieces
    for {set index 0} {$index < $size} {incr index} {
      set root $index
      while {$parent($root) != $root} { set root $parent($root) }
      lappend pieces($root) [lindex $low $index]
    }
    array unset parent
    foreach root [array names pieces] {
      set touched {}
      set pin_index 0
      foreach pin $pins {
        lassign $pin px1 py1 px2 py2
        foreach box $pieces($root) {
          lassign $box layer x1 y1 x2 y2
          if {$x1 <= $px2 && $px1 <= $x2 && $y1 <= $py2 && $py1 <= $y2} {
            lappend touched $pin_index
            break
          }
        }
        incr pin_index
      }
      set reach 0
      if {[llength $touched] == 1} {
        lassign [lindex $pins [lindex $touched 0]] px1 py1 px2 py2
        foreach box $pieces($root) {
          lassign $box layer x1 y1 x2 y2
          set reach [expr {max($reach, $x2 - $px2, $px1 - $x1, $y2 - $py2, $py1 - $y1)}]
        }
      }
      if {[llength $touched] == 1 && $reach <= $access_reach} {
        incr access_pieces
        set farthest [expr {max($farthest, $reach)}]
        continue
      }
      incr count
      set x1 [tcl::mathfunc::min {*}[lmap box $pieces($root) {lindex $box 1}]]
      set y1 [tcl::mathfunc::min {*}[lmap box $pieces($root) {lindex $box 2}]]
      set x2 [tcl::mathfunc::max {*}[lmap box $pieces($root) {lindex $box 3}]]
      set y2 [tcl::mathfunc::max {*}[lmap box $pieces($root) {lindex $box 4}]]
      lappend examples [format "%s: %s from (%.2f %.2f) to (%.2f %.2f), %d pins, %.2f um from its pin" \
        [$net getName] [join [lsort -unique [lmap box $pieces($root) {lindex $box 0}]] /] [microns $x1] \
        [microns $y1] [microns $x2] [microns $y2] [llength $touched] [microns $reach]]
    }
  }
  verdict clock_trunk $count [expr {$trunk_nets > 0 && $trunk_length > 0}] [format \
    "%d nets above the leaves judged, %.0f um of their wire, %.0f um of it below %s; %d pin access pieces, the farthest %.2f um from its pin; %d leaf nets not judged" \
    $trunk_nets [microns $trunk_length] [microns $low_length] [lindex $clock_trunk_layers 0] $access_pieces \
    [microns $farthest] $leaf_nets] $examples

  # RESERVED METAL5 TRACKS
  # Lines every reserved period from the block origin, and from each partition's origin over the
  # partition. A shape breaks the rule where it overlaps a line's own track width. At the top, each
  # partition's routed layout is read in place, so its wires are judged in top coordinates together with
  # the top's wires over it.
  set period [expr {round($reserved_period * $dbu)}]
  set half_width [expr {round($reserved_width * $dbu / 2)}]
  set vertical [expr {$reserved_direction eq "VERTICAL"}]
  set die [$block getDieArea]
  set families [list [list 0 [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getName]]]
  set shapes [reserved_layer_boxes $block $reserved_layer]
  set partition_boxes [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $partitions} {
      continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    set box [$inst getBBox]
    lappend families [list [expr {$vertical ? $origin_x : $origin_y}] [$box xMin] [$box yMin] [$box xMax] \
      [$box yMax] [$inst getName]]

    if {![dict exists $partition_boxes $master_name]} {
      set layout $::env(BUILD_DIR)/$master_name/6_final.odb
      if {![file exists $layout]} {
        error "no routed layout $layout for $master_name"
      }
      set partition_db [odb::dbDatabase_create]
      odb::read_db $partition_db $layout
      set partition_block [[$partition_db getChip] getBlock]
      if {[$partition_block getDbUnitsPerMicron] != $dbu} {
        error "$layout has [$partition_block getDbUnitsPerMicron] units per micron, the top $dbu"
      }
      dict set partition_boxes $master_name [reserved_layer_boxes $partition_block $reserved_layer]
      odb::dbDatabase_destroy $partition_db
    }
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "[$inst getName] is placed $orient, which the report does not turn"
    }
    set flip_x [expr {$orient in {MY R180} ? -1 : 1}]
    set flip_y [expr {$orient in {MX R180} ? -1 : 1}]
    foreach shape [dict get $partition_boxes $master_name] {
      lassign $shape layer x1 y1 x2 y2 name
      set xa [expr {$origin_x + $flip_x * $x1}]
      set xb [expr {$origin_x + $flip_x * $x2}]
      set ya [expr {$origin_y + $flip_y * $y1}]
      set yb [expr {$origin_y + $flip_y * $y2}]
      lappend shapes [list $layer [expr {min($xa, $xb)}] [expr {min($ya, $yb)}] [expr {max($xa, $xb)}] \
        [expr {max($ya, $yb)}] [$inst getName]/$name]
    }
  }

  set family_count [llength $families]
  for {set index 0} {$index < $family_count} {incr index} {
    set checked($index) 0
  }
  set tracks 0
  foreach family $families {
    lassign $family offset fx1 fy1 fx2 fy2 owner
    set low [expr {$vertical ? $fx1 : $fy1}]
    set high [expr {$vertical ? $fx2 : $fy2}]
    incr tracks [expr {int(floor(double($high - $offset) / $period)) - int(ceil(double($low - $offset) / $period)) + 1}]
  }
  set count 0
  set examples {}
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2 name
    set low [expr {$vertical ? $x1 : $y1}]
    set high [expr {$vertical ? $x2 : $y2}]
    set length [expr {$vertical ? $y2 - $y1 : $x2 - $x1}]
    set index -1
    foreach family $families {
      incr index
      lassign $family offset fx1 fy1 fx2 fy2 owner
      if {$x2 <= $fx1 || $x1 >= $fx2 || $y2 <= $fy1 || $y1 >= $fy2} {
        continue
      }
      set checked($index) [expr {$checked($index) + $length}]
      set line [expr {$offset + int(ceil(double($low - $half_width - $offset) / $period)) * $period}]
      if {$line - $half_width < $high} {
        incr count
        lappend examples [format "%s on %s at %.3f, reserved track of %s at %.3f" $name $layer [microns $low] \
          $owner [microns $line]]
        break
      }
    }
  }
  set covered 1
  set lengths {}
  set index 0
  foreach family $families {
    lappend lengths [format "%s %.0f um" [lindex $family 5] [microns $checked($index)]]
    if {$checked($index) == 0} {
      set covered 0
    }
    incr index
  }
  verdict reserved $count $covered [format "%d shapes on %s checked against %d reserved tracks every %.2f um, wire by owner of the tracks: %s" \
    [llength $shapes] $reserved_layer $tracks $reserved_period [join $lengths ", "]] $examples

  # PADDING
  # Each covered cell needs a free site on both sides: the next cell in its row, fillers aside, lies at
  # least one site away.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set need [expr {$padding_sites * $site_width}]
  array unset row_cells
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$master getName] [$inst getName]]
  }
  set covered 0
  set gaps_checked 0
  set count 0
  set examples {}
  foreach row [array names row_cells] {
    set cells [lsort -integer -index 0 $row_cells($row)]
    set last [expr {[llength $cells] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
      lassign [lindex $cells $index] x1 x2 master name
      if {$master ni $padded_masters} {
        continue
      }
      incr covered
      set gaps {}
      if {$index > 0} {
        lappend gaps [expr {$x1 - [lindex $cells [expr {$index - 1}] 1]}]
      }
      if {$index < $last} {
        lappend gaps [expr {[lindex $cells [expr {$index + 1}] 0] - $x2}]
      }
      incr gaps_checked [llength $gaps]
      foreach gap $gaps {
        if {$gap < $need} {
          incr count
          lappend examples [format "%s (%s) at (%.2f %.2f) has %.2f um to its neighbour" $name $master \
            [microns $x1] [microns $row] [microns $gap]]
          break
        }
      }
    }
  }
  verdict padding $count [expr {$covered > 0}] [format "%d cells of %d padded masters checked, %d neighbour gaps" \
    $covered [llength $padded_masters] $gaps_checked] $examples
} message]} {
  puts "ERROR rule_report: $message"
  exit 2
}

if {[info exists ::env(REPORT)]} {
  set channel [open $::env(REPORT) w]
  puts $channel [join $report_lines \n]
  close $channel
}
if {$failures > 0} {
  puts "rule_report: failed"
  exit 1
}
puts "rule_report: passed"
