# CELLS
yosys read_liberty -ignore_miss_func $::env(ECO_LIBERTY)
yosys read_verilog $::env(ECO_CELL_MODELS)
yosys read_verilog $::env(ECO_BOXES)

# NETLISTS
yosys read_verilog $::env(ECO_GOLD)
yosys rename upa_core gold
yosys read_verilog $::env(ECO_GATE)
yosys rename upa_core gate
yosys cd gate
set renames [open $::env(ECO_RENAMES)]
while {[gets $renames line] >= 0} {
  lassign $line old new
  yosys rename $old $new
}
close $renames
yosys cd ..
yosys flatten gold gate
set boxes {}
foreach type $::env(ECO_BOX_TYPES) {
  lappend boxes gold/t:$type gate/t:$type
}
if {[llength $boxes]} {
  yosys expose -evert {*}$boxes
}
yosys select -assert-none gold/t:* gold/t:\$* %d
yosys select -assert-none gate/t:* gate/t:\$* %d

# FUNCTIONAL MODE
# Scan enable is held low, and the scan outputs, which only the base drives from its chains, are not compared.
foreach module {gold gate} {
  yosys cd $module
  foreach port $::env(ECO_TIED_LOW) {
    yosys delete -port w:$port
    yosys connect -set $port 1'b0
  }
  foreach port $::env(ECO_IGNORED) {
    yosys delete -port w:$port
  }
  yosys cd ..
}

# COMPARED POINTS
# Only ports, register states and clock-gate enables keep their names, so that equiv_make pairs nothing else.
yosys rename -hide gold/w:* gold/w:*.IQ gold/w:*.enable %d %d
yosys rename -hide gate/w:* gate/w:*.IQ gate/w:*.enable %d %d
yosys async2sync
yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys equiv_simple -seq 1
yosys equiv_induct
yosys tee -o $::env(ECO_STATUS) equiv_status
