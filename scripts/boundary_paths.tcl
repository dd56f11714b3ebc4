# Usage: sta -no_init -exit scripts/boundary_paths.tcl
# Environment: BUILD_DIR (default build), LEVELS_DIR (default BUILD_DIR/signoff, as for flat_timing.tcl), VIEWS_DIR
# (default BUILD_DIR/dsi_bus/views), SDC_DIR (default flow/constraints), WORK_DIR (default
# BUILD_DIR/checks/boundary_paths). FLOW_HOME and PDK_ROOT locate the Liberty files.
# Exit status 1 when a view is optimistic on a boundary path by more than the tolerance, or on a missing file.

set top upa_core
set block dsi_bus
set mode func
set corners {slow fast}
set tolerance 0.030   ;# ns, view slack less flat slack
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set levels_dir [expr {[info exists ::env(LEVELS_DIR)] ? $::env(LEVELS_DIR) : "$build_dir/signoff"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/$block/views"}]
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow/constraints"}]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "$build_dir/checks/boundary_paths"}]

proc fail {message} {
  puts "FAIL boundary_paths: $message"
  exit 1
}

source [file join [file dirname [info script]] stitched_parasitics.tcl]

proc need {file} {
  if {![file exists $file]} {
    fail "missing $file"
  }
  return $file
}

proc full_names {objects} {
  lmap object $objects {get_full_name $object}
}

# ONE TIMING AND CORNER
# The top is timed either with the partition's views, as its sign-off does, or flat with both netlists.
if {[info exists ::env(BOUNDARY_KIND)]} {
  set kind $::env(BOUNDARY_KIND)
  set corner $::env(BOUNDARY_CORNER)
  foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set memory_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set liberty [list [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib]]
  foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_suffix.lib]
  }
  set levels [expr {$kind eq "flat" ? [list $block $top] : [list $top]}]
  if {$kind eq "views"} {
    lappend liberty [need $views_dir/${block}_$corner.lib]
  }
  set parasitics {}
  foreach level $levels {
    need $levels_dir/$level/layout/final.v
    set spef [glob -nocomplain $levels_dir/$level/parasitics/${corner}*.spef]
    if {[llength $spef] != 1} {
      fail "missing $levels_dir/$level/parasitics/${corner}*.spef"
    }
    dict set parasitics $level [lindex $spef 0]
  }
  set sdc [need $sdc_dir/$top.$mode.sdc]

  foreach file $liberty {
    read_liberty $file
  }
  foreach level $levels {
    read_verilog $levels_dir/$level/layout/final.v
  }
  link_design $top
  set copies [get_cells -filter "ref_name == $block" *]
  if {[llength $copies] == 0} {
    fail "no copy of $block in $top"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER [dict get $parasitics $top]] 1]
  read_spef [dict get $parasitics $top]
  if {$kind eq "flat"} {
    foreach copy $copies {
      read_spef -path [get_full_name $copy] [dict get $parasitics $block]
    }
    # Both sides of each net across the partition's edge in one network (scripts/stitched_parasitics.tcl).
    read_stitched_parasitics [dict get $parasitics $top] [dict get $parasitics $block] $block \
      $work_dir/stitched_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc

  # WORST SLACK THROUGH EACH PARTITION PIN
  # Register to register only, so port paths and paths from one copy to another are left out. At an input,
  # where every path through it is of that kind, the slack at the pin (flat, at its loads inside the copy)
  # is the answer. Outputs, and inputs with other paths, take a search of their own: the timer's slack at
  # an output pin is a vertex figure, and behind a hold buffer it read 0.394 ns at a view's u_bus1/up_valid
  # (fast corner, build of 4002e77) where the one path through the pin had 0.260 ns, and flat timing 0.255.
  set copy_pattern "^([join [full_names $copies] |])/"
  set top_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {![regexp $copy_pattern [get_full_name $pin]]} {
      lappend top_clock_pins $pin
    }
  }
  set top_ends {}
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    if {![regexp $copy_pattern [get_full_name $pin]]} {
      lappend top_ends $pin
    }
  }
  set channel [open $work_dir/${kind}_$corner.tsv w]
  set count 0
  set searched 0
  set worst {}
  foreach copy $copies {
    foreach pin [get_pins [get_full_name $copy]/*] {
      set name [get_full_name $pin]
      if {[regexp {/clk$} $name]} {
        continue
      }
      set inside [expr {$kind eq "flat" ? [get_pins -quiet -of_objects [get_nets $name]] : $pin}]
      if {[get_property $pin direction] eq "output"} {
        set way out
        set others [get_fanout -from $pin -flat -endpoints_only]
        set pure 0
      } else {
        set way in
        set others [get_fanin -to $pin -flat -startpoints_only]
        set pure 1
      }
      set top_pins 0
      foreach other $others {
        if {[get_property $other is_port] eq "1" || [regexp $copy_pattern [get_full_name $other]]} {
          set pure 0
        } else {
          incr top_pins
        }
      }
      if {$top_pins == 0} {
        continue
      }
      foreach {check side} {setup max hold min} {
        if {$pure} {
          set slack 1e30
          foreach leaf $inside {
            set slack [expr {min($slack, [get_property $leaf slack_$side])}]
          }
        } else {
          if {$way eq "out"} {
            set ends [find_timing_paths -through $pin -to $top_ends -path_delay $side -group_path_count 1]
          } elseif {$kind eq "views"} {
            set ends [find_timing_paths -from $top_clock_pins -to $pin -path_delay $side -group_path_count 1]
          } else {
            set ends [find_timing_paths -from $top_clock_pins -through $pin -path_delay $side -group_path_count 1]
          }
          incr searched
          set slack [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 1e30}]
        }
        if {abs($slack) > 1e6} {
          continue
        }
        dict lappend worst [list $way $check] [list $slack $pin $pure]
        puts $channel [join [list slack $way $check $name [format %.4f $slack]] \t]
        incr count
      }
    }
  }

  # The paths behind the ten worst of each kind, for the report.
  dict for {group pins} $worst {
    lassign $group way check
    set side [dict get {setup max hold min} $check]
    foreach row [lrange [lsort -real -index 0 $pins] 0 9] {
      lassign $row slack pin pure
      if {$way eq "out"} {
        set through [expr {$pure ? [list -through $pin] : [list -through $pin -to $top_ends]}]
      } elseif {$kind eq "views"} {
        set through [expr {$pure ? [list -to $pin] : [list -from $top_clock_pins -to $pin]}]
      } else {
        set through [expr {$pure ? [list -through $pin] : [list -from $top_clock_pins -through $pin]}]
      }
      set ends [find_timing_paths {*}$through -path_delay $side -group_path_count 1]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        set start [get_full_name [[[$end path] start_path] pin]]
        puts $channel [join [list path $way $check [get_full_name $pin] $start [get_full_name [$end pin]]] \t]
      }
    }
  }
  close $channel
  puts "paths $kind $corner $count ($searched searched)"
  exit 0
}

# BOTH TIMINGS AT EACH CORNER
# Two sessions at a time, the views and the flat top of one corner.
file mkdir $work_dir
set failures {}
set results [dict create]
set paths [dict create]
foreach corner $corners {
  set sessions {}
  foreach kind {views flat} {
    lappend sessions "env BOUNDARY_KIND=$kind BOUNDARY_CORNER=$corner timeout 3600 sta -no_init -no_splash -exit\
      [info script] > $work_dir/${kind}_$corner.log 2>&1"
  }
  catch {exec sh -c "[join $sessions { & }] & wait"}
  foreach kind {views flat} {
    set log [read [set channel [open $work_dir/${kind}_$corner.log]]]
    close $channel
    if {[regexp -line {^FAIL boundary_paths: (.*)$} $log -> message]} {
      fail "$message ($kind at $corner)"
    }
    if {![regexp -line {^paths \S+ \S+ (\d+) } $log -> count] || $count == 0} {
      fail "no boundary path in $kind timing at $corner (see $work_dir/${kind}_$corner.log)"
    }
    set channel [open $work_dir/${kind}_$corner.tsv]
    foreach line [split [string trim [read $channel]] \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "slack"} {
        lassign $fields - way check pin slack
        dict set results [list $corner $way $check] $pin $kind $slack
      } else {
        lassign $fields - way check pin start end
        dict set paths [list $corner $way $check $pin $kind] "$start -> $end"
      }
    }
    close $channel
  }
}

# COMPARISON
# Every boundary pin is compared. The report lists the ten worst of each group in each timing.
set report [open $work_dir/boundary_paths.rpt w]
set summary {}
foreach corner $corners {
  foreach way {out in} {
    foreach check {setup hold} {
      set group [list $corner $way $check]
      set title "[dict get {out "partition to top" in "top to partition"} $way], $check, $corner"
      if {![dict exists $results $group]} {
        lappend failures "no $title path"
        continue
      }
      set rows {}
      set optimism -1e9
      set pessimism 1e9
      dict for {pin timings} [dict get $results $group] {
        if {![dict exists $timings flat]} {
          continue
        }
        if {![dict exists $timings views]} {
          lappend failures "$pin has a $check path flat at $corner but none with the views"
          continue
        }
        set view [dict get $timings views]
        set flat [dict get $timings flat]
        set difference [expr {$view - $flat}]
        set optimism [expr {max($optimism, $difference)}]
        set pessimism [expr {min($pessimism, $difference)}]
        if {$difference > $tolerance} {
          lappend failures [format "%s %s %s %+.3f ns" $check $corner $pin $difference]
        }
        lappend rows [list $pin $view $flat $difference]
      }
      if {[llength $rows] == 0} {
        lappend failures "no $title path in both timings"
        continue
      }
      puts $report "$title: [llength $rows] pins, view less flat [format %+.3f $pessimism] to [format %+.3f $optimism] ns"
      foreach {kind column} {flat 2 views 1} {
        puts $report "  ten worst [expr {$kind eq "flat" ? "flat" : "with the views"}]"
        puts $report [format "    %-22s %8s %8s %8s  %s" pin views flat diff "path ($kind)"]
        foreach row [lrange [lsort -real -index $column $rows] 0 9] {
          lassign $row pin view flat difference
          set path [expr {[dict exists $paths [list {*}$group $pin $kind]] ? [dict get $paths [list {*}$group $pin $kind]] : "-"}]
          puts $report [format "    %-22s %8.3f %8.3f %+8.3f  %s" $pin $view $flat $difference $path]
        }
      }
      puts $report ""
      lappend summary [format "%s %s %s %+.3f" $way $check $corner $optimism]
    }
  }
}
close $report

if {[llength $failures] > 0} {
  puts "FAIL boundary_paths (views optimistic by more than $tolerance ns): [join [lrange $failures 0 9] {; }][expr {[llength $failures] > 10 ? " and [expr {[llength $failures] - 10}] more" : ""}]"
  puts "worst view less flat: [join $summary {, }] ns (see $work_dir/boundary_paths.rpt)"
  exit 1
}
puts "PASS boundary_paths (tolerance $tolerance ns): worst view less flat [join $summary {, }] ns"
