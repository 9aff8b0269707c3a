include = "signoff/tpf_top.limits.toml"
design = "designs/tpf_top.json"
patience = 4

[files]
synth = "build/tpf_top/synth/tpf_top.v"
def = "build/tpf_top/results/asap7/tpf_top/base/6_final.def"
gds = "build/tpf_top/results/asap7/tpf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tpf_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpf_top/shift.sdc"]

# Plain overwrite models: the kit's OR each write into the old word, and fakeram7_128x64 has none
[[macro]]
name = "fakeram7_256x256"
model = ["model/sram/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/sram/fakeram7_128x64.v"]

[[macro]]
name = "tpf_lane"
lef = "build/tpf_lane/views/tpf_lane.lef"
gds = "build/tpf_lane/results/asap7/tpf_lane/base/6_final.gds"
lib = { slow = "build/tpf_lane/views/tpf_lane_slow.lib", fast = "build/tpf_lane/views/tpf_lane_fast.lib", typical = "build/tpf_lane/views/tpf_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan, four per lane and four in the top"

# Scan lockup latches, placed where a chain passes between clock roots
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a chain segment for half a scan_clk period where the chain crosses clock roots"
