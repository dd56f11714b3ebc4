include = "signoff/upa_core.limits.toml"
design = "$build/upa_core_eco/src/designs/upa_core.json"

[timing]
# The SDC of every mode sets both; the slew limit's reasons are in the flow's SDC.
max_slew_ns = 1.5
max_fanout = 8

[vars]
build = "build"

[files]
synth = "$build/upa_core_eco/1_synth.v"
odb = "$build/upa_core_eco/6_final.odb"
gds = "$build/upa_core_eco/6_final.gds"

# METAL-ONLY CHANGE
# The start is a copy of the base's final database, so that a rebuilt base never overwrites it.
[frozen]
start = "$build/upa_core_eco/start.odb"
keep = [
  "base_layers",
  "pins",
  "outline",
  "ports",
  # the pins keep their edges and order as well as their shapes
  "pin_order",
  # spare flops hang on the base's tree already, so the patch adds no sink and no tree cell
  "clock_tree",
]
# The patch routes signal nets up to Metal5, so the supply layers above it stay as released.
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "dsi_bus"
lef = "$build/dsi_bus/views/dsi_bus.lef"
gds = "$build/dsi_bus/6_final.gds"
lib = { slow = "$build/dsi_bus/views/dsi_bus_slow.lib", typical = "$build/dsi_bus/views/dsi_bus_typ.lib", fast = "$build/dsi_bus/views/dsi_bus_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/upa_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/upa_core.shift.sdc"]

# PORT DRIVERS, LOADS AND SHIFT-MODE BUDGETS
# The specification's budgets for the functional mode are in the locked limits.
[[timing.port]]
name = ["dsi*"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["sync_*", "host_irq"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["spi_mosi", "spi_miso"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["spi_*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["clk", "rst_n"]
driver = "sg13g2_buf_4"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_spi_bridge.u_select_sync.stage1"]
reason = "host chip select, asynchronous to clk, taken by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_bridge.word_toggle"]
reason = "word toggle from spi_sck, taken by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_spi_bridge.receive_hold", "u_spi_bridge.receive_first"]
to = ["u_spi_bridge.word_data", "u_spi_bridge.word_first"]
reason = "received word, held for 32 SPI clocks after its toggle and clocked into clk by a gate that the synchronized toggle enables"

[[crossing]]
scheme = "other"
from = ["u_spi_bridge.hold_valid", "u_spi_bridge.hold_word0", "u_spi_bridge.hold_word1", "u_spi_bridge.status_fields"]
to = ["u_spi_slave.miso_low"]
reason = "MISO words held in clk: status fields change only while the synchronized spi_cs_n is high, and a hold register is reloaded only after the slave's toggle reports that its word was shifted out; bench test=spi checks every MISO word"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_sync.stage1", "u_reset_control.u_core_sync.data_out"]
reason = "core reset, released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "the spi_sck registers leave reset while spi_sck is idle: the slave stays in reset until spi_cs_n falls, at least 100 ns before the first spi_sck edge, and the bridge's spi_sck registers load only on a word's last edge, so they hold their reset value when released"
