source $::env(FLOW_DIR)/scripts/spare_recipe.tcl

# Every register must lie within spare_reach of a cluster's centre. Clusters are sited against a smaller
# radius, since legalization still moves their cells and the registers.
set spare_reach 150.0
set spare_site_reach 140.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# REGISTERS
# Flops carry a scan input by now, since scan replacement runs at the floorplan.
set spare_registers {}
set spare_host {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend spare_registers [list $x $y]
  foreach pattern $spare_host_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend spare_host [list $x $y]
      break
    }
  }
}
if {![llength $spare_registers]} {
  error "spares: no registers found"
}
if {![llength $spare_host]} {
  error "spares: no register matches spare_host_registers ($spare_host_registers)"
}

# COVERING CLUSTERS
# Diamonds of one reach tile the plane when their centres sit on a checkerboard of that pitch, so the
# covering clusters start from such a lattice, at the offset that leaves the fewest diamonds holding a
# register. Each goes to the register nearest its lattice point, which lies where cells can be placed.
proc spare_lattice {points reach offset_x offset_y} {
  set cells [dict create]
  foreach point $points {
    lassign $point x y
    set u [expr {($x - $offset_x + $y - $offset_y) / (2.0 * $reach)}]
    set v [expr {($x - $offset_x - $y + $offset_y) / (2.0 * $reach)}]
    set key [expr {round($u)}],[expr {round($v)}]
    dict lappend cells $key $point
  }
  return $cells
}

set best_cells ""
set steps 6
for {set i 0} {$i < $steps} {incr i} {
  for {set j 0} {$j < $steps} {incr j} {
    set cells [spare_lattice $spare_registers $spare_site_reach \
      [expr {2.0 * $spare_site_reach * $i / $steps}] [expr {2.0 * $spare_site_reach * $j / $steps}]]
    if {$best_cells eq "" || [dict size $cells] < [dict size $best_cells]} {
      set best_cells $cells
      set best_offset [list [expr {2.0 * $spare_site_reach * $i / $steps}] [expr {2.0 * $spare_site_reach * $j / $steps}]]
    }
  }
}
lassign $best_offset offset_x offset_y
set spare_sites {}
foreach key [lsort [dict keys $best_cells]] {
  lassign [split $key ,] u v
  set lx [expr {$offset_x + $spare_site_reach * ($u + $v)}]
  set ly [expr {$offset_y + $spare_site_reach * ($u - $v)}]
  set nearest ""
  set nearest_distance Inf
  foreach point [dict get $best_cells $key] {
    set distance [expr {abs([lindex $point 0] - $lx) + abs([lindex $point 1] - $ly)}]
    if {$distance < $nearest_distance} {
      set nearest $point
      set nearest_distance $distance
    }
  }
  lappend spare_sites [list {*}$nearest cover]
}

# Moving a site onto a register leaves some registers out of reach. They are covered greedily, each new
# site on the uncovered register that brings the most others within reach.
proc spare_uncovered {points sites reach} {
  set left {}
  foreach point $points {
    lassign $point x y
    set reached 0
    foreach site $sites {
      if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $reach} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend left $point
    }
  }
  return $left
}

proc spare_best_site {left reach} {
  set best ""
  set best_gain -1
  foreach point $left {
    set gain 0
    foreach other $left {
      if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) <= $reach} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $point
      set best_gain $gain
    }
  }
  return $best
}

set left [spare_uncovered $spare_registers $spare_sites $spare_site_reach]
while {[llength $left]} {
  set best [spare_best_site $left $spare_site_reach]
  lappend spare_sites [list {*}$best cover]
  set left [spare_uncovered $left [list $best] $spare_site_reach]
}
set cover_count [llength $spare_sites]

# CLUSTERS BESIDE THE HOST-VISIBLE REGISTERS
# Late changes fall most often in the registers that the host reads and writes, so half again as many
# clusters are spread over them by k-means, each then moved onto its nearest such register.
set host_count [expr {($cover_count + 1) / 2}]
set host_count [expr {min($host_count, [llength $spare_host])}]
set host_sorted [lsort -real -index 0 [lsort -real -index 1 $spare_host]]
set centres {}
for {set index 0} {$index < $host_count} {incr index} {
  lappend centres [lindex $host_sorted [expr {($index * [llength $host_sorted]) / $host_count}]]
}
for {set round 0} {$round < 20} {incr round} {
  array unset member_sum
  array unset member_count
  foreach point $spare_host {
    lassign $point x y
    set nearest 0
    set nearest_distance Inf
    set index 0
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    incr member_count($nearest)
    if {![info exists member_sum($nearest)]} {
      set member_sum($nearest) {0.0 0.0}
    }
    lassign $member_sum($nearest) sx sy
    set member_sum($nearest) [list [expr {$sx + $x}] [expr {$sy + $y}]]
  }
  set moved {}
  set index 0
  foreach centre $centres {
    if {[info exists member_count($index)]} {
      lassign $member_sum($index) sx sy
      set centre [list [expr {$sx / $member_count($index)}] [expr {$sy / $member_count($index)}]]
    }
    lappend moved $centre
    incr index
  }
  set centres $moved
}
foreach centre $centres {
  lassign $centre cx cy
  set nearest ""
  set nearest_distance Inf
  foreach point $spare_host {
    set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    if {$distance < $nearest_distance} {
      set nearest $point
      set nearest_distance $distance
    }
  }
  lappend spare_sites [list {*}$nearest host]
}

# CELLS
# A cluster's cells start in a compact block of rows around its site; detailed placement legalizes them
# with everything else, padding included. Gate inputs and the flops' data are tied low and the flops'
# reset high, each through the cluster's own tie cell, which the tie repair leaves alone because the
# cells and nets are dont_touch. The kit has no cell with both levels, so a cluster has two tie cells.
proc spare_cluster {cluster cx cy} {
  global spare_recipe spare_clock_port
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set clock_net [[$block findBTerm $spare_clock_port] getNet]
  if {$clock_net eq "NULL"} {
    error "spares: clock port $spare_clock_port has no net"
  }
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set high [odb::dbNet_create $block spare_${cluster}_high]
  set members {}
  set untouchable {}
  foreach {tie pin net} [list tielo L_LO $low tiehi L_HI $high] {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$tie] spare_${cluster}_$tie]
    [$inst findITerm $pin] connect $net
    lappend untouchable $inst
    lappend members $inst
  }
  foreach {kind master_name count} $spare_recipe {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_$kind$index]
      # Diodes stay unconnected until a change needs one.
      foreach iterm [expr {$kind eq "diode" ? {} : [$inst getITerms]}] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock_net }
          RESET_B { $iterm connect $high }
          SCD - SCE {}
          default { $iterm connect $low }
        }
      }
      # A flop's output gets a net of its own, which the scan chain continues from.
      if {$kind eq "flop"} {
        [$inst findITerm Q] connect [odb::dbNet_create $block spare_${cluster}_$kind${index}_q]
      } else {
        lappend untouchable $inst
      }
      lappend members $inst
    }
  }
  lappend untouchable $low $high

  # rows of about 24 um, centred on the site
  set row_width [expr {round(24.0 * $dbu)}]
  set x0 [expr {round($cx * $dbu) - $row_width / 2}]
  set y0 [expr {(round($cy * $dbu) / $row_height - 2) * $row_height}]
  set x0 [expr {max([$core xMin], min($x0, [$core xMax] - $row_width))}]
  set y0 [expr {max([$core yMin], min($y0, [$core yMax] - 5 * $row_height))}]
  set x $x0
  set y $y0
  set area 0.0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $row_width} {
      set x $x0
      incr y $row_height
    }
    $inst setLocation [expr {($x / $site_width) * $site_width}] $y
    $inst setPlacementStatus PLACED
    incr x [expr {$width + 2 * $site_width}]
    set area [expr {$area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  }

  # Supplies are joined before the cells become dont_touch, since global_connect skips such cells.
  global_connect
  foreach object $untouchable {
    $object setDoNotTouch 1
  }
  return [list [llength $members] $area]
}

set spare_report [open $reports_dir/spares.rpt w]
set spare_cluster_count 0
set spare_cells 0
set spare_area 0.0
foreach site $spare_sites {
  lassign $site cx cy purpose
  lassign [spare_cluster $spare_cluster_count $cx $cy] count area
  incr spare_cells $count
  set spare_area [expr {$spare_area + $area}]
  puts $spare_report [format "cluster %3d  %-5s  site %8.2f %8.2f  cells %d" $spare_cluster_count $purpose $cx $cy $count]
  incr spare_cluster_count
}
close $spare_report

# REACH AFTER PLACEMENT
# Legalization moves registers and clusters, by 16 um in one case beside a memory. Once the level is
# placed, each register still beyond spare_placed_reach of a cluster's centre gets a cluster at its own
# place, sited greedily as above. Only the new cells are legalized, and each new flop joins the scan chain
# just ahead of its nearest register. The margin to spare_reach is for the later legalizations of repaired
# cells.
set spare_placed_reach 145.0
proc spare_cover_placed {} {
  global spare_placed_reach spare_site_reach spare_cluster_count spare_cells spare_area reports_dir spare_clock_port
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers {}
  array unset cluster_points
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      lappend cluster_points($cluster) $point
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      lappend registers [list {*}$point $inst]
    }
  }
  set centres {}
  foreach cluster [array names cluster_points] {
    set sx 0.0
    set sy 0.0
    foreach point $cluster_points($cluster) {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set count [llength $cluster_points($cluster)]
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
  set left [spare_uncovered $registers $centres $spare_placed_reach]
  set report [open $reports_dir/spares.rpt a]
  puts $report "registers beyond $spare_placed_reach um once placed: [llength $left]"
  set new_cells {}
  set added 0
  while {[llength $left]} {
    set best [spare_best_site $left $spare_site_reach]
    lassign $best cx cy
    set cluster $spare_cluster_count
    lassign [spare_cluster $cluster $cx $cy] count area
    incr spare_cells $count
    set spare_area [expr {$spare_area + $area}]
    puts $report [format "cluster %3d  reach  site %8.2f %8.2f  cells %d" $cluster $cx $cy $count]
    incr spare_cluster_count
    incr added
    set left [spare_uncovered $left [list $best] $spare_site_reach]

    # scan: each flop goes in ahead of its nearest register on the same clock, not inverted, whose enable
    # net it shares
    if {![info exists chain_registers]} {
      set chain_registers {}
      foreach register $registers {
        set other [lindex $register 2]
        if {[[$other findITerm SCD] getNet] eq "NULL"} {
          continue
        }
        lassign [scan_clock_root [$other findITerm CLK]] root inverted
        if {$root eq $spare_clock_port && !$inverted} {
          lappend chain_registers $register
        }
      }
    }
    set taken {}
    foreach inst [$block getInsts] {
      if {![string match spare_${cluster}_* [$inst getName]]} {
        continue
      }
      lappend new_cells $inst
      if {[$inst findITerm SCD] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] fx fy
      set nearest ""
      set nearest_distance Inf
      foreach register $chain_registers {
        set other [lindex $register 2]
        if {$other in $taken} {
          continue
        }
        set distance [expr {abs([lindex $register 0] * $dbu - $fx) + abs([lindex $register 1] * $dbu - $fy)}]
        if {$distance < $nearest_distance} {
          set nearest $other
          set nearest_distance $distance
        }
      }
      lappend taken $nearest
      set scan_in [$nearest findITerm SCD]
      set chain_net [$scan_in getNet]
      $scan_in disconnect
      [$inst findITerm SCD] connect $chain_net
      $scan_in connect [[$inst findITerm Q] getNet]
      [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
      puts $report "  [$inst getName] ahead of [$nearest getName]"
    }
  }
  puts $report "clusters $spare_cluster_count (added once placed $added)"
  puts $report "spare_cells $spare_cells"
  puts $report "spare_area_um2 [format %.0f $spare_area]"
  close $report
  if {$added} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  puts [exec cat $reports_dir/spares.rpt]
}
puts "spare clusters: $spare_cluster_count ($cover_count covering), registers [llength $spare_registers], host-visible [llength $spare_host]"

# The tie nets keep every load through repair; a change there means the tie repair or a removal reached them.
proc check_spare_ties {} {
  global spare_tie_loads
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^spare_\d+_(low|high)$} $name]} {
      continue
    }
    set loads [llength [$net getITerms]]
    if {[info exists spare_tie_loads($name)] && $spare_tie_loads($name) != $loads} {
      error "spares: $name has $loads pins, $spare_tie_loads($name) when created"
    }
    set spare_tie_loads($name) $loads
  }
}
check_spare_ties
