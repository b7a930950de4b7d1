SHELL := /bin/bash
# A stage that fails leaves no output behind, so that make never takes it as done.
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/spare_eco/spare_eco.mk
include flow/top.mk
include eco/eco.mk
include flow/handoff.mk
include flow/spares.mk
include scripts/spares.mk
-include model/model.mk
-include scripts/checks.mk
-include flow/equivalence.mk
include scripts/drc_draws.mk
include tb/bist_macros.mk
include scripts/power_breakdown.mk

SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_JOBS ?= 8

help:
	@echo "make ci            checks that run on every landing"
	@echo "make function      sign-off function checks of both levels"
	@echo "make place         synthesis and layout of both levels"
	@echo "make early         constraint and tap checks on the placed databases"
	@echo "make checks        floorplan, scan, feed point, slack and router checks of the flow"
	@echo "make model         model checks of the update protocol"
	@echo "make bist_macros   BIST of the RTL top with a stuck bit in each macro in turn"
	@echo "make signoff       every level and the ECO from a clean build, sign-off and the own checks"
	@echo "make release       the sign-off under the release bars, BIST of every macro and the hand-off"
	@echo "make handoff       views, parasitics, constraints, scan chains and spare cells of both levels"
	@echo "make drc_draws     DRC of four more window draws at each level, compared with the whole runs"
	@echo "make spare_trial   a metal-only change through a spare cluster on a copy of the routed partition"
.PHONY: help

# FUNCTION
# Each level's RTL is judged with the one bench, the partition through its instances in the top.
FUNCTION_CHECKS = lock,design,bench,coverage,mutants

function: function_way function_top
function_way:
	signoff run signoff/keymatch_way.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_way
function_top:
	signoff run signoff/keymatch.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_top
.PHONY: function function_way function_top

# LAYOUT
place: way_route top_route
.PHONY: place

# EARLY CHECKS
early: early_way early_top
early_way: $(WAY_DIR)/6_detail.def
	signoff run signoff/keymatch_way.toml --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_way
early_top: $(TOP_DIR)/6_detail.def
	signoff run signoff/keymatch.toml --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_top
.PHONY: early early_way early_top

# FLOW CHECKS
# Floorplan and scan targets on the placed databases, the top's IR feed points against its grid,
# the final stage's slack and router violations of each level against signoff/pending, and the
# spare cells against their record and their distance from the logic.
checks: way_check top_check top_feed_points stage_slack router_drc spare_check_way spare_check_top \
  spare_distance_way spare_distance_top spare_distance_cases

# Each level has a target of its own, so that the partition's checks run before the top is built.
stage_slack: stage_slack_way stage_slack_top
stage_slack_way:
	tclsh scripts/check_stage_slack.tcl keymatch_way $(WAY_DIR)/reports/9_final.summary.txt
stage_slack_top:
	tclsh scripts/check_stage_slack.tcl keymatch $(TOP_DIR)/reports/9_final.summary.txt

router_drc: router_drc_way router_drc_top
router_drc_way:
	tclsh scripts/check_router_drc.tcl keymatch_way $(WAY_DIR)/reports/9_final_drc.rpt
router_drc_top:
	tclsh scripts/check_router_drc.tcl keymatch $(TOP_DIR)/reports/9_final_drc.rpt
.PHONY: checks stage_slack stage_slack_way stage_slack_top router_drc router_drc_way router_drc_top

# CONTINUOUS INTEGRATION
# Both levels' own flows, then the way enable ECO on the routed top through detailed routing, with
# its function checks, equivalence and flow checks.
ci: function place early checks final_equivalence bist_macros eco_ci
eco_ci: function_eco eco_final eco_equivalence eco_checks spare_check_eco spare_distance_eco
function_eco: eco_sources
	signoff run signoff/keymatch-way_enable.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_eco
.PHONY: ci eco_ci function_eco

# PICTURES
# The committed pictures in doc/ are made here from the final layouts.
PICTURES = $(BUILD)/pictures

doc/layout_way.png: $(WAY_DIR)/final.def flow/common/picture.tcl
	@mkdir -p $(PICTURES)
	PICTURE_RESOLUTION=0.25 $(call picture,flow/common/picture.tcl,$<,$(PICTURES)/layout_way.png)
	cp $(PICTURES)/layout_way.png $@

# The top is the patched layout, with the patch's added cells marked.
doc/layout_top.png: $(ECO_DIR)/final.def $(ECO_DIR)/reports/eco_changes.txt flow/eco/picture.tcl
	@mkdir -p $(PICTURES)
	PICTURE_WIDTH=1200 PARTITION_LEF=$(WAY_ABSTRACT)/keymatch_way.lef ECO_CHANGES=$(word 2,$^) \
	  ZOOM_PNG=$(PICTURES)/layout_eco_zoom.png \
	  $(call picture,flow/eco/picture.tcl,$<,$(PICTURES)/layout_top.png)
	cp $(PICTURES)/layout_top.png $@
	cp $(PICTURES)/layout_eco_zoom.png doc/layout_eco_zoom.png
doc/layout_eco_zoom.png: doc/layout_top.png

pictures: doc/layout_way.png doc/layout_top.png doc/layout_eco_zoom.png
.PHONY: pictures

# SIGN-OFF
# Every level from its sources to GDS, then the sign-off command at both levels (the partition
# first, since the top's levels check reads its run), the project's own checks, flat timing (on the
# two runs' netlists and parasitics) and final-netlist equivalence. The way enable ECO follows on
# the routed top, with its own configuration and the same checks. Its sign-off runs beside the
# top's, since both need only the partition's run, and the two took 11 GB together. Run with -k
# to see every failure; SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff_way: way_route
	signoff run signoff/keymatch_way.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/keymatch_way
signoff_top: top_route signoff_way
	signoff run signoff/keymatch.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/keymatch
signoff_eco: eco_route signoff_way
	signoff run signoff/keymatch-way_enable.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/keymatch-way_enable
signoff: signoff_way signoff_top own_checks flat_timing final_equivalence \
  signoff_eco eco_own_checks eco_flat_timing eco_equivalence eco_checks spare_checks \
  spare_distance_way spare_distance_top spare_distance_eco spare_distance_cases
ifneq ($(filter signoff release,$(MAKECMDGOALS)),)
flat_timing: | signoff_top
eco_own_checks eco_flat_timing: | signoff_eco own_checks flat_timing
endif
.PHONY: signoff signoff_way signoff_top signoff_eco

# RELEASE
# The sign-off above under the release bars, where nothing may stay open and the [[fault]] entries
# marked for the release run too, then the BIST of every macro and the hand-off views. Run with -k
# from a clean checkout; runs/release_1_1.rst records the result.
release: SIGNOFF_FLAGS = --release
release: signoff bist_macros handoff view_clock_paths
.PHONY: release
