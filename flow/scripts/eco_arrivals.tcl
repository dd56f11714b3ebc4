# Slow-corner arrival at every net of the base's final database, for the ECO's logic step.
#
# The logic step taps base nets by their function. A tap on a net that arrives late puts the patch's
# stages after the base's own path, so the logic step only taps nets that arrive early enough (see
# eco_patch.py --latest). Arrivals are those of the flow's final timing: routed parasitics of the slow
# corner, propagated clocks. Writes ECO_ARRIVALS: one line 'net arrival_ns' for each net with a driver.
source $::env(FLOW_DIR)/scripts/setup.tcl

read_db $level_dir/6_final.odb
read_views 0
source $::env(FLOW_DIR)/scripts/corner_rc.tcl
read_spef -corner slow $level_dir/6_final_slow.spef
set ::clock_tree_built 1
read_sdc $flow_sdc

set block [ord::get_db_block]
set lines {}
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && [string is double $value] && ($latest eq "" || $value > $latest)} {
        set latest $value
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set port [get_ports -quiet [$bterm getName]]
    foreach property {arrival_max_rise arrival_max_fall} {
      if {$port ne "" && ![catch {get_property $port $property} value] && [string is double -strict $value]
          && ($latest eq "" || $value > $latest)} {
        set latest $value
      }
    }
  }
  if {$latest ne "" && $latest < 1e20 && $latest > -1e20} {
    lappend lines "[$net getName] [format %.3f $latest]"
    incr count
  }
}
if {$count == 0} {
  error "eco_arrivals: no net has an arrival"
}
set handle [open $::env(ECO_ARRIVALS) w]
puts $handle [join $lines \n]
close $handle
puts "eco_arrivals: $count nets, written to $::env(ECO_ARRIVALS)"
