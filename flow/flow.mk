# PATHS
# The recipes come from tools/tools.mk, which is included first.
FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= build
SYNTH_DIR = $(BUILD)/synth
WAY_DIR = $(BUILD)/keymatch_way

export FLOW_DIR
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SOURCES
WAY_SOURCES ?= rtl/keymatch_pkg.sv $(wildcard rtl/keymatch_way*.sv) rtl/keymatch_clock_gate.sv \
  $(wildcard rtl/keymatch_sram_*.sv)
TOP_SOURCES ?= rtl/keymatch_pkg.sv $(filter-out rtl/keymatch_pkg.sv,$(wildcard rtl/keymatch*.sv))

# Synthesis and layout read the bist constraints. They hold every func path at the same clock, and
# the BIST engine's paths, which func holds constant, besides.
WAY_SDC ?= constraints/keymatch_way.bist.sdc
TOP_SDC ?= constraints/keymatch.bist.sdc

# SYNTHESIS
$(SYNTH_DIR)/keymatch_way.v: $(WAY_SOURCES) $(WAY_SDC) $(TOOLS_DIR)synth.tcl
	$(call synthesize,keymatch_way,$@,$(WAY_SDC),$(WAY_SOURCES))

# The top's reset synchronizer needs the one flop with an asynchronous clear. It has no scan twin
# and stays out of the chains. The partitions are timed by their slow view, so the partition is
# built first.
WAY_SLOW_VIEW = $(BUILD)/keymatch_way/abstract/keymatch_way_SS.lib
$(SYNTH_DIR)/keymatch.v: $(TOP_SOURCES) $(TOP_SDC) $(TOOLS_DIR)synth.tcl $(WAY_SLOW_VIEW)
	$(call synthesize,keymatch,$@,$(TOP_SDC),$(TOP_SOURCES),keymatch_way,DFFASRHQNx1_*,$(WAY_SLOW_VIEW))

# PARTITION SETTINGS
define way_settings
$1: export DESIGN = keymatch_way
$1: export SDC = $(WAY_SDC)
$1: export REPORTS = $(WAY_DIR)/reports
$1: export CORNER ?= SS
$1: export MIN_ROUTING_LAYER = M2
$1: export MAX_ROUTING_LAYER = M6
$1: export LAYER_LIMIT = M6
$1: export CORE_UTILIZATION = 62
$1: export CORE_MARGIN = 1.08
$1: export STAGE_CHANNEL = 10.0
$1: export MACRO_HALO = 1.0
$1: export TAP_CELL = TAPCELL_ASAP7_75t_R
$1: export TAP_DISTANCE = 25
$1: export BANK_PATTERN = g_stage\[(\d)\]\..*g_bank\[(\d)\]
$1: export WAY_CHAINS = 6
$1: export CHAIN_LIMIT = 800
$1: export PLACE_DENSITY = 0.60
$1: export STAGE_LOAD = $(FLOW_DIR)/common/load.tcl
$1: export SPARE_LEVEL = way
$1: export SPARE_VT = R
$1: export SPARE_MACRO_HALO = 1.0
$1: export SPARE_SEARCH = 12
$1: export SPARE_UNITS = fingerprint=u_fingerprint.bank_write*,u_fingerprint.bank_enable*,u_fingerprint.bank_address*,u_fingerprint.held*,u_fingerprint.leaving*,u_fingerprint.ready*,u_fingerprint.recent*,u_fingerprint.older* \
  reply=u_reply.* bist=u_bist.* keypipe=u_keypipe.u_gate_*
$1: export SPARE_LINES = 24.1,15,160,29 1.5,9,9,1
$1: export SPARE_CHANNEL_MAX = 12
$1: export SPARE_PIN_KEEPOUT = 3.0
$1: export SPARE_CLOCK_DRIVER = u_clock.u_root_gate.g_x4.u_cell
$1: export SPARE_CLOCK_PORT = clk
# Set here, because a stage built as a prerequisite of the top or of the way enable ECO would
# otherwise take their values (make passes a target's variables on to its prerequisites).
$1: export KEEP_PLACEMENT = 0
$1: export NOISE_REPAIR = 1
endef
$(eval $(call way_settings,$(WAY_DIR)/%))
$(eval $(call way_settings,way_check))

# PARTITION STAGES
# Each stage reads the database of the one before, so a changed script reruns from its own stage.
WAY_COMMON = $(FLOW_DIR)/common/load.tcl $(FLOW_DIR)/common/report.tcl

$(WAY_DIR)/1_floorplan.odb: $(SYNTH_DIR)/keymatch_way.v $(FLOW_DIR)/way/1_floorplan.tcl $(WAY_COMMON)
	$(call layout_stage,$(FLOW_DIR)/way/1_floorplan.tcl,$<,$@,$(WAY_DIR)/logs/1_floorplan.log)
$(WAY_DIR)/2_pdn.odb: $(WAY_DIR)/1_floorplan.odb $(FLOW_DIR)/way/2_pdn.tcl
	$(call layout_stage,$(FLOW_DIR)/way/2_pdn.tcl,$<,$@,$(WAY_DIR)/logs/2_pdn.log)
$(WAY_DIR)/3_pins.odb: $(WAY_DIR)/2_pdn.odb $(FLOW_DIR)/way/3_pins.tcl
	$(call layout_stage,$(FLOW_DIR)/way/3_pins.tcl,$<,$@,$(WAY_DIR)/logs/3_pins.log)
$(WAY_DIR)/4_scan.odb: $(WAY_DIR)/3_pins.odb $(FLOW_DIR)/way/4_scan.tcl
	$(call layout_stage,$(FLOW_DIR)/way/4_scan.tcl,$<,$@,$(WAY_DIR)/logs/4_scan.log)
$(WAY_DIR)/5_1_place.odb: $(WAY_DIR)/4_scan.odb $(FLOW_DIR)/way/5_1_place.tcl
	$(call layout_stage,$(FLOW_DIR)/way/5_1_place.tcl,$<,$@,$(WAY_DIR)/logs/5_1_place.log)
$(WAY_DIR)/5_2_spares.odb: $(WAY_DIR)/5_1_place.odb $(FLOW_DIR)/common/spares.tcl $(FLOW_DIR)/common/spare_check.tcl
	$(call layout_stage,$(FLOW_DIR)/common/spares.tcl,$<,$@,$(WAY_DIR)/logs/5_2_spares.log)
$(WAY_DIR)/5_global.odb: $(WAY_DIR)/5_2_spares.odb $(FLOW_DIR)/way/5_global.tcl
	$(call layout_stage,$(FLOW_DIR)/way/5_global.tcl,$<,$@,$(WAY_DIR)/logs/5_global.log)
$(WAY_DIR)/6_detail.odb: $(WAY_DIR)/5_global.odb $(FLOW_DIR)/way/6_detail.tcl
	$(call layout_stage,$(FLOW_DIR)/way/6_detail.tcl,$<,$@,$(WAY_DIR)/logs/6_detail.log)
$(WAY_DIR)/6_detail.def: $(WAY_DIR)/6_detail.odb
$(WAY_DIR)/6_detail.png: $(WAY_DIR)/6_detail.def $(FLOW_DIR)/common/picture.tcl
	$(call picture,$(FLOW_DIR)/common/picture.tcl,$<,$@)

# SPARE CELLS
# The stage that creates the spare clusters writes their record, and every stage after it compares
# the spares with that record (flow/common/spare_check.tcl).
WAY_SPARE_STAGES = 5_2_spares.odb 5_global.odb 6_detail.odb 7_cts.odb 8_1_global_route.odb \
  8_2_detail_route.odb 8_3_eco.odb final.odb
$(addprefix $(WAY_DIR)/,$(WAY_SPARE_STAGES)): private export SPARE_RECORD = $(WAY_DIR)/reports/spares.txt

# FLOORPLAN AND SCAN TARGETS
WAY_CHECK_DEF ?= $(WAY_DIR)/6_detail.def
way_check: $(WAY_CHECK_DEF)
	DEF=$< $(VIEWER) scripts/check_floorplan.tcl

way_equivalence: $(SYNTH_DIR)/keymatch_way.v
	$(call prove_equal,keymatch_way,$<,$(WAY_SOURCES),$(WAY_DIR)/equivalence)

way_synth: $(SYNTH_DIR)/keymatch_way.v
way_floorplan: $(WAY_DIR)/1_floorplan.odb
way_pdn: $(WAY_DIR)/2_pdn.odb
way_pins: $(WAY_DIR)/3_pins.odb
way_scan: $(WAY_DIR)/4_scan.odb
way_spares: $(WAY_DIR)/5_2_spares.odb
way_global: $(WAY_DIR)/5_global.odb
way_detail: $(WAY_DIR)/6_detail.odb
way_place: $(WAY_DIR)/6_detail.png
top_synth: $(SYNTH_DIR)/keymatch.v
.PHONY: way_check way_equivalence way_synth way_floorplan way_pdn way_pins way_scan way_spares way_global way_detail way_place top_synth

# ABSTRACT
# Each corner's view is written in a session of its own, from constraints without the port drivers,
# whose delay would otherwise count into every arc of the view. The slow session writes the LEF too.
WAY_ABSTRACT = $(WAY_DIR)/abstract
WAY_VIEW_SOURCE ?= $(WAY_DIR)/final.odb
WAY_CORNERS = SS TT FF

$(WAY_ABSTRACT)/keymatch_way.views.sdc: $(WAY_SDC)
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

define way_view
$(WAY_ABSTRACT)/keymatch_way_$1.lib: $(WAY_VIEW_SOURCE) $(WAY_ABSTRACT)/keymatch_way.views.sdc $(FLOW_DIR)/way/abstract.tcl \
    $(FLOW_DIR)/way/corners.tcl
	$$(call layout_stage,$(FLOW_DIR)/way/abstract.tcl,$(WAY_VIEW_SOURCE),$$@,$(WAY_DIR)/logs/abstract_$1.log)
$(WAY_ABSTRACT)/keymatch_way_$1.lib: export CORNER = $1
$(WAY_ABSTRACT)/keymatch_way_$1.lib: export CORNERS = $1
$(WAY_ABSTRACT)/keymatch_way_$1.lib: export STAGE_SPEF = $(basename $(WAY_VIEW_SOURCE)).spef
$(WAY_ABSTRACT)/keymatch_way_$1.lib: export SDC = $(WAY_ABSTRACT)/keymatch_way.views.sdc
endef
$(foreach corner,$(WAY_CORNERS),$(eval $(call way_view,$(corner))))
$(WAY_ABSTRACT)/keymatch_way.lef: $(WAY_ABSTRACT)/keymatch_way_SS.lib

way_abstract: $(WAY_ABSTRACT)/keymatch_way.lef $(foreach corner,$(WAY_CORNERS),$(WAY_ABSTRACT)/keymatch_way_$(corner).lib)
.PHONY: way_abstract

# CLOCK TREE AND ROUTING SETTINGS
# From the tree on, every stage times the slow and the fast corner together.
define way_routing_settings
$1: export CORNERS = SS FF
$1: export MIN_CLOCK_LAYER = M4
$1: export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
$1: export SRAM_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
$1: export SRAM_FEED_BUFFER = BUFx24_ASAP7_75t_L
$1: export SRAM_PAD_BUFFER = BUFx12f_ASAP7_75t_L
$1: export SRAM_BRANCH_LEAD_PS = 12
$1: export LAYOUT_MACRO_DERATE = 1.15
$1: export LAYOUT_MACRO_HOLD_PS = 14
$1: export SETUP_MARGIN = 20
$1: export HOLD_MARGIN = 5
endef
$(eval $(call way_routing_settings,$(WAY_DIR)/%))

# The final stage reports the typical corner too, where the clock slew is judged. Each threshold
# flavour has its own fill, since a gap takes the implant of its neighbours.
$(WAY_DIR)/final.odb: export CORNERS = SS TT FF
$(WAY_DIR)/final.odb: export FILL_CELLS = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
  DECAPx10_ASAP7_75t_$(vt))

# CLOCK TREE AND ROUTING STAGES
WAY_CORNERS_TCL = $(FLOW_DIR)/way/corners.tcl $(FLOW_DIR)/common/report.tcl

$(WAY_DIR)/7_cts.odb: $(WAY_DIR)/6_detail.odb $(FLOW_DIR)/way/7_cts.tcl $(WAY_CORNERS_TCL)
	$(call layout_stage,$(FLOW_DIR)/way/7_cts.tcl,$<,$@,$(WAY_DIR)/logs/7_cts.log)
$(WAY_DIR)/8_1_global_route.odb: $(WAY_DIR)/7_cts.odb $(FLOW_DIR)/way/8_1_global_route.tcl $(WAY_CORNERS_TCL)
	$(call layout_stage,$(FLOW_DIR)/way/8_1_global_route.tcl,$<,$@,$(WAY_DIR)/logs/8_1_global_route.log)
$(WAY_DIR)/8_2_detail_route.odb: $(WAY_DIR)/8_1_global_route.odb $(FLOW_DIR)/way/8_2_detail_route.tcl $(WAY_CORNERS_TCL)
	$(call layout_stage,$(FLOW_DIR)/way/8_2_detail_route.tcl,$<,$@,$(WAY_DIR)/logs/8_2_detail_route.log)
# The threshold swap ECO picks its cells on the extracted routed database and swaps them on the
# database as the router left it, in two sessions.
$(WAY_DIR)/8_3_eco.odb: export ECO_SWAPS = $(WAY_DIR)/reports/8_3_swaps.txt
$(WAY_DIR)/8_3_eco.odb: export ECO_SETUP_MARGIN_PS = 8
$(WAY_DIR)/8_3_eco.odb: $(WAY_DIR)/8_2_detail_route.odb $(FLOW_DIR)/way/8_3_eco.tcl $(WAY_CORNERS_TCL)
	$(call layout_stage,$(FLOW_DIR)/way/8_3_eco.tcl,$<,$(WAY_DIR)/reports/8_3_swaps.txt,$(WAY_DIR)/logs/8_3_pick.log)
	$(call layout_stage,$(FLOW_DIR)/way/8_3_eco.tcl,$<,$@,$(WAY_DIR)/logs/8_3_apply.log)
$(WAY_DIR)/final.odb: $(WAY_DIR)/8_3_eco.odb $(FLOW_DIR)/way/9_final.tcl $(WAY_CORNERS_TCL)
	$(call layout_stage,$(FLOW_DIR)/way/9_final.tcl,$<,$@,$(WAY_DIR)/logs/9_final.log)

# The DEF, netlist and SPEF are written with the database, so steps that read them depend on it.
$(WAY_DIR)/final.def $(WAY_DIR)/final.v $(WAY_DIR)/final.spef: $(WAY_DIR)/final.odb
$(WAY_DIR)/final.png: $(WAY_DIR)/final.odb $(FLOW_DIR)/common/picture.tcl
	$(call picture,$(FLOW_DIR)/common/picture.tcl,$(WAY_DIR)/final.def,$@)

# GDS
# KLayout puts the kit's cell layouts under the final DEF.
PYTHON_EXE ?= python3
$(WAY_DIR)/final.gds: $(WAY_DIR)/final.odb $(FLOW_DIR)/way/gds.py
	STAGE_INPUT=$(WAY_DIR)/final.def STAGE_OUTPUT=$@ $(STAMP) $(WAY_DIR)/logs/gds.log.time \
	  $(PYTHON_EXE) $(FLOW_DIR)/way/gds.py > $(WAY_DIR)/logs/gds.log 2>&1 || (tail -20 $(WAY_DIR)/logs/gds.log; exit 1)
	@cat $(WAY_DIR)/logs/gds.log.time

# ROUTING TARGETS
way_cts: $(WAY_DIR)/7_cts.odb
way_global_route: $(WAY_DIR)/8_1_global_route.odb
way_detail_route: $(WAY_DIR)/8_2_detail_route.odb
way_eco: $(WAY_DIR)/8_3_eco.odb
way_final: $(WAY_DIR)/final.png
way_gds: $(WAY_DIR)/final.gds
way_route: way_final way_gds way_abstract
.PHONY: way_cts way_global_route way_detail_route way_eco way_final way_gds way_route

# IR DROP
# Static drop on each rail at the slow corner, fed at the M6 pins, with the macros' power from the
# limits. It stands in for sign-off's ir check where the workload cannot run, and runs in OpenROAD
# on the DEF as that check does, with the power and the drop in sessions of their own. Every net
# without a clock toggles 0.2 times a cycle and every clock net at its full rate, gated or not.
# The cells then draw 13 mW, against 7.4 mW in the workload.
WAY_IR_INPUT ?= $(WAY_DIR)/final.def
WAY_IR_ACTIVITY ?= 0.2
WAY_IR_REPORTS ?= $(WAY_DIR)/reports

way_ir: export CORNER = SS
way_ir: export IR_INPUT = $(WAY_IR_INPUT)
way_ir: export IR_SDC = constraints/keymatch_way.func.sdc
way_ir: export IR_LIMITS = signoff/keymatch_way.limits.toml
way_ir: export IR_ACTIVITY = $(WAY_IR_ACTIVITY)
way_ir: export REPORTS = $(WAY_IR_REPORTS)
way_ir: $(WAY_IR_INPUT) scripts/check_ir_way.tcl
	@mkdir -p $(WAY_IR_REPORTS) && rm -f $(WAY_IR_REPORTS)/ir.txt $(WAY_IR_REPORTS)/ir_power.txt
	IR_STEP=power $(VIEWER) -threads $(THREADS) scripts/check_ir_way.tcl > $(WAY_IR_REPORTS)/ir_power.log 2>&1 \
	  || (tail -20 $(WAY_IR_REPORTS)/ir_power.log; exit 1)
	IR_STEP=drop $(VIEWER) -threads $(THREADS) scripts/check_ir_way.tcl > $(WAY_IR_REPORTS)/ir.log 2>&1; status=$$?; \
	  cat $(WAY_IR_REPORTS)/ir.txt 2>/dev/null || tail -20 $(WAY_IR_REPORTS)/ir.log; exit $$status
.PHONY: way_ir
