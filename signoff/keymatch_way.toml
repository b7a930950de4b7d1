include = "signoff/keymatch_way.limits.toml"
design = "designs/keymatch_way.json"

# The power window is the workload's load window unless a run names another (-D window=idle).
[vars]
window = "load"

[files]
synth = "build/synth/keymatch_way.v"
def = "build/keymatch_way/final.def"
gds = "build/keymatch_way/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/keymatch_way.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keymatch_way.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/keymatch_way.bist.sdc"]

# PORT BUDGETS
# Every partition port is registered inside. The top owns 60% of the period (384 ps) and the
# partition 40%.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# POWER
# The workload's run is named by its plusargs, seed included.
[power]
workload = "test=workload,seed=1"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
