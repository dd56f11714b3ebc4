source $::env(FLOW_DIR)/scripts/clock_spacing.tcl

# DIODES AT HARDENED BLOCKS
# check_antennas sees a memory or a partition only through its LEF, which gives no metal inside the block
# and counts a driver's diffusion whatever layer joins it to the pin. In the GDS, a gate whose wire reaches
# a block's output pin on Metal4 is unprotected at Metal4 when the driver inside joins that pin only from a
# higher layer, and an input pin adds the block's own wire to the net's metal (the memories' LEFs give
# their inputs a ratio of up to 70 of their own on Metal2, against 200). So every signal input pin of a hardened block, and every cell input
# that a hardened block drives, gets an antenna diode of its own on its net, in the nearest free place, so
# that the two join on the lowest layers. A target that already has a diode on its net within reach keeps
# it, so the procedure can run again after each repair: a buffer that a repair puts after a block's output
# becomes a target itself. The antenna check of the GDS (make check-antennas-LEVEL) judges the result.
set block_diode_master sg13g2_antennanp
set block_diode_reach 40.0   ;# um, from the target to its diode, along the rows plus across them

# A block's pin lies behind the block's halo and pin keep-out, where no cell may stand, so its target is
# the first point outward from the pin's edge of the block that lies clear of every block, halo and
# placement blockage.
proc block_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc point_outside_block {inst point obstacles} {
  lassign $point x y
  set box [$inst getBBox]
  set steps [dict create w [expr {$x - [$box xMin]}] e [expr {[$box xMax] - $x}] \
    s [expr {$y - [$box yMin]}] n [expr {[$box yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $steps] 0]
  set step [ord::microns_to_dbu 0.5]
  switch $edge {
    w {set x [$box xMin]; set dx -$step; set dy 0}
    e {set x [$box xMax]; set dx $step; set dy 0}
    s {set y [$box yMin]; set dx 0; set dy -$step}
    n {set y [$box yMax]; set dx 0; set dy $step}
  }
  for {set count 0} {$count < 200} {incr count} {
    set inside 0
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      break
    }
    incr x $dx
    incr y $dy
  }
  return [list $x $y]
}

# Each target as {net point label kind}: the pin's centre in database units, or for a block's pin the point
# outside the block across from it. With kinds "pins", only the blocks' input pins, whose places are known
# before the cells are placed. Without "clock", a block's clock pin is left out: the clock tree builder's
# latency balancing crashed (signal 11 in dbITerm::getNet) on a diode on a memory's clock net, so those
# diodes go in only once the tree is built.
proc block_diode_targets {{kinds {pins loads clock}}} {
  global block_diode_master
  set obstacles [block_obstacles]
  set clock_nets [expr {"clock" in $kinds ? {} : [clock_tree_nets]}]
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}
          || ("clock" ni $kinds && ([$net getSigType] eq "CLOCK" || [dict exists $clock_nets $net]))} {
        continue
      }
      if {[$iterm isInputSignal] && "pins" in $kinds} {
        lappend targets [list $net [point_outside_block $inst [pin_point $iterm] $obstacles] \
          "[$inst getName]/[[$iterm getMTerm] getName]" pin]
      } elseif {[$iterm isOutputSignal] && "loads" in $kinds} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]
              || [[$load_inst getMaster] getName] eq $block_diode_master} {
            continue
          }
          lappend targets [list $net [pin_point $load] "[$load_inst getName]/[[$load getMTerm] getName]" load]
        }
      }
    }
  }
  return $targets
}

# Targets without a diode on their net within reach.
proc block_diode_misses {{kinds {pins loads clock}}} {
  global block_diode_master block_diode_reach
  set reach [ord::microns_to_dbu $block_diode_reach]
  set misses {}
  foreach target [block_diode_targets $kinds] {
    lassign $target net point label kind
    lassign $point x y
    set found 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ne $block_diode_master || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [pin_point $iterm] dx dy
      if {abs($dx - $x) + abs($dy - $y) <= $reach} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend misses $target
    }
  }
  return $misses
}

# The place for a diode nearest its target, as {cost x y occupants}, within reach along the row and in the
# rows within reach either side: a free place, or one that only movable logic cells occupy (no block, fixed, dont_touch or clock tree
# cell), each counted
# as 6 um more. The legalizer alone took diodes up to 130 um from a memory's pins, where the cells were
# dense.
proc block_diode_place {rows x y width reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set window [ord::microns_to_dbu $reach]
  set penalty [ord::microns_to_dbu 6.0]
  set row_offsets 0
  for {set offset 1} {$offset * $row_height <= $window} {incr offset} {
    lappend row_offsets $offset -$offset
  }
  set best ""
  foreach row_offset $row_offsets {
    set row_y [expr {$y + $row_offset * $row_height}]
    if {![dict exists $rows $row_y]} {
      continue
    }
    set low [expr {$x - $window}]
    set high [expr {$x + $window + $width}]
    set spans {}
    foreach span [dict get $rows $row_y] {
      lassign $span left right name
      if {$right > $low && $left < $high} {
        lappend spans $span
      }
    }
    set steps [expr {($window - abs($row_offset) * $row_height) / $site_width}]
    for {set step 0} {$step <= $steps} {incr step} {
      foreach sign {1 -1} {
        set new_x [expr {$x + $sign * $step * $site_width}]
        set cost [expr {abs($new_x - $x) + abs($row_offset) * $row_height}]
        if {$new_x < [$core xMin] || $new_x + $width > [$core xMax]
            || ($best ne "" && $cost >= [lindex $best 0])} {
          continue
        }
        set occupants {}
        set usable 1
        foreach span $spans {
          lassign $span left right name
          if {$right <= $new_x || $left >= $new_x + $width} {
            continue
          }
          set other [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
          if {$other eq "NULL" || [$other getPlacementStatus] ne "PLACED" || [$other isDoNotTouch]
              || [[$other getMaster] isBlock] || [string match block_diode_* $name]} {
            set usable 0
            break
          }
          # Clock tree cells stay; a register may move.
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
              set usable 0
            }
          }
          lappend occupants $other
        }
        set cost [expr {$cost + [llength $occupants] * $penalty}]
        if {$usable && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $new_x $row_y $occupants]
        }
      }
    }
  }
  return $best
}

# A diode put in for a block's input pin carries the pin's name, and follows the pin to its net when a
# buffer has been put in before the pin since (the memories' input drivers go in after global placement).
# On a tied pin, repair_tie_fanout gives the diode a tie cell of its own; that tie cell drives nothing once
# the diode has followed its pin, and it goes with its net. Returns {diodes_moved tie_cells_removed}.
proc rehome_block_diodes {} {
  set block [ord::get_db_block]
  set moved 0
  set ties_removed 0
  foreach inst [$block getInsts] {
    if {![string match block_diode_* [$inst getName]]} {
      continue
    }
    set property [odb::dbStringProperty_find $inst block_diode_pin]
    if {$property eq "NULL"} {
      continue
    }
    set label [$property getValue]
    set split [string last / $label]
    set owner [$block findInst [string range $label 0 [expr {$split - 1}]]]
    if {$owner eq "NULL"} {
      error "block diodes: [$inst getName] is for $label, which is not in the design"
    }
    set pin [$owner findITerm [string range $label [expr {$split + 1}] end]]
    set diode_pin [$inst findITerm A]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set old_net [$diode_pin getNet]
    if {$old_net ne [$pin getNet]} {
      $diode_pin disconnect
      $diode_pin connect [$pin getNet]
      incr moved
      if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
        set driver [lindex [$old_net getITerms] 0]
        set driver_inst [$driver getInst]
        if {[regexp {^sg13g2_tie(lo|hi)$} [[$driver_inst getMaster] getName]]} {
          $driver disconnect
          odb::dbInst_destroy $driver_inst
          odb::dbNet_destroy $old_net
          incr ties_removed
        }
      }
    }
  }
  return [list $moved $ties_removed]
}

# Rows that hold only what a diode may never overlap at placement, when the other cells are not yet
# legal: blocks with their halos, placement blockages, fixed and locked cells, and block diodes. The
# spans are {left right name} by row, as row_occupancy gives them.
proc block_diode_obstacle_rows {} {
  set rows [dict create]
  foreach {y spans} [row_occupancy] {
    set kept {}
    foreach span $spans {
      lassign $span left right name
      set inst [expr {$name eq "" ? "NULL" : [[ord::get_db_block] findInst $name]}]
      if {$inst eq "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]
          || [string match block_diode_* $name]} {
        lappend kept $span
      }
    }
    dict set rows $y $kept
  }
  return $rows
}

# Adds the missing diodes and returns the nets that gained one. At placement (modes pins, before global
# placement, and target, before detailed placement, neither on a clock net), each diode takes the nearest place to its target
# that no block, halo, blockage, fixed cell or other diode holds, and is LOCKED there, so that the
# caller's placement puts the other cells around it; the caller sets the diodes PLACED again. Diodes for
# the blocks' input pins so go in before global placement, which then leaves room for them beside the
# memories' pins, where legalization alone pushed cells 30 to 40 um aside. Later (mode search), each diode takes its place from
# block_diode_place among the legal cells, and the logic cells that it displaces, and a diode with no
# place within reach, are legalized with every other cell held. Legalized so, the displaced registers of
# a dense array went up to 140 um, which is why the bulk of the diodes goes in at placement.
proc protect_block_pins {{report ""} {mode search}} {
  global block_diode_master block_diode_reach row_orient
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $block_diode_master]
  if {$master eq "NULL"} {
    error "block diodes: no master $block_diode_master"
  }
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set first_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
  set first_site [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] xMin}]]
  set last_row [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
  set width [$master getWidth]
  set index 0
  while {[$block findInst block_diode_$index] ne "NULL"} {
    incr index
  }
  lassign [rehome_block_diodes] rehomed ties_removed
  set kinds [dict get {pins pins target {pins loads} search {pins loads clock}} $mode]
  set targets [llength [block_diode_targets $kinds]]
  set misses [block_diode_misses $kinds]
  set rows [expr {$mode in {pins target} ? [block_diode_obstacle_rows] : [row_occupancy]}]
  set added 0
  set far {}
  set displaced [dict create]
  set nets [dict create]
  foreach target $misses {
    lassign $target net point label kind
    lassign $point x y
    set name block_diode_$index
    set diode [odb::dbInst_create $block $master $name]
    incr index
    incr added
    [$diode findITerm A] connect $net
    if {$kind eq "pin"} {
      odb::dbStringProperty_create $diode block_diode_pin $label
    }
    dict set nets $net 1
    # On the site grid, the diode's centre at the target
    set x [expr {$first_site + round(double($x - $width / 2 - $first_site) / $site_width) * $site_width}]
    set y [expr {$first_row + round(double($y - $row_height / 2 - $first_row) / $row_height) * $row_height}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, $first_row), $last_row)}]
    # Most diodes find a place within half the reach; a pin among a memory's dense pins may not.
    set place [block_diode_place $rows $x $y $width [expr {$block_diode_reach / 2}]]
    if {$place eq ""} {
      set place [block_diode_place $rows $x $y $width $block_diode_reach]
    }
    if {$place eq ""} {
      $diode setOrient R0
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      lappend far $diode
      continue
    }
    lassign $place cost new_x new_y occupants
    $diode setOrient [dict get $row_orient $new_y]
    $diode setLocation $new_x $new_y
    $diode setPlacementStatus [expr {$mode in {pins target} ? "LOCKED" : "PLACED"}]
    dict lappend rows $new_y [list $new_x [expr {$new_x + $width}] $name]
    foreach other $occupants {
      dict set displaced [$other getName] 1
    }
  }
  global_connect
  if {$mode in {pins target}} {
    set line "block diodes: targets $targets moved_to_their_pins $rehomed tie_cells_removed $ties_removed added $added without_place [llength $far] locked for legalization"
  } else {
    if {$added > 0} {
      set kept [placement_snapshot]
      foreach name [concat [lmap diode $far {$diode getName}] [dict keys $displaced]] {
        dict unset kept $name
      }
      legalize_repaired $kept
    }
    set line "block diodes: targets $targets moved_to_their_pins $rehomed tie_cells_removed $ties_removed added $added without_place [llength $far] logic_cells_displaced [dict size $displaced] unprotected [llength [block_diode_misses]]"
  }
  puts $line
  if {$report ne ""} {
    set channel [open $report a]
    puts $channel $line
    close $channel
  }
  return [dict keys $nets]
}
