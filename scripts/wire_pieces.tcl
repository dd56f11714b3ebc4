# Geometric connectivity of the nets that sign-off's extraction left in parts.
#
# Sign-off's parasitics check names the nets whose extracted network does not join all their pins. This
# check reads the database that the extraction read, and for each named net joins its wire segments, vias
# and pin shapes by geometry alone: segments on one layer that touch, a via's two layers at its point, and
# a pin with any wire point or segment on its layer inside its shape. It passes when every named net is
# one piece holding all its pins, and fails on a net in several pieces, on a name it cannot read, and on a
# report without the parasitics check. It stands in for the parasitics check only on the nets it names.
#
# Settings (environment): REPORT_JSON, sign-off's report.json of the run; ODB, that run's layout/final.odb;
# OUT, the report to write; WIRE_EDIT, a Tcl file sourced after the database is read (bad cases).

proc fail {message} {
  puts "FAIL wire pieces: $message"
  exit 1
}

foreach setting {REPORT_JSON ODB OUT} {
  if {![info exists ::env($setting)]} {
    fail "$setting is not set"
  }
}
foreach file [list $::env(REPORT_JSON) $::env(ODB)] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# NETS NAMED BY THE PARASITICS CHECK
if {[catch {exec jq -r {.checks.parasitics.items[] | "\(.status)\t\(.text)"} $::env(REPORT_JSON)} items]} {
  fail "no parasitics check in $::env(REPORT_JSON): $items"
}
set names {}
foreach line [split $items "\n"] {
  lassign [split $line "\t"] status text
  if {$status eq "pass"} {
    continue
  }
  if {![regexp {^\d+ of \d+ loaded nets have no or partial parasitics \(unrouted or open\?\): (.+)$} $text -> listed]} {
    fail "unread parasitics item: $line"
  }
  if {[regexp {and \d+ more} $listed]} {
    fail "the report lists only some of the nets: $text"
  }
  foreach name [split $listed ","] {
    set name [string trim $name]
    if {$name ni $names} {
      lappend names $name
    }
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# UNION-FIND
proc find {key} {
  global parent
  if {![info exists parent($key)]} {
    set parent($key) $key
    return $key
  }
  set root $key
  while {$parent($root) ne $root} {
    set root $parent($root)
  }
  while {$parent($key) ne $root} {
    set next $parent($key)
    set parent($key) $root
    set key $next
  }
  return $root
}

proc join_keys {a b} {
  global parent
  set ra [find $a]
  set rb [find $b]
  if {$ra ne $rb} {
    set parent($ra) $rb
  }
}

proc on_segment {x y segment} {
  lassign $segment x1 y1 x2 y2
  return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

proc segment_meets_box {segment box} {
  lassign $segment x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  return [expr {max($x1, $x2) >= $bx1 && min($x1, $x2) <= $bx2 && max($y1, $y2) >= $by1 && min($y1, $y2) <= $by2}]
}

# Pin shapes in the block's coordinates, by layer.
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  lassign [$inst getLocation] lx ly
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    fail "[$inst getName] has orientation $orient, which this check does not read"
  }
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend boxes [[$box getTechLayer] getName] [list [expr {$lx + $x1}] [expr {$ly + $y1}] \
        [expr {$lx + $x2}] [expr {$ly + $y2}]]
    }
  }
  return $boxes
}

proc net_pieces {net} {
  global parent
  array unset parent
  set segments [dict create]   ;# layer to list of segments
  set points {}                 ;# layer x y of every wire point
  set vias 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        set layer [[$decoder getLayer] getName]
        set last ""
      }
      4 - 5 {
        set point [$decoder getPoint]
        lassign $point x y
        lappend points [list $layer $x $y]
        find [list $layer $x $y]
        if {$last ne ""} {
          dict lappend segments $layer [concat $last $point]
        }
        set last [lrange $point 0 1]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        if {$last eq ""} {
          fail "[$net getName]: a via without a point"
        }
        lassign $last x y
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        join_keys [list $bottom $x $y] [list $top $x $y]
        lappend points [list $bottom $x $y] [list $top $x $y]
        set layer $top
        incr vias
      }
      8 - 9 - 10 - 11 {
        # a patch beside a via (it adds metal, no connection), a pin or port mark, a rule
      }
      12 {
        break
      }
      default {
        fail "[$net getName]: wire record $op, which this check does not read"
      }
    }
  }
  # Points on a segment of their layer join it; segments that cross join at the crossing, which is a point
  # of one of them only where the router ends a segment there, so crossings are checked too.
  dict for {layer list} $segments {
    set index 0
    foreach segment $list {
      lassign $segment x1 y1
      set key [list $layer $x1 $y1]
      foreach point $points {
        lassign $point player x y
        if {$player eq $layer && [on_segment $x $y $segment]} {
          join_keys $key $point
        }
      }
      foreach other [lrange $list [expr {$index + 1}] end] {
        if {[segment_meets_box $segment $other]} {
          join_keys $key [list $layer {*}[lrange $other 0 1]]
        }
      }
      incr index
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend pins $pin
    find [list pin $pin]
    foreach {layer box} [pin_boxes $iterm] {
      foreach point $points {
        lassign $point player x y
        if {$player eq $layer && [on_segment $x $y $box]} {
          join_keys [list pin $pin] $point
        }
      }
      if {[dict exists $segments $layer]} {
        foreach segment [dict get $segments $layer] {
          if {[segment_meets_box $segment $box]} {
            join_keys [list pin $pin] [list $layer {*}[lrange $segment 0 1]]
          }
        }
      }
    }
  }
  if {[llength [$net getBTerms]]} {
    fail "[$net getName] has ports, which this check does not read"
  }
  set groups [dict create]
  foreach pin $pins {
    dict lappend groups [find [list pin $pin]] $pin
  }
  set wire_pieces [llength [lsort -unique [lmap point $points {find $point}]]]
  set segment_count 0
  dict for {layer list} $segments {
    incr segment_count [llength $list]
  }
  return [list [dict values $groups] $segment_count $vias $wire_pieces]
}

if {[info exists ::env(WIRE_EDIT)]} {
  source $::env(WIRE_EDIT)
}

set lines {}
set failed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name is not in $::env(ODB)"
  }
  if {[$net getWire] eq "NULL"} {
    lappend lines "$name: no wire"
    incr failed
    continue
  }
  lassign [net_pieces $net] groups segment_count vias wire_pieces
  set pin_count [llength [concat {*}$groups]]
  if {[llength $groups] == 1 && $wire_pieces == 1} {
    lappend lines "$name: one piece, $pin_count pins, $segment_count segments, $vias vias"
  } else {
    incr failed
    lappend lines "$name: [llength $groups] groups of pins and $wire_pieces pieces of wire:\
      [join [lmap group $groups {join $group { }}] { | }]"
  }
}
file mkdir [file dirname $::env(OUT)]
set handle [open $::env(OUT) w]
puts $handle "# wire_pieces.tcl on $::env(ODB)"
puts $handle "# nets named by the parasitics check of $::env(REPORT_JSON): [llength $names]"
foreach line $lines {
  puts $handle $line
}
close $handle
foreach line $lines {
  puts $line
}
if {$failed} {
  fail "$failed of [llength $names] nets are not one piece by their geometry"
}
puts "PASS wire pieces: [llength $names] nets named by the parasitics check, each one piece by its geometry"
