include = ["signoff/rx_port.limits.toml", "signoff/rx_port.sources.toml"]
design = "designs/rx_port.json"

# CFG_CLK is CORE_CLK divided by two at the top, with a fixed phase.
related_clocks = [["CFG_CLK", "CORE_CLK"]]

[files]
synth = "build/rx_port/synth.v"
def = "build/rx_port/final.def"
gds = "build/rx_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rx_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rx_port/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# PORT BUDGETS
# The partition's budgets are our own split of the top's cycle: the crossbar
# ports take the crossbar's 445 ps and the top's 120 ps to the die's pins,
# the link ports half the cycle, the register bus runs on CFG_CLK.
[[timing.port]]
name = "rx_lane_data*"
modes = ["func"]
input_ns = [0.060, 0.500]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.8889]
output_ns = [0.0, 0.8889]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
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
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the partition's only writable bit is CONTROL bit 0; a write to a counter clears it whatever its data"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.flush_request", "u_lane*.lane_locked", "u_lane*.overflow_flag", "u_lane*.write_gray", "u_lane*.write_held", "u_lane*.release_gray"]
reason = "the lane FIFO's Gray-coded pointers and its level flags, each caught by a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_lane_rst_n"]
to = ["u_lane*.u_lane_reset.u_sync.stage*", "u_lane*.u_lane_reset_core.u_sync.stage*"]
reason = "asynchronous lane reset pins, each synchronized in its lane domain and again on CORE_CLK, where the FIFO's read side clears its pointers while the lane is down"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
reason = "asynchronous core reset pin, synchronized on CORE_CLK"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.u_sync.stage1"]
reason = "asynchronous configuration reset pin, synchronized on CFG_CLK"
