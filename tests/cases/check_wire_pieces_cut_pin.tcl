# Bad case for wire_pieces.tcl: the wire of spare_0_low is written again without the vias that land on the
# first of its spare gates' input pins, so that pin is cut off. Sourced after the database is read.
set net [$block findNet spare_0_low]
set target ""
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal] && [string match spare_0_* [[$iterm getInst] getName]]} {
    set target $iterm
    break
  }
}
if {$target eq ""} {
  error "bad case: spare_0_low has no spare input pin"
}
set cut {}
foreach {layer box} [pin_boxes $target] {
  lappend cut $layer $box
}
set decoder [odb::dbWireDecoder]
$decoder begin [$net getWire]
set items {}
set layer ""
set points {}
while {1} {
  set op [$decoder next]
  if {$op == 12} {
    break
  }
  switch -- $op {
    0 {
      if {[llength $points] > 1} {
        lappend items [list path $layer $points]
      }
      set layer [$decoder getLayer]
      set points {}
    }
    4 - 5 {
      lappend points [lrange [$decoder getPoint] 0 1]
    }
    7 {
      lassign [lindex $points end] x y
      set keep 1
      foreach {pin_layer box} $cut {
        if {[on_segment $x $y $box]} {
          set keep 0
        }
      }
      if {$keep} {
        lappend items [list via $layer [list [lindex $points end]] [$decoder getTechVia]]
      }
      set points {}
    }
  }
}
if {[llength $points] > 1} {
  lappend items [list path $layer $points]
}
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
foreach item $items {
  lassign $item kind layer points via
  $encoder newPath $layer ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  if {$kind eq "via"} {
    $encoder addTechVia $via
  }
}
$encoder end
puts "bad case: vias on [[$target getInst] getName]/[[$target getMTerm] getName] removed from spare_0_low"
