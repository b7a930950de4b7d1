SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
-include flow/top.mk
-include model/model.mk

SIGNOFF_OUT = $(BUILD)/signoff

help:
	@echo "make ci            checks that run on every landing"
	@echo "make function      sign-off function checks of both levels (lock, design, bench, mutants)"
	@echo "make place         synthesis and placement of both levels"
	@echo "make early         constraint and tap checks on the placed databases"
	@echo "make model         model checks of the update protocol"
.PHONY: help

# FUNCTION
function: function_way function_top
function_way:
	signoff run signoff/keymatch_way.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function_way
function_top:
	signoff run signoff/keymatch.toml --only lock,design,bench --out $(SIGNOFF_OUT)/function_top
.PHONY: function function_way function_top

# LAYOUT
place: way_place way_abstract top_place
.PHONY: place

# EARLY CHECKS
early: early_way early_top
early_way: $(WAY_DIR)/6_detail.def
	signoff run signoff/keymatch_way.toml --early $< --out $(SIGNOFF_OUT)/early_way
early_top: $(TOP_DIR)/6_detail.def
	signoff run signoff/keymatch.toml --early $< --out $(SIGNOFF_OUT)/early_top
.PHONY: early early_way early_top

# CONTINUOUS INTEGRATION
ci: function place early way_check top_check
.PHONY: ci
