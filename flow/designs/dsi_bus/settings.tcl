# PARTITIONS
set partitions {}

# OUTLINE
# The core holds the measured cell and memory area at 56% utilization. The width plus the 16.8 um channel
# at the top is 19 strap pitches, so every copy lands on the top's straps, and the height is rounded up to
# the reserved-track period.
set measured_area 478727   ;# um2, cells after scan replacement plus memories, floorplan report of the frozen RTL
set utilization 0.56
set die_width 940.80
set core_margin {4.80 7.56}
set core_height [expr {$measured_area / $utilization / ($die_width - 2 * [lindex $core_margin 0])}]
set die_height [format %.2f [expr {ceil(($core_height + 2 * [lindex $core_margin 1]) / 1.68) * 1.68}]]
# The spare clusters add about 3.5 points at placement.
set utilization_target {50 66}

# MACROS
# master  corner  orientation (pins are on the bottom edge in R0, so MX faces them north)
set macro_placement {
  RM_IHPSG13_1P_512x32_c2_bm_bist south_west MX
  RM_IHPSG13_1P_256x32_c2_bm_bist south_east MX
}
set macro_halo 10.0
set macro_pin_halo 15.0
set channel_max_width 150.0
set channel_density 60

# PINS
# edge  pattern  order along the edge, west to east
set pin_groups {
  south {trx_*}
  north {dn_*}
  north {clk rst_n test_mode scan_en scan_in* scan_out*}
  north {up_*}
}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# POWER GRID
set strap_pitch 50.40
set strap_offset 12.60
set strap_width 2.20
set metal5_strap_pitch 20.16
set macro_strap_pitch 10.08

# PLACEMENT
# Each memory input is driven by a buffer at the pin edge, which also adds delay where the threshold RAM's
# data-in hold was thin.
set memory_driver_pins {^A_(ADDR|DIN|BM|MEN|WEN|REN)}
set memory_driver_cell sg13g2_buf_2
set place_density 0.55

# SPARE CELLS
# Extra clusters sit beside the link register file, where the host reads and writes.
set spare_clock_port clk
set spare_host_registers {*u_link.*}

# SCAN
set scan_chains {
  clk {0 1}
}
set sync_first_stage {*.stage1$*}

# REPAIR
# Repair from the clock tree on estimates each corner's wires with the capacitance that sign-off extracts,
# and legalizes the repaired cells around the others.
set scaled_corner_rc 1
set repair_locks_placement 1

# ROUTING
# Antennas are repaired at global route against half the ratio limit. Routed ratios came up to 1.4 times
# the global route's on the same net, where the detailed router took a long run onto a lower layer.
set grt_antenna_margin 50
set grt_hold_margin 0.15   ;# ns, extracted hold at the memory inputs came 0.07 ns below the estimate
set route_antenna_rounds 2
set route_antenna_margin 20
set route_timing_repair 1
set route_setup_margin 0.1
set route_hold_margin 0.05

# The extraction after one round still showed a recovery miss on the reset's fanout tree (-0.056 ns) and
# two nets just over the 1.5 ns transition limit, from nets that the round had changed and estimated, so a
# second round runs on the wires that the first one routed.
set route_repair_rounds 2
