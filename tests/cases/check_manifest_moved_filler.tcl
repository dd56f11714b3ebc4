# One filler of the partition moves right by one site, in place in the database named by ODB.
read_db $::env(ODB)
set block [ord::get_db_block]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [$inst getName]
  }
}
set filler [$block findInst [lindex [lsort $fillers] 1000]]
lassign [$filler getLocation] x y
set site [[[$filler getMaster] getSite] getWidth]
$filler setLocation [expr {$x + $site}] $y
puts "shifted [$filler getName] from $x $y to [expr {$x + $site}] $y"
write_db $::env(ODB)
