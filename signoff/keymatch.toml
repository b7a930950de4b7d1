include = ["signoff/keymatch.limits.toml", "signoff/keymatch.setup.toml"]
design = "designs/keymatch.json"

# The power window is the workload's load window unless a run names another (-D window=idle).
[vars]
window = "load"

[files]
synth = "build/synth/keymatch.v"
def = "build/keymatch/final.def"
gds = "build/keymatch/final.gds"

# OWN CHECK FAULTS
# Each plants a bad input from tests/cases in the copy and runs one own check on it. The -o options
# keep make from remaking the planted file's layout stages, whose dates a copy does not keep.
[[fault]]
name = "top_chain_inversion_flipped"
build = "sed -i -f tests/cases/top_chain_inversion_flipped.sed build/keymatch/reports/scan_chains.txt"
command = "make -o build/keymatch/final.v -o build/keymatch_way/final.v scan_shift_top"
says = "chain on scan_out[48], cycle"
needs = ["build/keymatch/final.v", "build/keymatch_way/final.v"]
release = true

[[fault]]
name = "bist_done_without_reset"
build = "sed -i -f tests/cases/bist_done_no_reset.sed rtl/keymatch_bist_collect.sv"
command = "make reset_xcheck_rtl"
says = "RESET XCHECK FAIL"
release = true

[[fault]]
name = "partition_all_slvt"
build = "sed -i -f tests/cases/all_slvt.sed build/keymatch_way/final.v"
command = "make -o build/keymatch/final.v -o build/keymatch_way/final.v slvt_share"
says = "FAIL both levels"
needs = ["build/keymatch/final.v", "build/keymatch_way/final.v"]
release = true

[[fault]]
name = "clock_period_600"
build = "sed -i -f tests/cases/short_clock_period.sed constraints/keymatch.func.sdc"
command = """make flat_timing FLAT_MODES=func FLAT_CORNERS=SS FLAT_TOP_NETLIST=build/keymatch/final.v \
  FLAT_WAY_NETLIST=build/keymatch_way/final.v FLAT_TOP_SPEF=build/keymatch/final.spef \
  FLAT_WAY_SPEF=build/keymatch_way/final.spef"""
says = "func SS setup wns_ps -"
needs = ["build/keymatch/final.v", "build/keymatch/final.spef", "build/keymatch_way/final.v",
  "build/keymatch_way/final.spef"]
release = true

[[fault]]
name = "test_controls_one_period"
build = "sed -i -f tests/cases/controls_one_period.sed scripts/flat_timing.tcl"
command = """make flat_timing FLAT_MODES=controls FLAT_CORNERS=SS FLAT_TOP_NETLIST=build/keymatch/final.v \
  FLAT_WAY_NETLIST=build/keymatch_way/final.v FLAT_TOP_SPEF=build/keymatch/final.spef \
  FLAT_WAY_SPEF=build/keymatch_way/final.spef"""
says = "controls SS scan_en setup wns_ps -"
needs = ["build/keymatch/final.v", "build/keymatch/final.spef", "build/keymatch_way/final.v",
  "build/keymatch_way/final.spef"]
release = true

[[fault]]
name = "partition_moved"
build = "sed -i -f tests/cases/top_moved_partition.sed build/keymatch/6_detail.def"
command = "make -o build/keymatch/6_detail.def top_check"
says = "is R0 in the south row"
needs = ["build/keymatch/6_detail.def"]
release = true

[[fault]]
name = "router_short"
build = "cp --remove-destination tests/cases/router_short.drc.rpt build/keymatch/reports/9_final_drc.rpt"
command = "make router_drc_top"
says = "has 1 router violations, not listed as keymatch_flow_drc"
release = true

[[fault]]
name = "final_gate_inverted"
build = "sed -i -f tests/cases/final_gate_inverted.sed build/keymatch/final.v"
command = "make -o build/keymatch/final.v top_final_equivalence"
says = "equivalence: keymatch final netlist differs from its RTL"
needs = ["build/keymatch/final.v"]
release = true

[[fault]]
name = "feed_strap_moved"
build = "sed -i -f tests/cases/feed_strap_moved.sed build/keymatch/reports/power_sources.toml"
command = "make -o build/keymatch/2_pdn.odb top_feed_points"
says = "differs from build/keymatch/reports/power_sources.toml: VDD 16 missing, 16 extra"
release = true

# The bad input is a window that is not idle: the partitions' BIST starts as it opens. Clock gates
# held open either failed the testbench's activity checks or stayed under the bar.
[[fault]]
name = "idle_window_running_bist"
build = "sed -i -f tests/cases/idle_window_bist.sed tb/keymatch_tb.sv"
command = "make -o build/keymatch/final.odb -o build/keymatch_way/final.odb idle_power"
says = "FAIL standard cells at SS"
needs = ["build/keymatch/final.def", "build/keymatch_way/final.def", "build/keymatch_way/final.gds",
  "build/keymatch_way/abstract/keymatch_way_SS.lib", "build/keymatch_way/abstract/keymatch_way_TT.lib",
  "build/keymatch_way/abstract/keymatch_way_FF.lib", "build/synth/keymatch.v", "build/synth/keymatch_way.v"]
release = true
