kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift", "capture"]
period_ns = 6.2375
uncertainty_ns = [0.05, 0.1872]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func", "shift", "capture"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.3743]

[[timing.clock]]
name = ["up_clk", "up_clk_out"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.3743]

[[timing.clock]]
name = ["up_clk"]
modes = ["capture"]
period_ns = 6.2375
uncertainty_ns = [0.05, 0.1872]
optional = true

[[timing.clock]]
name = ["clk_bc"]
modes = ["func", "shift", "capture"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.7485]

[[timing.clock]]
name = ["sck"]
modes = ["func", "shift", "capture"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000.0

[[timing.port]]
name = ["lane_in*"]
modes = ["func"]
input_ns = [1.2, 6.2]
against = "pin"

[[timing.port]]
name = ["up_data*"]
modes = ["func"]
output_ns = [1.0, 7.5]
against = "pin"

[[timing.port]]
name = ["cmd*"]
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_pct = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 25.0]
against = "pin"

[[goal]]
figure = "bench_frame_cycles"
max = 64.0

[[goal]]
figure = "bench_queue_latency_cycles"
max = 12.0

[[goal]]
figure = "die_area_um2"
max = 6081156.0
