include = "signoff/rx_port.limits.toml"
design = "designs/rx_port.json"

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
# and link ports keep the crossbar's 445 ps, the register bus runs on CFG_CLK.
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
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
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
