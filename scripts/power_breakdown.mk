# POWER BREAKDOWN
# The partition's power by class and macro pin, and the patched top's by unit, from their sign-off
# runs, with the macros' duty in the power window from the RTL testbench. No layout stage reruns.
POWER_BREAKDOWN = $(BUILD)/power_breakdown
POWER_WAY_RUN ?= $(BUILD)/signoff/keymatch_way
POWER_TOP_RUN ?= $(BUILD)/signoff/keymatch-way_enable
POWER_WAY_CONFIG ?= signoff/keymatch_way.toml
POWER_JOBS = 4
POWER_PINS = clk ce_in we_in addr_in wd_in

POWER_RUN_FILES = report.json power/power.tcl power/ports.sdc power/clocks.log power/instances.tsv \
  power/macro0.lib layout/final.odb parasitics/SS.spef activity/activity.tcl
POWER_WAY_FILES = $(addprefix $(POWER_WAY_RUN)/,$(POWER_RUN_FILES))
POWER_TOP_FILES = $(addprefix $(POWER_TOP_RUN)/,$(POWER_RUN_FILES))
POWER_SESSIONS = $(POWER_BREAKDOWN)/way/instances.tsv $(POWER_BREAKDOWN)/top/instances.tsv \
  $(foreach pin,$(POWER_PINS),$(POWER_BREAKDOWN)/way/variants/$(pin)/instances.tsv)

$(POWER_WAY_FILES) $(POWER_TOP_FILES):
	@echo "power_breakdown: $@ is missing. It comes from a whole sign-off run of that level (make signoff)."; exit 1

# $(call power_session,RUN,FOLDER,MACRO_LIBS)
define power_session
	@mkdir -p $2
	RUN=$1 OUTPUT=$2 MACRO_LIBS=$3 $(VIEWER) -threads 1 scripts/power_breakdown.tcl > $2/session.log 2>&1 \
	  || (grep -v STA-1212 $2/session.log | tail -20; exit 1)
endef

$(POWER_BREAKDOWN)/way/instances.tsv: $(POWER_WAY_FILES) scripts/power_breakdown.tcl
	$(call power_session,$(POWER_WAY_RUN),$(@D),)

$(POWER_BREAKDOWN)/top/instances.tsv: $(POWER_TOP_FILES) scripts/power_breakdown.tcl
	$(call power_session,$(POWER_TOP_RUN),$(@D),)

# Each variant of the macro Liberty keeps the internal power of one pin class and zeroes the rest.
$(POWER_BREAKDOWN)/way/variants/%/instances.tsv: $(POWER_WAY_FILES) scripts/power_breakdown.tcl scripts/power_breakdown.py
	@mkdir -p $(@D)
	python3 scripts/power_breakdown.py variant $(POWER_WAY_RUN) $* $(@D)
	$(call power_session,$(POWER_WAY_RUN),$(@D),$(@D))

# MACRO DUTY
# The workload run of the power step, at its period. A first run prints the window, and the second
# counts inside it.
DUTY_DIR = $(POWER_BREAKDOWN)/duty
DUTY_PLUSARGS = +test=workload +seed=1 +period_ns=0.64
DUTY_SECONDS = 300

$(DUTY_DIR)/run.log: tb/files.f tb/keymatch_macro_duty.sv $(filter-out $$%,$(shell cat tb/files.f))
	@rm -rf $(DUTY_DIR) && mkdir -p $(DUTY_DIR)
	printf '%s\n' -f tb/files.f $(DUTY_PLUSARGS) > $(DUTY_DIR)/window.f
	timeout $(DUTY_SECONDS) $(call simulate_cells_single,$(DUTY_DIR)/window.f,keymatch_tb,1,$(DUTY_DIR)/window.log) \
	  || (tail -20 $(DUTY_DIR)/window.log; exit 1)
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "load_start_ns" { print $$3 }' $(DUTY_DIR)/window.log); \
	  end=$$(awk '$$1 == "FIGURE" && $$2 == "load_end_ns" { print $$3 }' $(DUTY_DIR)/window.log); \
	  if [ -z "$$start" ] || [ -z "$$end" ]; then echo "power_breakdown: the testbench printed no load window"; exit 1; fi; \
	  printf '%s\n' -f tb/files.f tb/keymatch_macro_duty.sv $(DUTY_PLUSARGS) +duty_from_ns=$$start +duty_to_ns=$$end \
	    > $(DUTY_DIR)/files.f
	timeout $(DUTY_SECONDS) $(call simulate_cells_single,$(DUTY_DIR)/files.f,keymatch_tb,1,$(DUTY_DIR)/counts.log) \
	  || (tail -20 $(DUTY_DIR)/counts.log; exit 1)
	@grep -qx "BENCH PASS" $(DUTY_DIR)/counts.log || (tail -20 $(DUTY_DIR)/counts.log; exit 1)
	mv $(DUTY_DIR)/counts.log $@

# REPORT
# Fails when the classes miss the sign-off figures by more than 0.1%, or a macro's pin classes
# miss its instance power.
power_breakdown:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(POWER_JOBS) $(POWER_SESSIONS) $(DUTY_DIR)/run.log || exit 1; \
	  set -o pipefail; python3 scripts/power_breakdown.py report --way $(POWER_WAY_RUN) --top $(POWER_TOP_RUN) \
	    --work $(POWER_BREAKDOWN) --config $(POWER_WAY_CONFIG) --duty $(DUTY_DIR)/run.log \
	    | tee $(POWER_BREAKDOWN)/power_breakdown.txt || exit 1; \
	  echo "power_breakdown: $$(( $$(date +%s) - start )) s"
.PHONY: power_breakdown
