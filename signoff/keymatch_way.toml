include = "signoff/keymatch_way.limits.toml"
design = "designs/keymatch_way.json"

# The power window is the workload's load window unless a run names another (-D window=idle).
[vars]
window = "load"

[files]
synth = "build/synth/keymatch_way.v"
def = "build/keymatch_way/final.def"
gds = "build/keymatch_way/final.gds"

# PARTITION BENCH
# The main bench reaches the partition only through the top, which masks its ports during and
# after a reset. This bench drives the partition's ports directly.
[[extra_bench]]
top = "keymatch_way_tb"
files = ["tb/keymatch_activity_pkg.sv", "tb/keymatch_way_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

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

# OWN CHECK FAULTS
# Each plants a bad input from tests/cases in the copy and runs one own check on it. The -o options
# keep make from remaking the planted file's layout stages, whose dates a copy does not keep.
[[fault]]
name = "scan_chain_inversion_flipped"
build = "sed -i -f tests/cases/scan_inversion_flipped.sed build/keymatch_way/reports/scan_chains.txt"
command = "make -o build/keymatch_way/final.v scan_shift_way"
says = "chain on scan_out[2], cycle"
needs = ["build/keymatch_way/final.v"]
release = true

[[fault]]
name = "sram_gate_open_in_shift"
build = "sed -i -f tests/cases/sram_gate_open.sed build/keymatch_way/final.v"
command = "make -o build/keymatch_way/final.v scan_shift_way"
says = "SCAN SHIFT FAIL"
needs = ["build/keymatch_way/final.v"]
release = true

[[fault]]
name = "partition_reset_tied_high"
build = "sed -i -f tests/cases/reset_input_tied_high.sed build/keymatch_way/final.v"
command = "make -o build/keymatch_way/final.v reset_xcheck_way"
says = "key_ready did not rise within 300 edges of the release"
needs = ["build/keymatch_way/final.v"]
release = true

[[fault]]
name = "sram_read_late"
build = "cat constraints/keymatch_way.func.sdc tests/cases/macro_late.sdc > constraints/late.sdc && sed -i '/^source constraints/d' constraints/late.sdc && mv constraints/late.sdc constraints/keymatch_way.func.sdc"
command = "make -o build/keymatch_way/final.v -o build/keymatch_way/final.spef sram_slack"
says = "FAIL func   out of a macro"
needs = ["build/keymatch_way/final.v", "build/keymatch_way/final.spef"]
release = true

[[fault]]
name = "sram_clock_cut"
build = "sed -i -f tests/cases/sram_clock_cut.sed build/keymatch_way/final.v"
command = "make -o build/keymatch_way/final.v -o build/keymatch_way/final.spef sram_slack"
says = "untimed g_stage[0].u_segment.g_bank[0].u_bank.u_macro/rd_out[0]"
needs = ["build/keymatch_way/final.v", "build/keymatch_way/final.spef"]
release = true

[[fault]]
name = "bank_rotated"
build = "sed -i -f tests/cases/rotated_bank.sed build/keymatch_way/6_detail.def"
command = "make -o build/keymatch_way/6_detail.def way_check"
says = "is R90, not MY"
needs = ["build/keymatch_way/6_detail.def"]
release = true

[[fault]]
name = "final_stage_negative_slack"
build = "cp --remove-destination tests/cases/negative_slack.summary.txt build/keymatch_way/reports/9_final.summary.txt"
command = "make stage_slack_way"
says = "setup_wns_ps -5.0, not listed as keymatch_way_flow_slack"
release = true

[[fault]]
name = "final_port_inverted"
build = "sed -i -f tests/cases/final_port_inverted.sed build/keymatch_way/final.v"
command = "make -o build/keymatch_way/final.v way_final_equivalence"
says = "equivalence: keymatch_way final netlist differs from its RTL"
needs = ["build/keymatch_way/final.v"]
release = true

[[fault]]
name = "spare_moved"
build = "sed -i -f tests/cases/spare_moved.sed build/keymatch_way/final.def"
command = "make -o build/keymatch_way/final.def spare_check_way"
says = "spare_way_05_nand2_0 moved from"
needs = ["build/keymatch_way/final.def", "build/keymatch_way/reports/spares.txt"]
release = true

# RELEASE 1.2 POWER
# With a clock gate per macro the partition is planned at about 47.5 mW at the workload, against
# 80.95 mW at release 1.1 (runs/power_breakdown.rst, runs/release_1_2.rst).
[[goal]]
figure = "power_mw"
max = 50.0
