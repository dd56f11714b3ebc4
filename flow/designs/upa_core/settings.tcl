# PARTITIONS
# Four dsi_bus copies in a row on the south edge, 16.8 um apart. The origin is on the strap pitch less the
# partition's own strap offset, and on the reserved-track period in y. The y offset leaves two rows below
# the keep-out and the 10 um row cut around macros, which hold the dsi port buffers between each port and
# its trx pin.
set partitions {dsi_bus}
set partition_origin_x 16.80
set partition_origin_y 25.20
set partition_gap 16.80
set partition_halo 8.40

# OUTLINE
set die_width 3847.20
set die_height 1249.92
set core_margin {4.80 7.56}
# Partitions count as macros here, so the figure is high by construction.
set utilization_target {50 90}

# MACROS
# master  location  orientation (pins are on the bottom edge in R0, which faces them south)
# Both memories stand at the ends of the band, so that no wiring has to pass beside them. A memory in the
# middle walls off the band except for the channel under it, which at this height global routing overflowed
# (runs/top-floorplan.rst). The slot table is read once per slot entry and by host register accesses, on
# no link's path. The FIFO's write side is register to register from the receivers, and so is its read
# side into the SPI bridge.
set macro_placement {
  RM_IHPSG13_1P_512x32_c2_bm_bist north_east R0
  RM_IHPSG13_1P_256x32_c2_bm_bist north_west R0
}
set macro_middle_gap 200.0
set macro_halo 10.0
set macro_pin_halo 15.0
set channel_max_width 150.0
set channel_density 60

# PINS
# edge  pattern  order along the edge, west to east; dsi pins are set under the partitions
set pin_groups {
  north {spi_* host_irq}
  north {sync_*}
  north {clk rst_n test_mode scan_en scan_in* scan_out*}
}
# The north pins keep the span of release 1.1, which the integration notes give the chip, although the
# widest gap between the north-edge memories has moved.
set pin_spans {north {1833.60 2013.60}}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# POWER GRID
set strap_pitch 50.40
set strap_offset 29.40
set strap_width 2.20
set metal5_strap_pitch 20.16
set macro_strap_pitch 10.08

# PLACEMENT
# Each memory input is driven by a buffer at the pin edge; the address pins broke the 0.595 ns slew limit
# when repair drove them across the band.
set memory_driver_pins {^A_(ADDR|DIN|BM|MEN|WEN|REN)}
set memory_driver_cell sg13g2_buf_2
set place_density 0.60

# PARASITICS
# Repair from the clock tree on estimates each corner's wires with the capacitance that sign-off extracts.
set scaled_corner_rc 1

# CLOCK TREE
# Setup after the tree read about 0.8 ns better than on the routed wires, so repair there keeps that
# margin.
set cts_setup_margin 0.8
set cts_slew_margin 15

# ROUTING
# All of this level's wiring runs in the band north of the partitions, so the lower layers keep more of
# their tracks than the platform's adjustments leave. The links converge on the host FIFO from east and
# west, and with Metal3 at 0.3 global routing detoured them by up to ten times their length.
set grt_layer_adjustments {Metal2 0.4 Metal3 0.15}
set grt_antenna_margin 50

# SPARE CELLS
# Extra clusters sit beside the command router, slot scheduler and SPI bridge, where the host reads and writes.
set spare_clock_port clk
set spare_host_registers {u_command_router.* u_slot_scheduler.* u_spi_bridge.*}

# SCAN
# Bits 7:0 are the partitions' chains, wired in the RTL.
set scan_chains {
  clk {8 9 10}
  spi_sck {11}
}
set sync_first_stage {*.stage1$*}

# ROUTE REPAIR
# One round of setup, hold, slew and antenna repair on the extracted wires after the first detailed
# route, then up to two antenna rounds while violations remain.
set route_timing_repair 1
set route_setup_margin 0.1
set route_hold_margin 0.05
set route_antenna_margin 20
set route_antenna_rounds 2
