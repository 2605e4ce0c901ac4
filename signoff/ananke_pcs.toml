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
gds = "build/rx_port/final.gds"

# REGISTERS CLOCKED APART
# Each port's intake registers take CORE_CLK from a buffer of their own on
# the port's trunk tap, ahead of the chain that balances the rest of the
# top's registers to the partitions (flow/ananke_pcs/clock.tcl, early intake
# clock). Behind that chain they were clocked up to 100 ps after the mean at
# FF, and the hold padding that the crossbar's inputs then needed on every
# flit pin cost setup at SS. Clocked early, they stood about 93 ps ahead of
# the mean at SS in the top's fourth whole sign-off run, and the crossbar's
# inputs into them met setup and hold at every corner in that run.
[[timing.offset]]
name = ["u_gbn*.intake_flit*", "u_gbn*.intake_arrived*", "u_gbn*.pcs_credit_in*"]
reason = "each port's intake registers are clocked from a buffer of their own at the port's trunk tap, ahead of the balance chain, so that the crossbar's inputs meet hold at FF without delay cells that cost setup at SS"

# The CFG_CLK divider flop is the source of CFG_CLK and stands at the trunk
# root, where CORE_CLK enters the trunk; its output is the forwarded clock
# cfg_clk_out. Behind the trunk it would delay CFG_CLK by the whole trunk.
[[timing.offset]]
name = ["u_clock_ctrl.cfg_clk_divided*"]
reason = "the CFG_CLK divider flop is clocked at the CORE_CLK trunk root, since its output is the source of CFG_CLK and of the forwarded clock cfg_clk_out"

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
