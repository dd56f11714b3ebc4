# SETTINGS
set design $::env(DESIGN)
set level_dir $::env(LEVEL_DIR)
set platform_dir $::env(PLATFORM_DIR)
set reports_dir $level_dir/reports
set flow_sdc $::env(FLOW_DIR)/constraints/$design.flow.sdc
file mkdir $reports_dir

source $platform_dir/rules.tcl
source $::env(FLOW_DIR)/designs/$design/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# VIEWS
set memories {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set lef_files [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
foreach memory $memories {
  lappend lef_files $platform_dir/lef/$memory.lef
}

set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
dict for {corner suffix} $corner_names {
  set liberty_files($corner) [list $platform_dir/lib/sg13g2_stdcell_$suffix.lib]
  foreach memory $memories {
    lappend liberty_files($corner) $platform_dir/lib/${memory}_[dict get $memory_corner_names $corner].lib
  }
}

# Placement sees each partition with an ideal clock, as this level's own registers. From the clock tree on,
# the views of the routed partition give its insertion delay.
set stage $::env(STAGE)
set partition_views [expr {$stage in {floorplan pdn place} ? "abstract" : "views"}]
foreach partition $partitions {
  set view_dir $::env(BUILD_DIR)/$partition/$partition_views
  lappend lef_files $view_dir/$partition.lef
  foreach corner {slow typ fast} {
    lappend liberty_files($corner) $view_dir/${partition}_$corner.lib
  }
}

# Timing repair and reports use the slow and fast corners; a view is written from one corner alone.
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
} else {
  set corners {slow fast}
}

proc read_views {with_lef} {
  global lef_files corners liberty_files
  if {$with_lef} {
    foreach lef $lef_files {
      read_lef $lef
    }
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach liberty $liberty_files($corner) {
      read_liberty -corner $corner $liberty
    }
  }
}

# PORT BUDGET REFERENCE
# Flat timing counts the port budgets from the mean clock arrival over every register, the partitions'
# included, while this level sees each partition as a macro. The level's SDC calls port_references
# where the flow has defined it, and sign-off keeps at_mean_arrival.
proc partition_clock_figures {path} {
  if {[catch {open $path r} channel]} {
    error "port reference: can't read $path, which the partition's views stage writes ($channel)"
  }
  set figures [dict create]
  set tables [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\d+)\s+([0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> port count slew mean]} {
      close $channel
      error "port reference: unparsed line in $path: $line"
    }
    dict set figures $port count $count
    dict lappend tables $port [list $slew $mean]
  }
  close $channel
  dict for {port table} $tables {
    dict set figures $port table $table
  }
  if {![dict size $figures]} {
    error "port reference: $path gives no clock port"
  }
  return $figures
}

# Linear in the clock slew between the measured points, and along the end segments beyond them.
proc insertion_at_slew {table slew} {
  set table [lsort -real -index 0 $table]
  if {[llength $table] < 2} {
    error "port reference: an insertion table needs two clock slews"
  }
  set index 1
  while {$index < [llength $table] - 1 && $slew > [lindex $table $index 0]} {
    incr index
  }
  lassign [lindex $table [expr {$index - 1}]] slew0 mean0
  lassign [lindex $table $index] slew1 mean1
  return [expr {$mean0 + ($mean1 - $mean0) * ($slew - $slew0) / ($slew1 - $slew0)}]
}

# The pin of this level's clock network, register or tree cell, whose rising arrival is nearest the
# target at every corner.
proc nearest_clock_pin {name pins targets} {
  set candidates [dict keys $pins]
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend candidates [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set ranked {}
  foreach pin [lsort -unique $candidates] {
    if {$pin in {"" NULL}} {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name] || [dict size [dict get $rising $name]] != [dict size $targets]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $targets $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin $rising]
  }
  if {![llength $ranked]} {
    error "port reference: $name reaches no pin of this level upright"
  }
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  set ::clock_arrival::chosen($name,[lindex $best 1]) [lindex $best 2]
  return $best
}

# Each partition's registers enter the mean at the arrival on the instance's clock pin plus their mean
# insertion, which its view session measured at several clock slews, taken at the pin's own slew. The
# reference is then the pin of this level's clock network, register or tree cell, whose rising arrival is
# nearest the flat mean at every corner. The flat mean can lie before every register of this level (0.1 ns
# before the earliest at the slow corner in release 1.1), and then only a tree cell's input meets it.
proc at_flat_mean_arrival {clock} {
  global partitions partition_views reports_dir stage
  lassign [::clock_arrival::measure $clock] name pins means
  set report [open $reports_dir/${stage}_port_reference.rpt w]
  if {![dict size $means]} {
    puts $report "$name: no clock tree yet, so no reference pin"
    close $report
    return [list -clock $name]
  }

  # top registers
  set counts [dict create]
  set sums [dict create]
  dict for {corner mean} $means {
    dict set counts $corner [dict size $pins]
    dict set sums $corner [expr {$mean * [dict size $pins]}]
  }

  # partition registers
  set partition_lines {}
  foreach partition $partitions {
    set files [dict create]
    dict for {corner mean} $means {
      dict set files $corner [partition_clock_figures \
        $::env(BUILD_DIR)/$partition/$partition_views/${partition}_${corner}_clocks.txt]
    }
    foreach cell [get_cells -filter "ref_name == $partition" *] {
      foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
        set vertex [lindex [$pin vertices] 0]
        set arrivals [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $arrivals $name]} {
          continue
        }
        set port [lindex [split [get_full_name $pin] /] end]
        dict for {corner mean} $means {
          set figures [dict get $files $corner]
          if {![dict exists $figures $port]} {
            error "port reference: the $corner clock file of $partition has no line for $port"
          }
          if {![dict exists $arrivals $name $corner]} {
            error "port reference: no $name arrival at [get_full_name $pin] at $corner"
          }
          set count [dict get $figures $port count]
          set slew [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 6]
          if {![string is double -strict $slew]} {
            error "port reference: no slew at [get_full_name $pin] at $corner"
          }
          set insertion [insertion_at_slew [dict get $figures $port table] $slew]
          set arrival [dict get $arrivals $name $corner]
          dict incr counts $corner $count
          dict set sums $corner [expr {[dict get $sums $corner] + $count * ($arrival + $insertion * 1e-9)}]
          lappend partition_lines [format "%-12s %-6s %9d %10.3f %7.3f %12.3f" [get_full_name $pin] $corner $count \
            [expr {$arrival * 1e9}] $slew $insertion]
        }
      }
    }
  }
  set flat [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]

  lassign [nearest_clock_pin $name $pins $flat] off label pin rising

  # report
  puts $report "clock $name, reference pin $label, at most [format %.3f [expr {$off * 1e9}]] ns from the flat mean"
  puts $report ""
  puts $report "corner  top_registers  top_mean_ns  all_registers  flat_mean_ns  reference_ns"
  dict for {corner mean} $means {
    puts $report [format "%-7s %13d %12.3f %14d %13.3f %13.3f" $corner [dict size $pins] [expr {$mean * 1e9}] \
      [dict get $counts $corner] [expr {[dict get $flat $corner] * 1e9}] [expr {[dict get $rising $name $corner] * 1e9}]]
  }
  puts $report ""
  puts $report "pin          corner registers arrival_ns slew_ns insertion_ns"
  puts $report [join $partition_lines \n]
  close $report
  puts "port reference for $name: $label, [join [dict values [dict map {corner time} $flat {
    format "%s flat mean %.3f ns" $corner [expr {$time * 1e9}]}]] {, }]"
  return [list -clock $name -reference_pin $pin]
}

# Sign-off times this level with the partitions' views, so it counts the budgets from this level's own
# registers, and flat timing from every register. Hold at an input is timed from the earlier of the two
# references and hold at an output from the later one. OpenSTA keeps one reference pin for a port and
# clock edge, so the setup budgets are widened instead by the largest gap between the references over the
# corners. Where neither pin is the earlier at every corner, the pin nearest the earlier (or later)
# arrival at each corner stands in.
proc port_references {clock} {
  global reports_dir stage
  set own [at_mean_arrival $clock]
  set flat [at_flat_mean_arrival $clock]
  if {[llength $own] < 4} {
    return [list $own $own 0.0]
  }

  # early and late pins
  set name [lindex $own 1]
  set own_pin [lindex $own 3]
  set flat_pin [lindex $flat 3]
  set own_times [dict get [::clock_arrival::at_vertex [lindex [$own_pin vertices] 0] rise 1] $name]
  set flat_times [dict get [::clock_arrival::at_vertex [lindex [$flat_pin vertices] 0] rise 1] $name]
  set early_targets [dict map {corner time} $own_times {expr {min($time, [dict get $flat_times $corner])}}]
  set late_targets [dict map {corner time} $own_times {expr {max($time, [dict get $flat_times $corner])}}]
  set flat_first 1
  set own_first 1
  dict for {corner time} $own_times {
    if {[dict get $flat_times $corner] > $time} {
      set flat_first 0
    }
    if {[dict get $flat_times $corner] < $time} {
      set own_first 0
    }
  }
  if {$flat_first} {
    set early_pin $flat_pin
    set late_pin $own_pin
  } elseif {$own_first} {
    set early_pin $own_pin
    set late_pin $flat_pin
  } else {
    lassign [::clock_arrival::measure $name] name pins
    set early_pin [lindex [nearest_clock_pin $name $pins $early_targets] 2]
    set late_pin [lindex [nearest_clock_pin $name $pins $late_targets] 2]
  }

  # setup gap
  # Setup paths count a port delay from the reference's late arrival, which moves away from the mean
  # along the tree, so the gap is taken between late arrivals.
  set times [dict create]
  foreach {label pin} [list own $own_pin flat $flat_pin early $early_pin late $late_pin] {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
      lassign $key arrival_clock corner edge
      if {$arrival_clock eq $name && $edge eq "rise"} {
        dict set times $corner $label $time
      }
    }
  }
  set gap 0.0
  dict for {corner arrivals} $times {
    set own_time [dict get $arrivals own]
    set flat_time [dict get $arrivals flat]
    set gap [expr {max($gap, max($own_time, $flat_time) - [dict get $arrivals early],
      [dict get $arrivals late] - min($own_time, $flat_time))}]
  }

  # report
  set early_times [dict get [::clock_arrival::at_vertex [lindex [$early_pin vertices] 0] rise 1] $name]
  set late_times [dict get [::clock_arrival::at_vertex [lindex [$late_pin vertices] 0] rise 1] $name]
  set report [open $reports_dir/${stage}_port_reference.rpt a]
  puts $report ""
  puts $report "own mean reference pin [get_full_name $own_pin]"
  puts $report "early reference pin [get_full_name $early_pin], for inputs"
  puts $report "late reference pin [get_full_name $late_pin], for outputs"
  puts $report "setup budgets widened by [format %.3f [expr {$gap * 1e9}]] ns"
  puts $report ""
  puts $report "corner  own_reference_ns  flat_reference_ns  early_ns  late_ns"
  dict for {corner time} $own_times {
    puts $report [format "%-7s %16.3f %18.3f %9.3f %8.3f" $corner [expr {$time * 1e9}] \
      [expr {[dict get $flat_times $corner] * 1e9}] [expr {[dict get $early_times $corner] * 1e9}] \
      [expr {[dict get $late_times $corner] * 1e9}]]
  }
  close $report
  puts "port references for $name: early [get_full_name $early_pin], late [get_full_name $late_pin]"
  return [list [list -clock $name -reference_pin $early_pin] [list -clock $name -reference_pin $late_pin] \
    [sta::time_sta_ui $gap]]
}
