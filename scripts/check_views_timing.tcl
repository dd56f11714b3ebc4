# SETTINGS
set handoff_dir $::env(HANDOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set design upa_core
set model_lib [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$handoff_dir/${design}_$corner.lib"}]
set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$handoff_dir/check_timing_$corner.rpt"}]
set tolerance 0.010   ;# ns, setup, hold and clock-to-output of the model against the netlist
set clocks {clk spi_sck}

set suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set kit_libs [list $platform_dir/lib/sg13g2_stdcell_[dict get $suffixes $corner].lib]
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend kit_libs $platform_dir/lib/${memory}_[dict get $memory_suffixes $corner].lib
}
foreach path [concat $kit_libs [list $handoff_dir/dsi_bus_$corner.lib $handoff_dir/$design.v \
    $handoff_dir/${design}_$corner.spef $handoff_dir/${design}_model.sdc $model_lib]] {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# PORT FIGURES
# Inputs: the worst setup (arrival less capture latency plus setup) and hold (capture latency less arrival
# plus hold) over every register that a port reaches, for each capture clock and edge, as the model
# defines its checks. Outputs: the latest and the earliest arrival after the launching clock edge.
proc port_figures {} {
  global clocks
  set figures [dict create]
  sta::worst_slack_cmd max
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in $clocks} {
      continue
    }
    foreach clock $clocks {
      set_input_delay 0 -clock $clock $port
      foreach {side check} {max setup min hold} {
        foreach path_end [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 8] {
          set edge [$path_end target_clk_edge]
          if {$edge eq "NULL" || [sta::get_name [$path_end target_clk]] ne $clock} {
            continue
          }
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
          set key [list $name $check $clock [$edge transition]]
          if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
            dict set figures $key $value
          }
        }
      }
      unset_input_delay -clock $clock $port
    }
  }
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach transition {rise fall} {
      foreach {side figure} {max clock_to_output min early_output} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp "\[v^\]$side (\\S+) (\[v^\]) clk_src" [$path tag] -> clock mark]} {
            continue
          }
          set value [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
          set key [list $name $figure $clock $mark]
          if {![dict exists $figures $key] || ($side eq "max" ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
            dict set figures $key $value
          }
        }
        $paths finish
      }
    }
  }
  return $figures
}

# NETLIST
# The block's own timing: its netlist and parasitics with the constraints that the model was written from,
# less the port delays, loads and derates that the model leaves out. It runs in a session of its own,
# since a module of the model's name would be linked in place of the model.
set figures_path [file rootname $report_path].netlist
if {![info exists ::env(PART)]} {
  file delete $figures_path
  set ::env(PART) netlist
  if {[catch {exec sta -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message]} {
    puts "FAIL netlist session: $message"
    exit 1
  }
  if {![file exists $figures_path]} {
    puts "FAIL the netlist session wrote no figures"
    exit 1
  }
  set netlist [read_text $figures_path]
} else {
  foreach lib $kit_libs {
    read_liberty $lib
  }
  read_liberty $handoff_dir/dsi_bus_$corner.lib
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/${design}_$corner.spef
  set kept {}
  foreach line [split [read_text $handoff_dir/${design}_model.sdc] \n] {
    if {![regexp {^\s*(set_input_delay|set_output_delay|set_timing_derate|set_load)\s} $line]} {
      lappend kept $line
    }
  }
  set reference_sdc [file rootname $report_path].sdc
  set channel [open $reference_sdc w]
  puts $channel [join $kept \n]
  close $channel
  read_sdc $reference_sdc
  set_propagated_clock [all_clocks]
  set channel [open $figures_path w]
  puts $channel [port_figures]
  close $channel
  exit
}

# MODEL
# The same figures of the model, placed alone in a wrapper with the block's ports.
read_liberty $model_lib
set port_names {}
set declarations {}
set in_module 0
foreach line [split [read_text $handoff_dir/$design.v] \n] {
  if {[regexp "^module $design\\s*\\(" $line]} {
    set in_module 1
  } elseif {$in_module && [regexp {^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*(\S+)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range $name;"
    lappend port_names $name
  } elseif {$in_module && [regexp {^\s*wire\s} $line]} {
    break
  }
}
if {![llength $port_names]} {
  puts "FAIL no ports of $design in $handoff_dir/$design.v"
  exit 1
}
set connections [lmap name $port_names {string cat . $name ( $name )}]
set port_list [join $port_names {, }]
set wrapper [file rootname $report_path]_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ($port_list);"
puts $channel [join $declarations \n]
puts $channel "  $design u_core ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_wrapper
foreach clock $clocks {
  create_clock -name $clock -period 100 [get_ports $clock]
}
set_propagated_clock [all_clocks]
set model [port_figures]

# COMPARISON
set channel [open $report_path w]
puts $channel "# $design at $corner: model $model_lib against the netlist with parasitics, tolerance $tolerance ns"
puts $channel [format "%-22s %-16s %-8s %-4s %9s %9s %8s" port figure clock edge netlist model diff]
set failures 0
set missing 0
set compared 0
# The model holds the late clock-to-output alone, so the early one is listed from the netlist and not
# compared.
foreach key [lsort -unique [concat [dict keys $netlist] [dict keys $model]]] {
  lassign $key port figure clock edge
  if {$figure eq "early_output"} {
    if {[dict exists $netlist $key]} {
      puts $channel [format "%-22s %-16s %-8s %-4s %9.3f %9s %8s" $port $figure $clock $edge \
        [sta::time_sta_ui [dict get $netlist $key]] - -]
    }
    continue
  }
  set netlist_ns [expr {[dict exists $netlist $key] ? [sta::time_sta_ui [dict get $netlist $key]] : ""}]
  set model_ns [expr {[dict exists $model $key] ? [sta::time_sta_ui [dict get $model $key]] : ""}]
  if {$netlist_ns eq "" || $model_ns eq ""} {
    set verdict "FAIL only in [expr {$netlist_ns eq "" ? "model" : "netlist"}]"
    incr failures
    incr missing
    puts $channel [format "%-22s %-16s %-8s %-4s %9s %9s %8s %s" $port $figure $clock $edge $netlist_ns $model_ns "" $verdict]
    continue
  }
  incr compared
  set diff [expr {$model_ns - $netlist_ns}]
  set verdict ""
  if {abs($diff) > $tolerance} {
    set verdict FAIL
    incr failures
  }
  puts $channel [format "%-22s %-16s %-8s %-4s %9.3f %9.3f %8.3f %s" $port $figure $clock $edge $netlist_ns $model_ns $diff $verdict]
}
close $channel
if {$compared == 0} {
  puts "FAIL no figure of $design compared at $corner"
  exit 1
}
if {$failures} {
  puts "FAIL $failures of [expr {$compared + $missing}] model figures at $corner differ from the netlist by more than $tolerance ns (see $report_path)"
  foreach line [split [read_text $report_path] \n] {
    if {[string match *FAIL* $line]} {
      puts $line
    }
  }
  exit 1
}
puts "ok   $compared model figures at $corner within $tolerance ns of the netlist ($report_path)"
