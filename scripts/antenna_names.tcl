# NAMES FOR THE STRICT ANTENNA CHECK'S ITEMS (called by scripts/antenna_strict.sh)
# Reads ITEMS (category, limit, ratio, cell, x, y in um) and writes NAMED with a seventh column: the
# cell of the database ODB whose outline holds the item, with the nets on its inputs, or the hardened
# block that holds it. An item reported inside a child cell of the GDS keeps that cell's name and place.
read_db $::env(ODB)
set block [ord::get_db_block]
set top [$block getName]
set in [open $::env(ITEMS) r]
set out [open $::env(NAMED) w]
set named 0
foreach line [split [read $in] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "unparsed item line '$line'"
  }
  lassign $fields category limit ratio cell x y
  set name "$cell at ($x, $y)"
  if {$cell eq $top} {
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set found {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]
          && ![[$inst getMaster] isFiller]} {
        lappend found $inst
      }
    }
    if {[llength $found] == 1} {
      set inst [lindex $found 0]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set origin [$inst getLocation]
        set name "inside [$inst getName] ([$master getName]) at ($x, $y)"
      } else {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs "[[$iterm getMTerm] getName]:[[$iterm getNet] getName]"
          }
        }
        set name "[$inst getName] ([$master getName], inputs [join $inputs {, }])"
      }
      incr named
    } elseif {[llength $found] > 1} {
      set name "[join [lmap inst $found {$inst getName}] /] at ($x, $y)"
    }
  }
  puts $out [join [list $category $limit $ratio $cell $x $y $name] \t]
}
close $in
close $out
puts "antenna items named by one cell: $named"
