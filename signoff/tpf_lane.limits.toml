# Lane partition limits, from the TPF requirements
kind = "block"
kit = "asap7"
cells = 74000                  # twice the estimate of 37,000

# The 3% static drop per rail is shared between the levels
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM powers are the specification's estimates
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram_256x128 = 2.5, fakeram7_128x64 = 1.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_clk"]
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

# Engine occupancy for a job of 16 timestamps, from FIGURE batch_cycles
[[goal]]
figure = "bench_batch_cycles"
max = 56

# Outline at RTL freeze: 11,920 um2 of cells and SRAMs after the scan swap at 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 18920
