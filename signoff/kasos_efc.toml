include = "signoff/kasos_efc.limits.toml"
design = "design.json"
# time-outs doubled over the earlier 4 for the rtl check, whose proof takes close to an hour in a whole run
patience = 8

# the one database, built with the 160.32 MHz constraints and timed here with the 120.24 MHz ones
[files]
synth = "build/kasos_efc/1_synth.v"
odb = "build/kasos_efc/6_final.odb"
gds = "build/kasos_efc/6_final.gds"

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
vars = { GRADE = "120" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "120" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "120" }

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
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# release 2.0: standard-cell power at full load, pads and SRAMs left out (release 1.1: 25.13 mW in run r22)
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
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n bypasses the reset synchronizers and reaches every flop directly; the tester holds rst_n high through shift and capture (integration manual, Test), which the scan testbench asserts, and each path keeps a bound of one period of the clock it releases"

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
reason = "in capture the domains pulse in turn: clk_core on its 4th and 5th edges after scan_en falls, rx_clk on its 6th and 7th, at least 20.79 ns later, and the clk_bc and sck registers on a scan_clk pulse at least 120 ns after the fall, each gap more than the crossing bound of one core period plus the insertion spread (specification, Clock controllers), so no two domains capture in the same window"
