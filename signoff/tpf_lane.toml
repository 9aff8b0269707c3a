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

# Scan lockup latches, placed where a chain passes between clock roots
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a chain segment for half a scan_clk period where the chain crosses clock roots"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "link FIFO pointers, Gray-coded, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_alive_sync.stage2_n"]
reason = "rx_alive, a level that rises only after rx_clk has cleared the write pointer, into core_clk through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.snapshot_acknowledge", "u_registers.write_acknowledge", "u_registers.overrun_acknowledge", "u_ring_node.overrun_toggle", "u_ring_node.snapshot_request", "u_ring_node.write_request"]
reason = "toggle handshakes of the ring node, each toggle through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.memory"]
to = ["u_fifo.read_word", "u_fifo.read_photon", "u_fifo.read_pixel_high", "u_fifo.read_pixel_low"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_registers.snapshot"]
to = ["u_ring_node.shadow"]
reason = "the snapshot is held until its acknowledge toggle has crossed, and the shadow loads only then"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_address", "u_ring_node.write_value"]
to = ["u_registers.flush", "u_registers.window"]
reason = "a ring write's address and value are held until the request toggle has crossed, and the register loads only then"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n", "ring_rst_n", "core_rst_n"]
reason = "each reset is asserted at once and released through its own two-flop reset synchronizer, and the link synchronizer also takes core_rst_n"
