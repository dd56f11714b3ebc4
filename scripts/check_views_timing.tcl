# SETTINGS
set handoff_dir $::env(HANDOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set design upa_core
set model_lib [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$handoff_dir/${design}_$corner.lib"}]
# An empty EARLY_LIB checks a model without an early view, whose late arcs then serve the early figures.
set early_lib [expr {[info exists ::env(EARLY_LIB)] ? $::env(EARLY_LIB) : "[file rootname $model_lib]_early.lib"}]
set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$handoff_dir/check_timing_$corner.rpt"}]
set tolerance 0.005   ;# ns, optimism of any model figure against the derated netlist
set pessimism_bound 0.020   ;# ns, pessimism reported up to this, failed beyond
set clocks {clk spi_sck}

set suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_suffixes {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set kit_libs [list $platform_dir/lib/sg13g2_stdcell_[dict get $suffixes $corner].lib]
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend kit_libs $platform_dir/lib/${memory}_[dict get $memory_suffixes $corner].lib
}
foreach path [concat $kit_libs [list $handoff_dir/dsi_bus_$corner.lib $handoff_dir/$design.v \
    $handoff_dir/${design}_$corner.spef $handoff_dir/${design}_model.sdc $model_lib] \
    [expr {$early_lib eq "" ? {} : [list $early_lib]}]] {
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
# plus hold) over every register that a port reaches, for each capture clock edge and data transition, as
# the model defines its checks. Outputs: the latest and the earliest arrival after each launching clock
# edge, and after each input that reaches the output through logic alone. Every figure is keyed by port,
# figure, clock or input, clock edge and transition.
proc keep_worst {figures_name key value larger} {
  upvar $figures_name figures
  if {![dict exists $figures $key] || ($larger ? $value > [dict get $figures $key] : $value < [dict get $figures $key])} {
    dict set figures $key $value
  }
}

proc output_arrivals {figures_name input} {
  upvar $figures_name figures
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach transition {rise fall} {
      foreach {side clocked through} {max clock_to_output through_late min early_output through_early} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {$input ne ""} {
            if {[regexp "\[v^\]$side check_through \\^" [$path tag]]} {
              keep_worst figures [list $name $through $input - $transition] [$path arrival] [expr {$side eq "max"}]
            }
          } elseif {[regexp "\[v^\]$side (\\S+) (\[v^\]) clk_src" [$path tag] -> clock mark]} {
            set edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set value [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
            keep_worst figures [list $name $clocked $clock $edge $transition] $value [expr {$side eq "max"}]
          }
        }
        $paths finish
      }
    }
  }
}

proc port_figures {} {
  global clocks
  set figures [dict create]
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  sta::worst_slack_cmd max
  foreach port $inputs {
    set name [get_full_name $port]
    foreach clock $clocks {
      # Setup is timed from an input launched on the rising clock edge and hold from one launched on the
      # capture edge itself, because a launch on the other edge moves the hold check by a whole period.
      foreach launch {rise fall} {
        set option [expr {$launch eq "fall" ? "-clock_fall" : ""}]
        set launch_time [[sta::find_clock $clock] time $launch]
        set_input_delay 0 -clock $clock {*}$option $port
        foreach transition {rise fall} {
          foreach {side check} {max setup min hold} {
            if {$side eq "max" && $launch eq "fall"} {
              continue
            }
            foreach path_end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 8] {
              set target [$path_end target_clk_edge]
              if {$target eq "NULL" || [sta::get_name [$path_end target_clk]] ne $clock} {
                continue
              }
              set edge [expr {[$target transition] eq "^" ? "rise" : "fall"}]
              if {$side eq "min" && $edge ne $launch} {
                continue
              }
              set arrival [expr {[$path_end data_arrival_time] - $launch_time}]
              set latency [$path_end target_clk_delay]
              set margin [$path_end margin]
              set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
              keep_worst figures [list $name $check $clock $edge $transition] $value 1
            }
          }
        }
        unset_input_delay -clock $clock {*}$option $port
      }
    }
  }
  sta::worst_slack_cmd max
  output_arrivals figures ""

  # One virtual clock marks the arrivals of each input in turn.
  create_clock -name check_through -period 1000
  foreach port $inputs {
    set_input_delay 0 -clock check_through $port
    sta::worst_slack_cmd max
    output_arrivals figures [get_full_name $port]
    unset_input_delay -clock check_through $port
  }
  delete_clock [get_clocks check_through]
  return $figures
}

# NETLIST
# The block's own timing: its netlist and parasitics with the constraints that the model was written from,
# derates included, less the port delays and loads. It runs in a session of its own, since a module of the
# model's name would be linked in place of the model.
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
    if {![regexp {^\s*(set_input_delay|set_output_delay|set_load)\s} $line]} {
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
# The same figures of the model, placed alone in a wrapper with the block's ports. The early model serves
# the early arrivals and hold checks, the late model the rest.
if {$early_lib eq ""} {
  read_liberty $model_lib
} else {
  read_liberty -max $model_lib
  read_liberty -min $early_lib
}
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
# A model figure is optimistic where it gives a smaller setup or hold, an earlier late arrival or a later
# early one than the netlist.
set channel [open $report_path w]
puts $channel "# $design at $corner: model $model_lib against the derated netlist with parasitics,\
  optimism tolerance $tolerance ns, pessimism bound $pessimism_bound ns"
puts $channel [format "%-22s %-16s %-10s %-4s %-4s %9s %9s %9s" port figure from edge tran netlist model optimism]
set optimistic 0
set pessimistic 0
set missing 0
set untimed 0
set compared 0
set worst_optimism ""
set worst_pessimism ""
foreach key [lsort -unique [concat [dict keys $netlist] [dict keys $model]]] {
  lassign $key port figure from edge transition
  set netlist_ns [expr {[dict exists $netlist $key] ? [sta::time_sta_ui [dict get $netlist $key]] : ""}]
  set model_ns [expr {[dict exists $model $key] ? [sta::time_sta_ui [dict get $model $key]] : ""}]
  set line [format "%-22s %-16s %-10s %-4s %-4s" $port $figure $from $edge $transition]
  # The block's constraints remove the early paths from rst_n (a hold false path), so the model keeps only
  # the late arc there, which the early figure then falls back on.
  if {$netlist_ns eq "" && $figure in {early_output through_early}} {
    incr untimed
    puts $channel [format "%s %9s %9.3f %9s %s" $line - $model_ns - "not timed in the block"]
    continue
  }
  if {$netlist_ns eq "" || $model_ns eq ""} {
    incr missing
    puts $channel [format "%s %9s %9s %9s FAIL only in the %s" $line $netlist_ns $model_ns "" \
      [expr {$netlist_ns eq "" ? "model" : "netlist"}]]
    continue
  }
  incr compared
  set optimism [expr {$figure in {early_output through_early} ? $model_ns - $netlist_ns : $netlist_ns - $model_ns}]
  set verdict ""
  if {$optimism > $tolerance} {
    set verdict "FAIL optimistic"
    incr optimistic
  } elseif {-$optimism > $pessimism_bound} {
    set verdict "FAIL pessimistic"
    incr pessimistic
  }
  if {$worst_optimism eq "" || $optimism > $worst_optimism} {
    set worst_optimism $optimism
    set worst_optimism_key $key
  }
  if {$worst_pessimism eq "" || -$optimism > $worst_pessimism} {
    set worst_pessimism [expr {-$optimism}]
    set worst_pessimism_key $key
  }
  puts $channel [format "%s %9.3f %9.3f %9.3f %s" $line $netlist_ns $model_ns $optimism $verdict]
}
if {$compared} {
  puts $channel [format "# worst optimism %.3f ns (%s), worst pessimism %.3f ns (%s)" $worst_optimism \
    [join $worst_optimism_key { }] $worst_pessimism [join $worst_pessimism_key { }]]
}
close $channel
if {$compared == 0} {
  puts "FAIL no figure of $design compared at $corner"
  exit 1
}
set summary [format "worst optimism %.3f ns, worst pessimism %.3f ns" $worst_optimism $worst_pessimism]
if {$optimistic || $pessimistic || $missing} {
  puts "FAIL [expr {$optimistic + $pessimistic + $missing}] of [expr {$compared + $missing}] model figures at $corner differ\
    from the netlist: $optimistic optimistic by more than $tolerance ns, $pessimistic pessimistic by more than\
    $pessimism_bound ns, $missing on one side only; $summary (see $report_path)"
  foreach line [split [read_text $report_path] \n] {
    if {[string match *FAIL* $line]} {
      puts $line
    }
  }
  exit 1
}
puts "ok   $compared model figures at $corner: $summary, within $tolerance ns optimism and $pessimism_bound ns\
  pessimism; $untimed early figures not timed in the block ($report_path)"
