include = "signoff/tpf_top.limits.toml"
design = "designs/tpf_top_range_rounding.json"
patience = 4

[files]
synth = "build/eco/range_rounding/synth/tpf_top.v"
def = "build/tpf_top/results/asap7/tpf_top/range_rounding/6_final.def"
gds = "build/tpf_top/results/asap7/tpf_top/range_rounding/6_final.gds"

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
from = ["u_ring_bridge.snapshot_acknowledge", "u_ring_bridge.write_acknowledge", "u_ring_node.snapshot_request", "u_ring_node.write_request", "u_core_reset_sync.stage2_n"]
reason = "four-phase request and toggle acknowledges of the ring root, and the core reset into the ring root, each through a two-flop synchronizer"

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
to = ["u_core_reset_sync.stage1_n", "u_core_reset_sync.stage2_n"]
reason = "the core reset is asserted at once and released through the top's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "lane*_rx_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.rx_rst_n"]
reason = "each lane takes its core and link resets through reset synchronizers of its own, which the lane's sign-off judges"

# The ECO starts from release 1.2's routed top (run top-r41). The new register is the clock tree's one new sink.
# The filler cells whose sites the new cells took are named in the ECO's log and not here, since this check counts
# no filler cell as a change and fails a name that matches none.
[frozen]
start = "build/tpf_top/results/asap7/tpf_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]
except = ["u_range.u_multiplier.low_low[7]$_DFF_P_"]
reason = "the rounding bit is a new register, clocked from the leaf net of its nearest neighbour in the multiplier"

# Targets from the difference between the released and the patched top's synthesis (synthesis_difference.py): one
# register and 142 gates added, 32 gates removed and 322 nets to route. Added cells may reach twice the estimate.
# Removed cells keep the estimate as their bound, though the ECO removes none. Rerouted nets get twice the estimate
# as well, because the router also lays again the wires of neighbours that the new cells and wires displace, which
# no netlist difference shows.
[[goal]]
figure = "cells_added"
max = 286

[[goal]]
figure = "cells_removed"
max = 32

[[goal]]
figure = "nets_rerouted"
max = 644
