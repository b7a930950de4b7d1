SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
-include model/model.mk
-include scripts/checks.mk
-include flow/equivalence.mk

SIGNOFF_OUT = $(BUILD)/signoff
SIGNOFF_JOBS ?= 8

help:
	@echo "make ci            checks that run on every landing"
	@echo "make function      sign-off function checks of both levels"
	@echo "make place         synthesis and layout of both levels"
	@echo "make early         constraint and tap checks on the placed databases"
	@echo "make checks        floorplan, scan, slack and router checks of the flow"
	@echo "make model         model checks of the update protocol"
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
place: way_route top_place
.PHONY: place

# EARLY CHECKS
early: early_way early_top
early_way: $(WAY_DIR)/6_detail.def
	signoff run signoff/keymatch_way.toml --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_way
early_top: $(TOP_DIR)/6_detail.def
	signoff run signoff/keymatch.toml --early $< -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early_top
.PHONY: early early_way early_top

# FLOW CHECKS
# Floorplan and scan targets, stage slack and router violations against signoff/pending.
checks: way_check top_check
	tclsh scripts/check_stage_slack.tcl keymatch_way $(WAY_DIR)/reports/6_detail.summary.txt \
	  $(WAY_DIR)/reports/9_final.summary.txt
	tclsh scripts/check_router_drc.tcl keymatch_way $(WAY_DIR)/reports/9_final_drc.rpt
	tclsh scripts/check_stage_slack.tcl keymatch $(TOP_DIR)/reports/6_detail.summary.txt
.PHONY: checks

# CONTINUOUS INTEGRATION
ci: function place early checks
.PHONY: ci

# PICTURES
# The committed pictures in doc/ are made here from the final layouts.
PICTURES = $(BUILD)/pictures

doc/layout_way.png: $(WAY_DIR)/final.def flow/common/picture.tcl
	@mkdir -p $(PICTURES)
	PICTURE_RESOLUTION=0.25 $(call picture,flow/common/picture.tcl,$<,$(PICTURES)/layout_way.png)
	cp $(PICTURES)/layout_way.png $@

pictures: doc/layout_way.png
.PHONY: pictures
