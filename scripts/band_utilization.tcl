# Usage: ODB=FILE openroad -no_init -exit scripts/band_utilization.tcl
# Utilization of the top's band: standard cells (fillers and decaps counted apart) over the core
# area that partitions and memories with their keep-outs leave free. Exit status 1 on a missing database
# or a band with no free area.

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL band_utilization: no database (ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

# FREE AREA
# Rows are cut around macros and partitions, so the rows' area is the free area.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# CELLS
set cell_area 0.0
set filler_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isFiller] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    set filler_area [expr {$filler_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$row_area <= 0} {
  puts "FAIL band_utilization: no rows in $::env(ODB)"
  exit 1
}

set core [$block getCoreArea]
puts [format "core_um %.2f x %.2f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "free_row_area_um2 %.0f" $row_area]
puts [format "cells %d" $cells]
puts [format "cell_area_um2 %.0f" $cell_area]
puts [format "filler_area_um2 %.0f" $filler_area]
puts [format "band_utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]]
