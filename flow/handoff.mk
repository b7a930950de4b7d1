# HAND-OFF VIEWS
# Included by the top Makefile after flow/flow.mk, flow/top.mk and eco/eco.mk. Each level's layout,
# abstract, timing views, netlist, parasitics, constraints, scan chains and spare cells are
# collected in build/handoff/LEVEL. The partition and the patched top are handed off.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_MODES = func shift bist
WAY_CHAIN_REPORT = $(WAY_DIR)/reports/scan_chains.txt
TOP_CHAIN_REPORT = $(TOP_DIR)/reports/scan_chains.txt
ECO_CHAIN_REPORT = $(ECO_DIR)/reports/scan_chains.txt

# PARASITICS
# One file a corner from the final database, each in a session with that corner loaded.
define way_spef
$(WAY_DIR)/parasitics/keymatch_way_$1.spef: $(WAY_DIR)/final.odb $(FLOW_DIR)/way/spef.tcl $(WAY_CORNERS_TCL)
	$$(call layout_stage,$(FLOW_DIR)/way/spef.tcl,$(WAY_DIR)/final.odb,$$@,$(WAY_DIR)/logs/spef_$1.log)
$(WAY_DIR)/parasitics/keymatch_way_$1.spef: export CORNERS = $1
endef
$(foreach corner,$(WAY_CORNERS),$(eval $(call way_spef,$(corner))))

define top_spef
$(TOP_DIR)/parasitics/keymatch_$1.spef: $(TOP_DIR)/final.odb $(TOP_SCRIPTS)/spef.tcl $(TOP_CORNERS_TCL) $(TOP_ALL_VIEWS)
	$$(call layout_stage,$(TOP_SCRIPTS)/spef.tcl,$(TOP_DIR)/final.odb,$$@,$(TOP_DIR)/logs/spef_$1.log)
$(TOP_DIR)/parasitics/keymatch_$1.spef: export CORNERS = $1
endef
$(foreach corner,$(WAY_CORNERS),$(eval $(call top_spef,$(corner))))

define eco_spef
$(ECO_DIR)/parasitics/keymatch_$1.spef: $(ECO_DIR)/final.odb $(TOP_SCRIPTS)/spef.tcl $(TOP_CORNERS_TCL) $(TOP_ALL_VIEWS)
	$$(call layout_stage,$(TOP_SCRIPTS)/spef.tcl,$(ECO_DIR)/final.odb,$$@,$(ECO_DIR)/logs/spef_$1.log)
$(ECO_DIR)/parasitics/keymatch_$1.spef: export CORNERS = $1
endef
$(foreach corner,$(WAY_CORNERS),$(eval $(call eco_spef,$(corner))))

# SCAN CHAINS
# $(call chain_file,TOP,OUTPUT,WORK,CHAINS,NETLIST,PARTITION_CHAINS,PARTITION_NETLIST)
# The chain report's chains are traced through the final netlist, and the result is compared with
# the chain lengths and inversions that the scan shift testbench takes from the same reports.
chain_file = python3 scripts/scan_chains.py write --chains $4 --netlist $5 \
    $(if $6,--partition-chains $6 --partition-netlist $7) --output $2 \
  && OUTPUT=$3 TOP=$1 NETLIST=$5 CHAINS=$4 PARTITION_CHAINS=$6 PARTITION_NETLIST=$7 tclsh scripts/scan_shift.tcl \
  && python3 scripts/scan_chains.py compare $2 $3/scan_shift_tb.sv

# The chain reports are written with the scan stitching, so the final netlists stand for them.
CHAIN_SCRIPTS = scripts/scan_chains.py scripts/scan_shift.tcl

$(HANDOFF)/keymatch_way/keymatch_way_scan_chains.csv: $(WAY_DIR)/final.v $(CHAIN_SCRIPTS)
	@mkdir -p $(@D)
	$(call chain_file,keymatch_way,$@,$(HANDOFF_WORK)/keymatch_way,$(WAY_CHAIN_REPORT),$<) || (rm -f $@; exit 1)

$(HANDOFF)/keymatch/keymatch_scan_chains.csv: $(ECO_DIR)/final.v $(WAY_DIR)/final.v $(CHAIN_SCRIPTS)
	@mkdir -p $(@D)
	$(call chain_file,keymatch,$@,$(HANDOFF_WORK)/keymatch,$(ECO_CHAIN_REPORT),$<,$(WAY_CHAIN_REPORT),$(WAY_DIR)/final.v) \
	  || (rm -f $@; exit 1)

# SPARE CELLS
# The stage that creates the clusters writes their record, so the final DEF stands for it.
SPARE_SCRIPTS = scripts/spare_table.py scripts/spare_distance.py

$(HANDOFF)/keymatch_way/keymatch_way_spares.csv: $(WAY_DIR)/final.def $(SPARE_SCRIPTS)
	python3 scripts/spare_table.py $< --record $(WAY_DIR)/reports/spares.txt --output $@

$(HANDOFF)/keymatch/keymatch_spares.csv: $(ECO_DIR)/final.def $(SPARE_SCRIPTS)
	python3 scripts/spare_table.py $< --record $(TOP_DIR)/reports/spares.txt --output $@

# COLLECTION
# $(call level_handoff,LEVEL,BUILD_FOLDER)
define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

define level_handoff
$1_HANDOFF = $(addprefix $(HANDOFF)/$1/,$1.gds $1.v $1.lef $(foreach corner,$(WAY_CORNERS),$1_$(corner).lib) \
  $(foreach corner,$(WAY_CORNERS),$1_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$1.$(mode).sdc) $1_scan_chains.csv \
  $1_spares.csv)

$(HANDOFF)/$1/$1.gds: $2/final.gds
	$$(copy_view)
$(HANDOFF)/$1/$1.v: $2/final.v
	$$(copy_view)
$(HANDOFF)/$1/$1.lef $(foreach corner,$(WAY_CORNERS),$(HANDOFF)/$1/$1_$(corner).lib): $(HANDOFF)/$1/%: $2/abstract/%
	$$(copy_view)
$(foreach corner,$(WAY_CORNERS),$(HANDOFF)/$1/$1_$(corner).spef): $(HANDOFF)/$1/%: $2/parasitics/%
	$$(copy_view)
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$1/$1.$(mode).sdc): $(HANDOFF)/$1/%: constraints/%
	$$(copy_view)
endef
$(eval $(call level_handoff,keymatch_way,$(WAY_DIR)))
$(eval $(call level_handoff,keymatch,$(ECO_DIR)))

# The grid stage writes the bump positions with its database.
$(HANDOFF)/keymatch/keymatch_bumps.txt: $(TOP_DIR)/2_pdn.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/reports/bumps.txt $@

handoff: $(keymatch_way_HANDOFF) $(keymatch_HANDOFF) $(HANDOFF)/keymatch/keymatch_bumps.txt
	@ls -l $(HANDOFF)/keymatch_way $(HANDOFF)/keymatch
.PHONY: handoff

# CLOCK INSERTION
# The shortest and longest clock tree paths of the handed-off views, as doc/integration.rst gives
# them (Clock).
view_clock_paths: $(ECO_DIR)/abstract/keymatch.lef $(foreach corner,$(WAY_CORNERS),$(ECO_DIR)/abstract/keymatch_$(corner).lib) way_abstract
	python3 scripts/view_clock_paths.py $(foreach corner,$(WAY_CORNERS),$(ECO_DIR)/abstract/keymatch_$(corner).lib) \
	  $(foreach corner,$(WAY_CORNERS),$(WAY_ABSTRACT)/keymatch_way_$(corner).lib)
.PHONY: view_clock_paths

# FAULTY INPUTS
# Each case changes one input of the chain files by its sed script in tests/cases, and the writer
# or its cross-check must fail on it.
CHAIN_CASE_DIR = $(BUILD)/handoff_cases
WAY_REPORT_CASES = chain_line_unparsed chain_order_swapped scan_inversion_flipped
WAY_NETLIST_CASES = netlist_statement_unparsed
TOP_NETLIST_CASES = top_scan_input_inverted

# $(call faulty_case,INPUT,CASE_FOLDER,COMMAND), for a shell loop whose variable case names the case
faulty_case = rm -rf $2 && mkdir -p $2 && sed -f tests/cases/$$case.sed $1 > $2/$(notdir $1) \
  && if cmp -s $1 $2/$(notdir $1); then echo "$$case leaves $1 unchanged"; exit 1; fi \
  && if ($3) > $2/run.log 2>&1; then echo "$$case: not caught"; exit 1; fi \
  && echo "$$case: $$(tail -1 $2/run.log)"

chain_cases: $(WAY_DIR)/final.v $(TOP_DIR)/final.v $(CHAIN_SCRIPTS)
	@for case in $(WAY_REPORT_CASES); do folder=$(CHAIN_CASE_DIR)/$$case; \
	  $(call faulty_case,$(WAY_CHAIN_REPORT),$$folder,$(call chain_file,keymatch_way,$$folder/chains.csv,$$folder,$$folder/scan_chains.txt,$(WAY_DIR)/final.v)); \
	done
	@for case in $(WAY_NETLIST_CASES); do folder=$(CHAIN_CASE_DIR)/$$case; \
	  $(call faulty_case,$(WAY_DIR)/final.v,$$folder,$(call chain_file,keymatch_way,$$folder/chains.csv,$$folder,$(WAY_CHAIN_REPORT),$$folder/final.v)); \
	done
	@for case in $(TOP_NETLIST_CASES); do folder=$(CHAIN_CASE_DIR)/$$case; \
	  $(call faulty_case,$(TOP_DIR)/final.v,$$folder,$(call chain_file,keymatch,$$folder/chains.csv,$$folder,$(TOP_CHAIN_REPORT),$$folder/final.v,$(WAY_CHAIN_REPORT),$(WAY_DIR)/final.v)); \
	done
.PHONY: chain_cases
