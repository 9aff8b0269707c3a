include = "signoff/tpf_lane.limits.toml"
design = "designs/tpf_lane.json"
patience = 3

[files]
synth = "build/tpf_lane/synth/tpf_lane.v"
def = "build/tpf_lane/results/asap7/tpf_lane/base/6_final.def"
gds = "build/tpf_lane/results/asap7/tpf_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpf_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_lane/shift.sdc"]

# Plain overwrite models: the kit's OR each write into the old word, and fakeram7_128x64 has none
[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after the floorplan"

# Port budgets of the lane, from the split of each boundary path with the top
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["rx_data*", "rx_valid"]
modes = ["func"]
input_ns = [0.220, 0.405]
both_edges = true
against = "pin"

[[timing.port]]
name = ["pix_*", "band_*", "scan_in*", "scan_out*", "scan_clk"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["ring_*", "lane_id*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
