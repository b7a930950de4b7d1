# WAY ENABLE ECO
# Release 1.1 added WAY_ENABLE to release 1.0's routed top as an ECO, and release 1.2 applies it again
# to the top rebuilt around its partition. The top's sources stay as release 1.0's; the patches in
# eco/ apply to a copy, which is synthesized, and flow/eco/ edits the routed top.
ECO_NAME = keymatch-way_enable
ECO_SRC = $(BUILD)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

# PATCHED COPY
# rtl/, tb/, model/ and tests/ are copied whole and every patch is applied, in name order.
ECO_COPIED = $(wildcard rtl/*.sv tb/*.sv tb/*.f model/*.sv tests/*.sv)

$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco_sources: $(ECO_SRC)/patched
.PHONY: eco_sources

ECO_TOP_SOURCES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_SOURCES))

# SYNTHESIS
# The patched top is synthesized as release 1.0's was, with the partition as a box.
ECO_SYNTH_DIR = $(BUILD)/eco/synth

$(ECO_SYNTH_DIR)/keymatch.v: $(ECO_SRC)/patched $(TOP_SDC) $(TOOLS_DIR)synth.tcl $(WAY_SLOW_VIEW)
	$(call synthesize,keymatch,$@,$(TOP_SDC),$(ECO_TOP_SOURCES),keymatch_way,DFFASRHQNx1_*,$(WAY_SLOW_VIEW))

eco_synth: $(ECO_SYNTH_DIR)/keymatch.v
.PHONY: eco_synth

# LAYOUT
# Each stage reads the one before, as in the top's flow, and takes the top's settings.
ECO_DIR = $(BUILD)/keymatch_eco
ECO_SCRIPTS = $(FLOW_DIR)/eco
$(eval $(call top_settings,$(ECO_DIR)/%))
$(ECO_DIR)/1_patch.odb $(ECO_DIR)/final.odb: private export SPARE_RECORD = $(TOP_SPARE_RECORD)

# NETLIST LISTINGS
# The released routed top and the patched synthesis, listed cell by cell for the planner.
$(ECO_DIR)/release.cells: $(TOP_DIR)/final.odb $(ECO_SCRIPTS)/netlist.tcl $(TOP_COMMON)
	$(call layout_stage,$(ECO_SCRIPTS)/netlist.tcl,$<,$@,$(ECO_DIR)/logs/release_cells.log)
$(ECO_DIR)/patched.cells: $(ECO_SYNTH_DIR)/keymatch.v $(ECO_SCRIPTS)/netlist.tcl $(TOP_COMMON)
	$(call layout_stage,$(ECO_SCRIPTS)/netlist.tcl,$<,$@,$(ECO_DIR)/logs/patched_cells.log)

# PATCH PLAN
# Endpoints whose function changed, their new cones and the released cells left without loads.
# The scan outputs are stitched after synthesis, so they are not compared.
$(ECO_DIR)/edits.tcl: $(ECO_DIR)/release.cells $(ECO_DIR)/patched.cells $(ECO_SCRIPTS)/plan.py
	@mkdir -p $(ECO_DIR)/reports
	python3 $(ECO_SCRIPTS)/plan.py $(ECO_DIR)/release.cells $(ECO_DIR)/patched.cells $@ $(ECO_DIR)/reports \
	  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --uncompared 'scan_out*'

# PATCH, PLACEMENT AND ROUTING
define eco_settings
$1: export REPORTS = $(ECO_DIR)/reports
$1: export RELEASE_SPEF = $(TOP_DIR)/final.spef
$1: export RELEASE_CHAINS = $(TOP_DIR)/reports/scan_chains.txt
$1: export ECO_EDITS = $(ECO_DIR)/edits.tcl
# Hold is repaired to the margin that the released top was routed with.
$1: export ECO_HOLD_MARGIN = 10
$1: export ECO_SETUP_MARGIN = 10
$1: export ECO_REPAIR_ROUNDS = 2
$1: export ECO_LEAF_REACH = 30
# Every released cell stays where it is.
$1: export KEEP_PLACEMENT = 1
# Release 1.1 guarded u_ingress.key_bytes[226] here, after flat timing put its input port path at
# +4.3 ps of hold. From release 1.3 the top's layout holds every key input to 12 ps more (flow/
# top.mk, KEY_INPUT_HOLD_PS), and the guard's buffer then cost that path 21 ps of setup.
$1: export ECO_HOLD_GUARD =
endef
$(eval $(call top_routing_settings,$(ECO_DIR)/1_patch.odb))
$(eval $(call eco_settings,$(ECO_DIR)/1_patch.odb))
$(eval $(call top_routing_settings,$(ECO_DIR)/final.odb))
$(eval $(call eco_settings,$(ECO_DIR)/final.odb))

$(ECO_DIR)/1_patch.odb: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(ECO_DIR)/edits.tcl $(ECO_SCRIPTS)/1_patch.tcl \
    $(TOP_CORNERS_TCL)
	$(call layout_stage,$(ECO_SCRIPTS)/1_patch.tcl,$<,$@,$(ECO_DIR)/logs/1_patch.log)
$(ECO_DIR)/reports/eco_changes.txt: $(ECO_DIR)/1_patch.odb

# FINAL
# The top's final stage fills, checks and extracts the patched layout as it did the released one.
$(ECO_DIR)/final.odb: export CORNERS = SS TT FF
$(ECO_DIR)/final.odb: export FILL_CELLS = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
  DECAPx10_ASAP7_75t_$(vt))
$(ECO_DIR)/final.odb: $(ECO_DIR)/1_patch.odb $(TOP_SCRIPTS)/9_final.tcl $(TOP_CORNERS_TCL)
	$(call layout_stage,$(TOP_SCRIPTS)/9_final.tcl,$<,$@,$(ECO_DIR)/logs/9_final.log)
$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(TOP_SCRIPTS)/gds.py $(WAY_DIR)/final.gds $(WAY_ABSTRACT)/keymatch_way.lef
	STAGE_INPUT=$(ECO_DIR)/final.def STAGE_OUTPUT=$@ PARTITION_GDS=$(WAY_DIR)/final.gds \
	  $(STAMP) $(ECO_DIR)/logs/gds.log.time $(PYTHON_EXE) $(TOP_SCRIPTS)/gds.py > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/logs/gds.log; exit 1)
	@cat $(ECO_DIR)/logs/gds.log.time

eco_patch: $(ECO_DIR)/1_patch.odb
eco_final: $(ECO_DIR)/final.odb
eco_gds: $(ECO_DIR)/final.gds
eco_route: eco_final eco_gds
.PHONY: eco_patch eco_final eco_gds eco_route

# FROZEN EXCEPTIONS
# The frozen check of the patched top excepts the released cells that the patch removed. The list
# is committed as signoff/keymatch-way_enable.removed.toml; eco_frozen_list writes it again from the
# plan, and eco_frozen_check fails while the committed copy differs.
ECO_REMOVED = signoff/$(ECO_NAME).removed.toml

eco_frozen_list: $(ECO_DIR)/edits.tcl
	cp $(ECO_DIR)/reports/eco_removed.toml $(ECO_REMOVED)
eco_frozen_check: $(ECO_DIR)/edits.tcl
	@cmp -s $(ECO_DIR)/reports/eco_removed.toml $(ECO_REMOVED) \
	  && echo "pass  $(ECO_REMOVED) names the $$(grep -c '^  "' $(ECO_REMOVED)) cells that the patch removes" \
	  || { echo "FAIL  $(ECO_REMOVED) differs from the plan's list; run make eco_frozen_list"; exit 1; }
.PHONY: eco_frozen_list eco_frozen_check

# EQUIVALENCE
# The patched top's final netlist against the patched RTL, the partition kept as a black box as
# at release 1.0.
ECO_FINAL_NETLIST ?= $(ECO_DIR)/final.v
$(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

eco_equivalence: $(ECO_FINAL_NETLIST) $(ECO_SRC)/patched
	@$(call count_spares,$<)
	$(call prove_final_equal,keymatch,$<,$(ECO_TOP_SOURCES),$(EQUIVALENCE_DIR)/eco,keymatch_way,scan_out)
.PHONY: eco_equivalence

# SMALLER WAYS
# At WAYS = 8 the way field has no value at or above WAYS. The patched bench's way_enable test runs
# at WAYS = 5 too, where commands for ways 5 to 7 must stay BAD_WAY whatever WAY_ENABLE holds.
ECO_SMALL_WAYS = 5
ECO_SMALL_DIR = $(BUILD)/eco/ways_$(ECO_SMALL_WAYS)

eco_small_ways: $(ECO_SRC)/patched
	@rm -rf $(ECO_SMALL_DIR) && mkdir -p $(ECO_SMALL_DIR)
	{ echo "+define+KEYMATCH_WAYS=$(ECO_SMALL_WAYS)"; sed -E 's#^(rtl|tb|model)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/tb/files.f; \
	  echo "+test=way_enable"; echo "+seed=21"; } > $(ECO_SMALL_DIR)/files.f
	@timeout 600 $(call simulate_cells,$(ECO_SMALL_DIR)/files.f,keymatch_tb,1,$(ECO_SMALL_DIR)/run.log); status=$$?; \
	  grep -E "^WAYS" $(ECO_SMALL_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(ECO_SMALL_DIR)/run.log; then \
	    tail -20 $(ECO_SMALL_DIR)/run.log; echo "FAIL  way_enable test at WAYS = $(ECO_SMALL_WAYS)"; exit 1; fi; \
	  echo "pass  way_enable test at WAYS = $(ECO_SMALL_WAYS)"
.PHONY: eco_small_ways

# OWN CHECKS ON THE PATCHED TOP
# The release's own checks, pointed at the patched top's netlist, chains, layout and sign-off run.
# The partition's files are the partition flow's. The reset check reads the patched RTL for the
# files that the patch changes and the sources in rtl/ for the rest.
ECO_CHANGED = $(shell sed -n 's|^+++ b/||p' eco/rtl.patch)
ECO_MIXED_SOURCES = $(foreach file,$(TOP_SOURCES),$(if $(filter $(file),$(ECO_CHANGED)),$(ECO_SRC)/$(file),$(file)))
ECO_RUN = $(SIGNOFF_OUT)/$(ECO_NAME)
ECO_CHECK_SETTINGS = CHECKS_DIR=$(BUILD)/checks_eco TOP_NETLIST=$(ECO_DIR)/final.v \
  TOP_SCAN_REPORT=$(ECO_DIR)/reports/scan_chains.txt XCHECK_SOURCES="$(ECO_MIXED_SOURCES)" \
  TOP_POWER_CONFIG=signoff/$(ECO_NAME).toml POWER_RUNS=$(SIGNOFF_OUT)/power_eco \
  FLAT_TOP_RUN=$(ECO_RUN) FLAT_DIR=$(ECO_DIR)/flat TOP_CHECK_DEF=$(ECO_DIR)/final.def

eco_own_checks: $(ECO_SRC)/patched $(ECO_DIR)/final.odb
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) own_checks
eco_flat_timing:
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) flat_timing

# The floorplan and scan targets on the patched layout, the shared feed points, the frozen
# exceptions and the smaller WAYS.
eco_checks: $(ECO_DIR)/final.def
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) top_check top_feed_points
	$(MAKE) --no-print-directory eco_frozen_check eco_small_ways
.PHONY: eco_own_checks eco_flat_timing eco_checks

# ABSTRACT
# The patched top's views, written as release 1.0's: a session a corner, from the constraints
# without the port drivers.
define eco_view
$(ECO_DIR)/abstract/keymatch_$1.lib: $(ECO_DIR)/final.odb $(TOP_ABSTRACT)/keymatch.views.sdc $(TOP_SCRIPTS)/abstract.tcl \
    $(TOP_CORNERS_TCL) $(TOP_ALL_VIEWS)
	$$(call layout_stage,$(TOP_SCRIPTS)/abstract.tcl,$(ECO_DIR)/final.odb,$$@,$(ECO_DIR)/logs/abstract_$1.log)
$(ECO_DIR)/abstract/keymatch_$1.lib: export CORNER = $1
$(ECO_DIR)/abstract/keymatch_$1.lib: export CORNERS = $1
$(ECO_DIR)/abstract/keymatch_$1.lib: export STAGE_SPEF = $(ECO_DIR)/final.spef
$(ECO_DIR)/abstract/keymatch_$1.lib: export SDC = $(TOP_ABSTRACT)/keymatch.views.sdc
endef
$(foreach corner,$(WAY_CORNERS),$(eval $(call eco_view,$(corner))))
$(ECO_DIR)/abstract/keymatch.lef: $(ECO_DIR)/abstract/keymatch_SS.lib

eco_abstract: $(ECO_DIR)/abstract/keymatch.lef $(foreach corner,$(WAY_CORNERS),$(ECO_DIR)/abstract/keymatch_$(corner).lib)
.PHONY: eco_abstract
