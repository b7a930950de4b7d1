# OWN CHECKS
# Targets of the specification that sign-off does not measure. Each fails when it cannot run.
CHECKS_DIR = $(BUILD)/checks
CHECK_SECONDS ?= 900
CHECK_THREADS = 4

WAY_NETLIST ?= $(WAY_DIR)/final.v
WAY_SPEF ?= $(WAY_DIR)/final.spef
WAY_SCAN_REPORT ?= $(WAY_DIR)/reports/scan_chains.txt
TOP_SCAN_REPORT ?= $(TOP_DIR)/reports/scan_chains.txt

# The checks read the final netlists, parasitics and chain reports of both levels, which the
# final stage writes with its database.
TOP_NETLIST ?= $(TOP_DIR)/final.v

# SIMULATION
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
MACRO_MODELS = tb/keymatch_activity_pkg.sv model/fakeram_256x64.sv model/fakeram_256x128.sv

# $(call rvt_copy,NETLIST,COPY)
# The kit has cell models in RVT only. Every flavour of a cell has the same function, so the
# simulated copy of a netlist takes the RVT names.
define rvt_copy
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $1 > $2
endef

# $(call run_simulation,FOLDER,TOP,PASS_LINE)
# A run passes only if the simulator exits cleanly and the testbench printed its pass line.
define run_simulation
	timeout $(CHECK_SECONDS) $(call simulate_cells,$1/files.f,$2,1,$1/run.log); status=$$?; \
	  grep -E "^(SCAN|RESET)" $1/run.log; \
	  if [ $$status -ne 0 ] || ! grep -qx "$3" $1/run.log; then tail -20 $1/run.log; exit 1; fi
endef

# SCAN SHIFT
# The partition alone, then the top with every partition in it, so that the chains through the
# partitions are shifted from the top's ports.
SHIFT_WAY = $(CHECKS_DIR)/scan_shift_way
SHIFT_TOP = $(CHECKS_DIR)/scan_shift_top

scan_shift_way: $(WAY_NETLIST)
	@rm -rf $(SHIFT_WAY) && mkdir -p $(SHIFT_WAY)
	$(call rvt_copy,$(WAY_NETLIST),$(SHIFT_WAY)/keymatch_way.v)
	OUTPUT=$(SHIFT_WAY) TOP=keymatch_way NETLIST=$(SHIFT_WAY)/keymatch_way.v CHAINS=$(WAY_SCAN_REPORT) \
	  tclsh scripts/scan_shift.tcl
	$(call run_simulation,$(SHIFT_WAY),scan_shift_tb,SCAN SHIFT PASS)

scan_shift_top: $(TOP_NETLIST) $(WAY_NETLIST)
	@rm -rf $(SHIFT_TOP) && mkdir -p $(SHIFT_TOP)
	$(call rvt_copy,$(TOP_NETLIST),$(SHIFT_TOP)/keymatch.v)
	$(call rvt_copy,$(WAY_NETLIST),$(SHIFT_TOP)/keymatch_way.v)
	OUTPUT=$(SHIFT_TOP) TOP=keymatch NETLIST=$(SHIFT_TOP)/keymatch.v CHAINS=$(TOP_SCAN_REPORT) \
	  PARTITION_NETLIST=$(SHIFT_TOP)/keymatch_way.v PARTITION_CHAINS=$(WAY_SCAN_REPORT) tclsh scripts/scan_shift.tcl
	$(call run_simulation,$(SHIFT_TOP),scan_shift_tb,SCAN SHIFT PASS)

scan_shift: scan_shift_way scan_shift_top
.PHONY: scan_shift scan_shift_way scan_shift_top

# RESET
# The top's RTL, then the same with the partition's final netlist in every way.
XCHECK_SOURCES ?= $(TOP_SOURCES)
XCHECK_RTL = $(CHECKS_DIR)/reset_xcheck_rtl
XCHECK_WAY = $(CHECKS_DIR)/reset_xcheck_way

reset_xcheck_rtl:
	@rm -rf $(XCHECK_RTL) && mkdir -p $(XCHECK_RTL)
	printf '%s\n' $(XCHECK_SOURCES) $(MACRO_MODELS) $(CELL_MODELS) tests/reset_xcheck_tb.sv > $(XCHECK_RTL)/files.f
	$(call run_simulation,$(XCHECK_RTL),reset_xcheck_tb,RESET XCHECK PASS)

reset_xcheck_way: $(WAY_NETLIST)
	@rm -rf $(XCHECK_WAY) && mkdir -p $(XCHECK_WAY)
	$(call rvt_copy,$(WAY_NETLIST),$(XCHECK_WAY)/keymatch_way.v)
	printf '%s\n' $(filter-out rtl/keymatch_way%.sv rtl/keymatch_sram_%.sv,$(XCHECK_SOURCES)) $(MACRO_MODELS) \
	  $(CELL_MODELS) $(XCHECK_WAY)/keymatch_way.v tests/reset_xcheck_tb.sv > $(XCHECK_WAY)/files.f
	$(call run_simulation,$(XCHECK_WAY),reset_xcheck_tb,RESET XCHECK PASS)

reset_xcheck: reset_xcheck_rtl reset_xcheck_way
.PHONY: reset_xcheck reset_xcheck_rtl reset_xcheck_way

# SLVT SHARE
slvt_share: $(TOP_NETLIST) $(WAY_NETLIST)
	tclsh scripts/slvt_share.tcl $(TOP_NETLIST) $(WAY_NETLIST)
.PHONY: slvt_share

# IDLE POWER
# Sign-off's own power check runs once for each window of the workload. Each configuration names
# the window in power.from_ns and to_ns by the variable window (load or idle).
WAY_POWER_CONFIG ?= signoff/keymatch_way.toml
TOP_POWER_CONFIG ?= signoff/keymatch.toml
POWER_RUNS = $(SIGNOFF_OUT)/power

# $(call power_window,CONFIG,FOLDER,WINDOW)
define power_window
	rm -rf $2
	signoff run $1 --only power -D window=$3 -j $(CHECK_THREADS) --out $2 > $2.log 2>&1 \
	  || (tail -5 $2.log; exit 1)
endef

idle_power: $(TOP_DIR)/final.odb $(WAY_DIR)/final.odb
	@mkdir -p $(SIGNOFF_OUT)
	$(call power_window,$(WAY_POWER_CONFIG),$(POWER_RUNS)_way_load,load)
	$(call power_window,$(WAY_POWER_CONFIG),$(POWER_RUNS)_way_idle,idle)
	$(call power_window,$(TOP_POWER_CONFIG),$(POWER_RUNS)_top_load,load)
	$(call power_window,$(TOP_POWER_CONFIG),$(POWER_RUNS)_top_idle,idle)
	python3 scripts/idle_power.py $(POWER_RUNS)_top_load $(POWER_RUNS)_top_idle \
	  $(POWER_RUNS)_way_load $(POWER_RUNS)_way_idle
.PHONY: idle_power

# SRAM SLACK
# The partition holds every macro, so its own netlist and parasitics time every macro path.
SRAM_SLACK_SDC ?= constraints/keymatch_way.MODE.sdc
SLACK_DIR = $(CHECKS_DIR)/sram_slack

sram_slack: $(WAY_NETLIST) $(WAY_SPEF)
	@mkdir -p $(SLACK_DIR)
	@status=0; for mode in func bist; do \
	  MODE=$$mode NETLIST=$(WAY_NETLIST) SPEF=$(WAY_SPEF) SDC=$(subst MODE,$$mode,$(SRAM_SLACK_SDC)) \
	    REPORT=$(SLACK_DIR)/$$mode.rpt timeout $(CHECK_SECONDS) env $(VIEWER) -threads $(CHECK_THREADS) \
	    scripts/sram_slack.tcl > $(SLACK_DIR)/$$mode.log 2>&1 || status=1; \
	  grep -E "^(pass|FAIL|$$mode:|  untimed)" $(SLACK_DIR)/$$mode.log || tail -20 $(SLACK_DIR)/$$mode.log; \
	done; exit $$status
.PHONY: sram_slack

own_checks: scan_shift reset_xcheck slvt_share idle_power sram_slack
.PHONY: own_checks

# MACRO CLOCK FIGURES
# The macro clock pins against the register mean, and the slack into, out of and in front of the
# macros, on a partition sign-off run's DEF and parasitics (runs/release_1_2.rst). Release 1.1's run
# is read from its own checkout's build with MACRO_FIGURES_RUN.
MACRO_FIGURES_RUN ?= $(SIGNOFF_OUT)/keymatch_way

macro_clock_figures:
	@test -f $(MACRO_FIGURES_RUN)/layout/final.def || { echo "FAIL no sign-off run in $(MACRO_FIGURES_RUN)"; exit 1; }
	RUN=$(MACRO_FIGURES_RUN) SDC=constraints/keymatch_way.func.sdc $(VIEWER) -threads $(CHECK_THREADS) \
	  scripts/macro_clock_figures.tcl > $(CHECKS_DIR)/macro_clock_figures.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/macro_clock_figures.log; exit 1; }
	@grep -v '^\[\|^  \|^read ' $(CHECKS_DIR)/macro_clock_figures.log
.PHONY: macro_clock_figures
