# One scan flop in the middle of the partition has its scan enable tied low, so its chain still traces
# but no longer shifts.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
# From the 1001st flop by name on, the first whose scan input and data input are different nets: where the
# stitch made a flop's scan predecessor its data source too, the flop shifts alike with its enable low.
set victim ""
foreach flop [lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] 1000 end] {
  if {[[$flop findITerm D] getNet] ne [[$flop findITerm SCD] getNet]} {
    set victim $flop
    break
  }
}
if {$victim eq ""} {
  error "no scan flop with different scan and data inputs"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_cut_tie]
set net [odb::dbNet_create $block scan_cut_low]
[$tie findITerm L_LO] connect $net
[$victim findITerm SCE] disconnect
[$victim findITerm SCE] connect $net
puts "tied SCE of [$victim getName] low"
