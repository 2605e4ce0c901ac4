include = ["signoff/ananke_pcs.limits.toml", "signoff/ananke_pcs.sources.toml"]
design = "design.json"

# CFG_CLK is CORE_CLK divided by two in clock_ctrl, with a fixed phase.
related_clocks = [["CFG_CLK", "CORE_CLK"]]

[files]
synth = "build/ananke_pcs/synth.v"
def = "build/ananke_pcs/final.def"
gds = "build/ananke_pcs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ananke_pcs/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ananke_pcs/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "rx_port"
lef = "build/ananke_pcs/abstract/rx_port.lef"
lib = { slow = "build/ananke_pcs/abstract/rx_port_slow.lib", typical = "build/ananke_pcs/abstract/rx_port_typical.lib", fast = "build/ananke_pcs/abstract/rx_port_fast.lib" }

# SHIFT BUDGETS
# In shift every port is timed against SCAN_CLK at a quarter of its 4 ns
# period, on the tester's side of the pins.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SCAN AND LOCK-UP LATCHES
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits select nothing"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_clock_ctrl.*"]
reason = "asynchronous reset pins, each caught by a two-flop synchronizer in clock_ctrl"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "rx_lane_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.rx_lane_rst_n*"]
reason = "asynchronous reset pins passed straight to the hardened partitions, where each is caught by two-flop synchronizers in its own domains; the partition's own crossing check lists and verifies those synchronizers, and this level cannot see inside the partition"
