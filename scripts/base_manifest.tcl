# Usage: ODB=file OUT=manifest openroad -no_init -exit scripts/base_manifest.tcl (write)
#        ODB=file MANIFEST=manifest openroad -no_init -exit scripts/base_manifest.tcl (check)
# A manifest named *.gz is gzipped. Exit status 1 is a difference from the manifest, 2 an input that could not be read.

proc fail {status message} {
  puts "[string trimright "FAIL manifest $::level"]: $message"
  exit $status
}

# Each difference carries the instance name, empty for the header, masters and rows, to sort by.
proc differ {kind name text} {
  global differences counts
  lappend differences [list $name "$kind $text"]
  dict incr counts $kind
}

set level ""

# A script error is an input that could not be read, never a pass.
if {[catch {
  # DATABASE
  if {![info exists ::env(ODB)]} {
    fail 2 "ODB is not set"
  }
  set odb $::env(ODB)
  set level $odb
  if {[info exists ::env(OUT)] == [info exists ::env(MANIFEST)]} {
    fail 2 "set exactly one of OUT and MANIFEST"
  }
  if {![file isfile $odb] || ![file readable $odb]} {
    fail 2 "cannot read $odb"
  }
  # The database is read into a new odb database rather than OpenROAD's own, because OpenROAD crashes at
  # exit after a failed read_db and the check must still end with status 2.
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $odb} message]} {
    fail 2 "read_db $odb: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [set block [$chip getBlock]] eq "NULL"} {
    fail 2 "no block in $odb"
  }
  set level [$block getName]

  # BASE LAYERS
  # Masters carry their size, so that a library or abstract of another outline shows even where every
  # instance keeps its place.
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set header [list design $level units [$block getDbUnitsPerMicron] \
    die [$die xMin] [$die yMin] [$die xMax] [$die yMax] core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  set masters [dict create]
  set instances [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$master getName] [list [$master getWidth] [$master getHeight]]
    dict set instances [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  if {[dict size $instances] == 0} {
    fail 2 "no instances in $odb"
  }

  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [$row getName] [list [[$row getSite] getName] {*}[$row getOrigin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
  }

  # WRITE
  if {[info exists ::env(OUT)]} {
    set out $::env(OUT)
    set lines [list "# Generated from the $level final database by make manifest (scripts/base_manifest.tcl). Do not edit."]
    lappend lines [join $header]
    foreach name [lsort [dict keys $masters]] {
      lappend lines "master $name [join [dict get $masters $name]]"
    }
    foreach name [lsort [dict keys $rows]] {
      lappend lines "row $name [join [dict get $rows $name]]"
    }
    foreach name [lsort [dict keys $instances]] {
      lappend lines "$name [join [dict get $instances $name]]"
    }
    set text "[join $lines \n]\n"

    # The file is written under a temporary name, so that a failed run never leaves half a manifest.
    if {[catch {
      if {[file extension $out] eq ".gz"} {
        exec gzip -n -9 -c << $text > $out.part
      } else {
        set channel [open $out.part w]
        puts -nonewline $channel $text
        close $channel
      }
      file rename -force $out.part $out
    } message]} {
      file delete $out.part
      fail 2 "cannot write $out: $message"
    }
    puts "wrote $out: [dict size $instances] instances, [dict size $rows] rows, [dict size $masters] masters"
    exit 0
  }

  # READ MANIFEST
  set manifest $::env(MANIFEST)
  if {![file isfile $manifest] || ![file readable $manifest]} {
    fail 2 "cannot read $manifest"
  }
  if {[catch {
    if {[file extension $manifest] eq ".gz"} {
      set channel [open |[list gzip -dc $manifest]]
    } else {
      set channel [open $manifest]
    }
    set text [read $channel]
    close $channel
  } message]} {
    fail 2 "cannot read $manifest: $message"
  }

  set number 0
  set previous ""
  set manifest_header ""
  set manifest_masters [dict create]
  set manifest_rows [dict create]
  set manifest_instances [dict create]
  set orientation_pattern {(R0|R90|R180|R270|MX|MY|MXR90|MYR90)}
  foreach line [split [string trimright $text \n] \n] {
    incr number
    if {$number == 1} {
      if {![string match "# Generated *" $line]} {
        fail 2 "$manifest line 1 is not the generated header"
      }
    } elseif {[regexp {^design \S+ units \d+ die( -?\d+){4} core( -?\d+){4}$} $line]} {
      if {$manifest_header ne ""} {
        fail 2 "$manifest line $number: second design line"
      }
      set manifest_header $line
    } elseif {[regexp {^master (\S+) (\d+) (\d+)$} $line -> name width height]} {
      if {[dict exists $manifest_masters $name]} {
        fail 2 "$manifest line $number: master $name twice"
      }
      dict set manifest_masters $name [list $width $height]
    } elseif {[regexp "^row (\\S+) (\\S+) (-?\\d+) (-?\\d+) $orientation_pattern (\\d+) (\\d+)\$" $line \
        -> name site x y orient count spacing]} {
      if {[dict exists $manifest_rows $name]} {
        fail 2 "$manifest line $number: row $name twice"
      }
      dict set manifest_rows $name [list $site $x $y $orient $count $spacing]
    } elseif {[regexp "^(\\S+) (\\S+) (-?\\d+) (-?\\d+) $orientation_pattern\$" $line -> name master x y orient]} {
      # Names are compared as strings, never as Tcl lists, since escaped names carry backslashes.
      if {[string compare $previous $name] >= 0} {
        fail 2 "$manifest line $number: $name is out of order or repeated"
      }
      set previous $name
      dict set manifest_instances $name [list $master $x $y $orient]
    } else {
      fail 2 "$manifest line $number cannot be parsed: [string range $line 0 120]"
    }
  }
  if {$manifest_header eq ""} {
    fail 2 "$manifest has no design line"
  }
  if {[dict size $manifest_instances] == 0} {
    fail 2 "$manifest lists no instances"
  }

  # COMPARE
  set differences {}
  set counts [dict create]
  if {[join $header] ne $manifest_header} {
    differ "other header" "" "[join $header], manifest $manifest_header"
  }

  dict for {name size} $manifest_masters {
    if {[dict exists $masters $name] && [dict get $masters $name] ne $size} {
      differ "other size" "" "master $name [join [dict get $masters $name] x], manifest [join $size x]"
    }
  }

  dict for {name row} $manifest_rows {
    if {![dict exists $rows $name]} {
      differ "missing row" "" "$name [join $row]"
    } elseif {[dict get $rows $name] ne $row} {
      differ "other row" "" "$name [join [dict get $rows $name]], manifest [join $row]"
    }
  }
  dict for {name row} $rows {
    if {![dict exists $manifest_rows $name]} {
      differ "extra row" "" "$name [join $row]"
    }
  }

  dict for {name entry} $manifest_instances {
    lassign $entry master x y orient
    if {![dict exists $instances $name]} {
      differ missing $name "$name $master at $x $y $orient"
      continue
    }
    lassign [dict get $instances $name] db_master db_x db_y db_orient
    if {$db_master ne $master} {
      differ "other master" $name "$name $db_master, manifest $master"
    }
    if {$db_x != $x || $db_y != $y} {
      differ moved $name "$name $db_master at $db_x $db_y, manifest $x $y"
    }
    if {$db_orient ne $orient} {
      differ "other orientation" $name "$name $db_master $db_orient, manifest $orient"
    }
  }
  dict for {name entry} $instances {
    if {![dict exists $manifest_instances $name]} {
      lassign $entry master x y orient
      differ extra $name "$name $master at $x $y $orient"
    }
  }
  set differences [lsort -index 0 $differences]

  # VERDICT
  set total [llength $differences]
  if {$total == 0} {
    puts "PASS manifest $level: [dict size $instances] instances, [dict size $rows] rows"
    exit 0
  }
  foreach difference [lrange $differences 0 19] {
    puts "  [lindex $difference 1]"
  }
  if {$total > 20} {
    puts "  and [expr {$total - 20}] more"
  }
  set summary {}
  dict for {kind count} $counts {
    lappend summary "$count $kind"
  }
  fail 1 "$total [expr {$total == 1 ? "difference" : "differences"}] from $manifest ([join $summary {, }])"
} message]} {
  fail 2 $message
}
