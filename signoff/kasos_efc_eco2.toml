include = "signoff/kasos_efc.limits.toml"
name = "kasos_efc_eco2"
design = "eco/kasos_efc_eco2.json"
patience = 4

# the patched RTL synthesized by the release's script is the reference for equivalence
[files]
synth = "build/kasos_efc_eco2/1_synth.v"
odb = "build/kasos_efc_eco2/6_final.odb"
gds = "build/kasos_efc_eco2/6_final.gds"

# Release 2.2 is a metal-only change on release 2.1's final database (filler cells included): every cell in its
# place, and every wire and via on the routing and cut layers held but those of the change's own nets, which
# flow/kasos_efc/eco2_change.tcl writes to build/kasos_efc_eco2/eco2_nets.txt (design review, DR-30)
[frozen]
start = "build/kasos_efc/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
          "TopVia2", "TopMetal2"]
except = [
  "_20910_", "_21073_", "_22060_", "_22092_", "_22470_", "_22549_", "_22645_", "_22812_",
  "clknet_3_2__leaf_frame_clock", "eco2_frame_hold", "eco2_held", "eco2_held_clock", "eco2_held_q",
  "eco2_inverted_g48", "eco2_lane0_nor", "eco2_lane0_or", "eco2_lane1_nor", "eco2_lane1_or", "eco2_lane2_nor",
  "eco2_lane2_or", "eco2_lane3_nor", "eco2_lane3_or", "eco2_lane4_nor", "eco2_lane4_or", "eco2_lane5_nor",
  "eco2_lane5_or", "eco2_lane6_nor", "eco2_lane6_or", "eco2_lane7_inverted", "eco2_lane7_or", "eco2_pattern_g43",
  "eco2_pattern_g47", "eco2_pattern_g49", "frame_hold", "net7929", "net7931", "net7933", "net7934", "net8859",
  "spare_g43_low_0", "spare_g43_low_1", "spare_g43_low_3", "spare_g46_low_0", "spare_g47_high_0",
  "spare_g47_low_0", "spare_g47_low_1", "spare_g47_low_3", "spare_g48_low_0", "spare_g48_low_1", "spare_g48_low_2",
  "spare_g49_low_0", "spare_g49_low_1", "spare_g49_low_2", "spare_g49_low_3"
]
reason = "the nets of the training-pattern change (DR-30): the output registers' data nets and the OR nets, held with its delay cell and its clock buffer on the frame clock one level above a leaf, its reset branch and the frame_hold buffer, bit_index[0] branches and patterns, and the spare groups' tie nets that lose the pins the change takes"

# the change adds, removes, moves and resizes no cell, and reroutes its own nets alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 54
max = 54

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
reason = "scan chains are stitched by the flow after synthesis; the RTL ties scan_out low"
stage = "layout"

# test-mode port budgets that the specification leaves open; in shift the tester drives and strobes on scan_clk
[[timing.port]]
name = ["lane_in*", "cmd*", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["up_data*", "up_clk_out", "spi_miso"]
modes = ["shift"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["lane_in*"]
modes = ["capture"]
input_ns = [1.2, 6.2]

[[timing.port]]
name = ["cmd*", "spi_mosi", "spi_cs_n"]
modes = ["capture"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["capture"]
output_pct = [0.0, 25.0]

# The tester does not strobe up_data in capture. A zero budget against up_clk_out only asks each bit to settle
# between two forwarded edges at the pins.
[[timing.port]]
name = ["up_data*"]
modes = ["capture"]
output_ns = [0.0, 0.0]

[[timing.clock]]
name = ["up_clk_out"]
modes = ["capture"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.2495]

# The output pads drive the board's 5 pF, above their Liberty capacitance and transition limits but inside their
# delay tables (to 15 pF); constraints/environment.tcl holds their pad pins to 6 pF and 2.5 ns instead.
[[timing.macro_pin]]
name = ["u_pad_up_data_0/pad", "u_pad_up_data_1/pad", "u_pad_up_data_2/pad", "u_pad_up_data_3/pad",
        "u_pad_up_data_4/pad", "u_pad_up_data_5/pad", "u_pad_up_data_6/pad", "u_pad_up_data_7/pad",
        "u_pad_up_clk_out/pad", "u_pad_spi_miso/pad",
        "u_pad_scan_out_0/pad", "u_pad_scan_out_1/pad", "u_pad_scan_out_2/pad", "u_pad_scan_out_3/pad"]
reason = "board load of 5 pF on the output pads, inside their delay tables but above their Liberty limits"

# power over the traffic of the full-load run, from its first trigger to its last event
[power]
workload = "+test=workload +cases=build/kasos_efc_eco2/source/tests/cases"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# standard-cell power at full load, pads and SRAMs left out, the goal of releases 2.0 and 2.1
[[goal]]
figure = "cell_power_mw"
value = "power_mw - pad_power_mw - macro_power_mw"
max = 20.0

# lockup latches that the scan stitching puts at each change of clock in a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between chain segments of different clocks, open while the launching clock is low; transparent only to the scan path"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_toggle_reg", "request_toggle_reg", "command_reset_reg",
        "u_command_fifo.u_write_pointer_sync.data_in[*]_reg",
        "u_event_builder.g_lane[*].u_queue.read_gray[*]_reg",
        "u_event_builder.g_lane[*].u_queue.u_write_pointer_sync.data_in[*]_reg",
        "gen_lane[*].u_lane_receiver.busy_reg"]
reason = "SPI request and acknowledge toggles, the deframer soft reset, Gray-coded FIFO pointers and the lane busy levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["request_*", "u_spi_port.*", "spi_miso_c2p_reg"]
modes = ["func"]
reason = "the SPI registers clock only during a transfer and take rst_n directly; the host holds spi_cs_n high, so sck still, until rst_n has risen (interface manual, Resets)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_controller_a.*", "u_controller_b.*"]
modes = ["func"]
reason = "in func scan_en is low, so every register of the clock controllers already holds its reset value and the release of rst_n changes none of them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lane_reset[*]_reg"]
modes = ["func"]
reason = "rst_n and the lane soft resets are asserted asynchronously and released through each domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["read_data[*]_reg"]
to = ["u_spi_port.transmit_shift[*]_reg"]
reason = "read data held in the core domain, loaded on the SPI clock only after the acknowledge toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_data[*]_reg", "request_address[*]_reg"]
reason = "SPI request held on the SPI clock, taken by the core domain only after the request toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_command_fifo.entry[*]_reg"]
reason = "command FIFO words, read in the core domain behind the synchronized Gray write pointer"

[[crossing]]
scheme = "static"
from = ["gen_lane[*].u_lane_receiver.chip_offset[*]_reg"]
to = ["gen_lane[*].u_lane_receiver.offset[*]_reg"]
reason = "CHIP_OFFSET may be written only while its lane is held in soft reset (interface manual, Registers), so the lane copy samples a static value"

[[crossing]]
scheme = "other"
from = ["*"]
modes = ["capture"]
reason = "in capture each controller passes two pulses of its functional clock while the tester holds scan_clk low, and the clk_bc and sck registers capture on a later scan_clk pulse (specification, Clock controllers), so no two domains capture in the same window"
