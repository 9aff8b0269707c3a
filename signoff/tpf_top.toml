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

# The lane's abstract as the top is routed against: the views' own, with its obstructions held to the outline
# instead of 23 nm past the south and north edges
[[macro]]
name = "tpf_lane"
lef = "build/tpf_top/lane/tpf_lane.lef"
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

# Clock-domain crossings of the top's own logic. The lanes' crossings are signed off at the lane's level.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.snapshot_acknowledge", "u_ring_bridge.write_acknowledge", "u_ring_node.snapshot_request", "u_ring_node.write_request"]
reason = "the ring root's four-phase write request and acknowledge, and its snapshot request and acknowledge, which toggle, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.snapshot_data"]
to = ["u_ring_node.shadow"]
reason = "the snapshot is held until its acknowledge has crossed, and the ring root loads its shadow only then"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_data[*].offset", "u_ring_node.write_value", "u_ring_node.write_kind"]
to = ["u_ring_bridge.commit_data", "u_ring_bridge.commit_address", "u_ring_bridge.scale", "u_ring_bridge.commit", "u_ring_bridge.u_commit_gate.u_icg.ENA"]
reason = "a ring write's kind, value and calibration words are held while its request is out, and the core side loads them only after the request has crossed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n", "u_core_reset_ring_sync.stage1_n", "u_core_reset_ring_sync.stage2_n"]
reason = "the core reset is asserted at once and released through the top's two-flop reset synchronizers, one in core_clk and one in ring_clk for the ring root's overrun flag, which a pulse between two ring_clk edges therefore still clears"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "lane*_rx_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n"]
reason = "each lane takes its core and link resets through reset synchronizers of its own, which the lane's sign-off judges"
