# PLACEMENT SNAPSHOT
# Master and location of every cell, taken ahead of a repair.
proc placement_snapshot {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $placed
}

# LEGALIZATION OF REPAIRED CELLS
# Legalization with padding at this density displaced cells beside the new buffers by up to 76 um, which
# undid the repair on the paths through them. Cells that the repair left alone are locked meanwhile, so
# only new and resized cells move.
proc legalize_repaired {placed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name]
        && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ANTENNA REPAIR IN PLACE
# repair_antennas shifts the cells beside its diodes. Those cells go back to their places, so that only the
# diodes are legalized and no routed neighbour, a clock cell on a trunk above all, has to be routed again.
proc repair_antennas_in_place {args} {
  set placed [placement_snapshot]
  set orientations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set orientations [$inst getName] [$inst getOrient]
  }
  repair_antennas {*}$args
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      continue
    }
    set location [lindex [dict get $placed $name] 1]
    if {[$inst getLocation] ne $location && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setOrient [dict get $orientations $name]
      $inst setLocation {*}$location
      incr restored
    }
  }
  puts "cells put back after antenna repair: $restored"
  legalize_repaired $placed
}
