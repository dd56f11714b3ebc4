# Environment: LEVEL, ODB, FLOW_DIR (default flow), SPARE_EDIT (Tcl run on the database first), REPORT.
# Exit status 1 on any miss.
set level $::env(LEVEL)
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
set failures 0

proc fail {message} {
  global level failures
  puts "FAIL spare_check $level: $message"
  incr failures
}

foreach name [list $::env(ODB) $flow_dir/scripts/spare_recipe.tcl] {
  if {![file readable $name]} {
    puts "FAIL spare_check $level: missing $name"
    exit 1
  }
}
source $flow_dir/scripts/spare_recipe.tcl
set spare_reach 150.0
read_db $::env(ODB)
if {[info exists ::env(SPARE_EDIT)]} {
  source $::env(SPARE_EDIT)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# CLUSTERS
set registers {}
set cells 0
set cell_area 0.0
set macro_area 0.0
array unset members
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_(\S+)$} $name -> cluster cell]} {
    lappend members($cluster) [list $cell $inst $area]
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    lappend registers [list $name {*}[centre $inst]]
  }
}
if {![array size members]} {
  puts "FAIL spare_check $level: no spare cluster in $::env(ODB)"
  exit 1
}
if {![llength $registers]} {
  puts "FAIL spare_check $level: no register in $::env(ODB)"
  exit 1
}

# RECIPE AND CONNECTIONS
# Each cluster holds the recipe and one tie cell of each level. Gate inputs and flop data sit on the low
# tie net and flop resets on the high one; gates, diodes and ties are dont_touch and drive nothing.
set spare_cells 0
set spare_area 0.0
set sites {}
foreach cluster [lsort -integer [array names members]] {
  set expected [dict create tielo 1 tiehi 1]
  set kinds [dict create]
  foreach {kind master count} $spare_recipe {
    dict set kinds $kind $master
    for {set index 0} {$index < $count} {incr index} {
      dict set expected $kind$index 1
    }
  }
  set found [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members($cluster) {
    lassign $member cell inst area
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict set found $cell 1
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
          fail "spare_${cluster}_$cell/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
    if {$cell in {tielo tiehi}} {
      if {$master ne "sg13g2_$cell"} {
        fail "spare_${cluster}_$cell is $master"
      }
      continue
    }
    if {![regexp {^([a-z0-9]+?)(\d+)$} $cell -> kind index] || ![dict exists $kinds $kind]} {
      fail "spare_${cluster}_$cell is not in the recipe"
      continue
    }
    if {$master ne [dict get $kinds $kind]} {
      fail "spare_${cluster}_$cell is $master, the recipe gives [dict get $kinds $kind]"
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
      fail "spare_${cluster}_$cell is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$kind ne "flop" && $net_name ne ""} {
          fail "spare_${cluster}_$cell/$pin drives $net_name in the base"
        }
        continue
      }
      if {$kind eq "diode"} {
        set wanted ""
      } else {
        switch -- $pin {
          CLK     { set wanted clock }
          RESET_B { set wanted spare_${cluster}_high }
          SCD - SCE { set wanted scan }
          default { set wanted spare_${cluster}_low }
        }
      }
      if {$wanted eq "clock"} {
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
          fail "spare_${cluster}_$cell/CLK is not on a clock net"
        }
      } elseif {$wanted eq "scan"} {
        if {$net eq "NULL"} {
          fail "spare_${cluster}_$cell/$pin is open"
        }
      } elseif {$net_name ne $wanted} {
        fail "spare_${cluster}_$cell/$pin is on '$net_name', not '$wanted'"
      }
    }
  }
  dict for {cell one} $expected {
    if {![dict exists $found $cell]} {
      fail "cluster $cluster has no spare_${cluster}_$cell"
    }
  }
  set count [llength $members($cluster)]
  lappend sites [list $cluster [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# REACH
# Manhattan distance from each register's centre to the nearest cluster's centre.
set worst 0.0
set worst_register ""
set out_of_reach 0
foreach register $registers {
  lassign $register name x y
  set nearest Inf
  foreach site $sites {
    set distance [expr {abs([lindex $site 1] - $x) + abs([lindex $site 2] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register $name
  }
  if {$nearest > $spare_reach} {
    incr out_of_reach
  }
}
if {$out_of_reach} {
  fail [format "%d registers beyond %.0f um of a cluster, farthest %s at %.1f um" $out_of_reach $spare_reach \
    $worst_register $worst]
}

# FIGURES
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set lines [list \
  "level $level" \
  "database $::env(ODB)" \
  "clusters [array size members]" \
  "spare_cells $spare_cells" \
  [format "spare_area_um2 %.0f" $spare_area] \
  [format "spare_share_of_cells_pct %.1f" [expr {100.0 * $spare_cells / $cells}]] \
  [format "spare_share_of_cell_area_pct %.1f" [expr {100.0 * $spare_area / $cell_area}]] \
  [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  "registers [llength $registers]" \
  [format "farthest_register_um %.1f (%s)" $worst $worst_register]]
if {[info exists ::env(REPORT)]} {
  file mkdir [file dirname $::env(REPORT)]
  set report [open $::env(REPORT) w]
  puts $report [join $lines \n]
  close $report
}
puts [join $lines \n]
if {$failures} {
  puts "FAIL spare_check $level: $failures misses"
  exit 1
}
puts "PASS spare_check $level"
