# TOP FLOW
# Included by the top Makefile after tools/tools.mk and flow/flow.mk. One database per stage under build/keymatch/.
TOP_DIR = $(BUILD)/keymatch
TOP_SCRIPTS = $(FLOW_DIR)/top

# TOP SETTINGS
define top_settings
$1: THREADS = 4
$1: export DESIGN = keymatch
$1: export SDC = $(TOP_SDC)
$1: export REPORTS = $(TOP_DIR)/reports
$1: export CORNER ?= SS
$1: export PARTITION = keymatch_way
$1: export PARTITION_LEF = $(WAY_ABSTRACT)/keymatch_way.lef
$1: export PARTITION_LIB = $(WAY_ABSTRACT)/keymatch_way_$$(CORNER).lib
$1: export PLACE_SITE = asap7sc7p5t
$1: export MIN_ROUTING_LAYER = M2
$1: export MAX_ROUTING_LAYER = M7
$1: export MIN_CLOCK_LAYER = M4
$1: export LAYER_ADJUSTMENT = 0.25
$1: export CHANNEL_WIDTH = 10.8
$1: export SPINE_HEIGHT = 76
$1: export SPINE_MARGIN = 1.0
$1: export TAP_CELL = TAPCELL_ASAP7_75t_R
$1: export TAP_DISTANCE = 25
$1: export MESH_WIDTH = 1.6
$1: export MESH_PITCH = 10.0
$1: export MESH_OFFSET = 2.0
$1: export PARTITION_STRAP_WIDTH = 0.544
$1: export PARTITION_STRAP_PITCH = 5.4
$1: export BUMP_PITCH = 40
$1: export BUMP_SIZE = 16
$1: export IO_PLACER_H = M4 M6
$1: export IO_PLACER_V = M5
$1: export REGION_DENSITY = 0.35
$1: export REGION_MIN_WIDTH = 20
$1: export BANK_BAND = 20
$1: export WEST_REGISTERS = u_ingress.*
$1: export BANK_REGISTERS = u_broadcast.*
$1: export EAST_REGISTERS = u_combine.res_*
$1: export TOP_CHAINS = 6
$1: export CHAIN_LIMIT = 800
$1: export PLACE_DENSITY = 0.50
$1: export PORT_BUFFER = BUFx4_ASAP7_75t_R
$1: export SUPPLY_VOLTAGE = 0.63
$1: export PARTITION_POWER = 0.075
endef
$(eval $(call top_settings,$(TOP_DIR)/%))

# TOP STAGES
# Each stage reads the database of the one before, so a changed script reruns from its own stage.
TOP_COMMON = $(TOP_SCRIPTS)/load.tcl $(FLOW_DIR)/common/report.tcl
TOP_VIEWS = $(WAY_ABSTRACT)/keymatch_way.lef $(WAY_ABSTRACT)/keymatch_way_SS.lib

$(TOP_DIR)/1_floorplan.odb: $(SYNTH_DIR)/keymatch.v $(TOP_VIEWS) $(TOP_SDC) \
    $(TOP_SCRIPTS)/1_floorplan.tcl $(TOP_COMMON)
	$(call layout_stage,$(TOP_SCRIPTS)/1_floorplan.tcl,$<,$@,$(TOP_DIR)/logs/1_floorplan.log)
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_SCRIPTS)/2_pdn.tcl
	$(call layout_stage,$(TOP_SCRIPTS)/2_pdn.tcl,$<,$@,$(TOP_DIR)/logs/2_pdn.log)
$(TOP_DIR)/3_pins.odb: $(TOP_DIR)/2_pdn.odb $(TOP_SCRIPTS)/3_pins.tcl
	$(call layout_stage,$(TOP_SCRIPTS)/3_pins.tcl,$<,$@,$(TOP_DIR)/logs/3_pins.log)
$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/3_pins.odb $(TOP_SCRIPTS)/4_scan.tcl
	$(call layout_stage,$(TOP_SCRIPTS)/4_scan.tcl,$<,$@,$(TOP_DIR)/logs/4_scan.log)
$(TOP_DIR)/5_global.odb: $(TOP_DIR)/4_scan.odb $(TOP_SCRIPTS)/5_global.tcl
	$(call layout_stage,$(TOP_SCRIPTS)/5_global.tcl,$<,$@,$(TOP_DIR)/logs/5_global.log)
$(TOP_DIR)/6_detail.odb: $(TOP_DIR)/5_global.odb $(TOP_SCRIPTS)/6_detail.tcl
	$(call layout_stage,$(TOP_SCRIPTS)/6_detail.tcl,$<,$@,$(TOP_DIR)/logs/6_detail.log)
$(TOP_DIR)/6_detail.def: $(TOP_DIR)/6_detail.odb
$(TOP_DIR)/6_detail.png: $(TOP_DIR)/6_detail.def $(TOP_SCRIPTS)/picture.tcl
	$(call picture,$(TOP_SCRIPTS)/picture.tcl,$<,$@)

# Static drop of the top's grid at the bumps, an estimate beside sign-off's.
$(TOP_DIR)/reports/6_detail.ir.txt: $(TOP_DIR)/6_detail.odb $(TOP_SCRIPTS)/ir.tcl
	$(call layout_stage,$(TOP_SCRIPTS)/ir.tcl,$<,$@,$(TOP_DIR)/logs/ir.log)

top_floorplan: $(TOP_DIR)/1_floorplan.odb
top_pdn: $(TOP_DIR)/2_pdn.odb
top_pins: $(TOP_DIR)/3_pins.odb
top_scan: $(TOP_DIR)/4_scan.odb
top_global: $(TOP_DIR)/5_global.odb
top_detail: $(TOP_DIR)/6_detail.odb
top_place: $(TOP_DIR)/6_detail.png
top_ir: $(TOP_DIR)/reports/6_detail.ir.txt
.PHONY: top_floorplan top_pdn top_pins top_scan top_global top_detail top_place top_ir

# FLOORPLAN AND SCAN TARGETS
top_check: export PARTITION = keymatch_way
top_check: export PARTITION_LEF = $(WAY_ABSTRACT)/keymatch_way.lef
top_check: export MAX_ROUTING_LAYER = M7
top_check: export LAYER_LIMIT = M7
top_check: export WAY_CHAINS = 6
top_check: export TOP_CHAINS = 6
top_check: export CHAIN_LIMIT = 800
top_check: $(TOP_DIR)/6_detail.def
	DEF=$(or $(TOP_CHECK_DEF),$<) $(VIEWER) scripts/check_top_floorplan.tcl
.PHONY: top_check
