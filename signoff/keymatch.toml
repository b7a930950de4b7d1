include = "signoff/keymatch.limits.toml"
design = "designs/keymatch.json"

[files]
synth = "build/synth/keymatch.v"
def = "build/keymatch/final.def"
gds = "build/keymatch/final.gds"

# MACROS
[[macro]]
name = "keymatch_way"
lef = "build/keymatch_way/abstract/keymatch_way.lef"
gds = "build/keymatch_way/final.gds"
lib = { slow = "build/keymatch_way/abstract/keymatch_way_SS.lib", typical = "build/keymatch_way/abstract/keymatch_way_TT.lib", fast = "build/keymatch_way/abstract/keymatch_way_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/keymatch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keymatch.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/keymatch.bist.sdc"]

# SCAN PORTS IN FUNCTION MODES
# Scan data carries nothing outside shift, so its ports take no time outside the block there.
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# OTHER PORTS
# Reset, test controls, ready and BIST status take the key and result budgets, and every port
# takes the scan budget in shift mode.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.290]
output_ns = [0.0, 0.255]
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
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
