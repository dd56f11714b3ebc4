# MEMORY INPUT DRIVERS
# Every memory address, data, mask and enable pin gets a buffer of its own, placed just outside the pin
# keep-out across from the pin, so that the long wire from the logic ends at a buffer input and the
# memory pin sees a wire of a few microns. Left to repair, the address pins were driven across the band
# and broke the memories' 0.595 ns slew limit. The buffers are not marked dont_touch: hold repair fails
# on a net whose only load is such a cell (RSZ-3009), and the memories' inputs have setup slack that
# no repair would remove them for. Pins held at a constant and the clock are left alone.
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set drivers 0
set driver_report [open $reports_dir/memory_drivers.rpt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $memories} {
    continue
  }
  set box [$inst getBBox]
  set macro_y1 [ord::dbu_to_microns [$box yMin]]
  set macro_y2 [ord::dbu_to_microns [$box yMax]]
  set inst_name [$inst getName]
  set count 0
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp $memory_driver_pins $pin_name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set constant 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
        set constant 1
      }
    }
    if {$constant} {
      continue
    }

    # Across the keep-out from the pin, on whichever edge holds it
    set pin_box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    if {$pin_y - $macro_y1 < $macro_y2 - $pin_y} {
      set y [expr {$macro_y1 - $macro_pin_halo - $row_height}]
    } else {
      set y [expr {$macro_y2 + $macro_pin_halo}]
    }
    set load [get_pins [string map {\\ {}} $inst_name]/$pin_name]
    set name memory_driver_$drivers
    insert_buffer -buffer_cell $memory_driver_cell -load_pins $load -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    incr drivers
    incr count
  }
  puts $driver_report "$inst_name [$master getName] drivers $count"
}
puts $driver_report "total_drivers $drivers"
close $driver_report
if {$drivers == 0} {
  error "memory drivers: no memory pin matched $memory_driver_pins"
}
puts "memory drivers: $drivers"
