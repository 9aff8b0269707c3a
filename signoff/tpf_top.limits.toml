# Top-level limits, from the TPF requirements
kind = "block"
kit = "asap7"
cells = 50000                  # twice the estimate of 25,000 own cells

# The 3% static drop per rail is shared between the levels
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM powers are the specification's estimates
[power]
macro_mw = { fakeram7_256x256 = 4.0, fakeram_256x128 = 2.5 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["lane*_rx_clk"]
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# DDR link, center-aligned, valid 220 ps either side of each rx_clk edge
[[timing.port]]
name = ["lane*_rx_data*", "lane*_rx_valid"]
modes = ["func"]
input_ns = [0.220, 0.405]
both_edges = true
against = "pin"

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["band_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Engine occupancy for a job of 16 timestamps, from FIGURE batch_cycles
[[goal]]
figure = "bench_batch_cycles"
max = 56

# Timestamps lost in the sustained workload at link peak, from FIGURE dropped
[[goal]]
figure = "bench_dropped"
max = 0

# Outline at RTL freeze: eight lane outlines in a row with 12 um channels over the top's strip
[[goal]]
figure = "die_area_um2"
max = 311000
