# Removes the one cluster that some register has alone within reach, so the reach check must fail.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
array unset sum
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  lappend sum($cluster) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set sites {}
foreach cluster [array names sum] {
  set x 0.0
  set y 0.0
  foreach point $sum($cluster) {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  lappend sites [list $cluster [expr {$x / [llength $sum($cluster)]}] [expr {$y / [llength $sum($cluster)]}]]
}
set victim ""
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set within {}
  foreach site $sites {
    if {abs([lindex $site 1] - $x) + abs([lindex $site 2] - $y) <= 150.0} {
      lappend within [lindex $site 0]
    }
  }
  if {[llength $within] == 1} {
    set victim [lindex $within 0]
    break
  }
}
if {$victim eq ""} {
  error "no register has a single cluster within reach"
}
puts "removing cluster $victim"
foreach net [$block getNets] {
  if {[string match spare_${victim}_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_${victim}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
