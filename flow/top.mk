# TOP FLOW
# Included by the top Makefile after tools/tools.mk and flow/flow.mk. One database per stage under build/keymatch/.
TOP_DIR = $(BUILD)/keymatch
TOP_SCRIPTS = $(FLOW_DIR)/top

# TOP SETTINGS
define top_settings
$1: THREADS = 8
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
$1: export MESH_WIDTH = 2.0
$1: export MESH_PITCH = 10.0
# M8 straps keep 1 um clear of the partitions' edges, where their via stacks took the pins'
# access and broke V7 spacing. Of the offsets that do so, this one gives the least drop.
$1: export MESH_OFFSET = 10.5
$1: export PARTITION_STRAP_WIDTH = 0.544
$1: export PARTITION_STRAP_PITCH = 1.35
$1: export PARTITION_MESH_WIDTH = 0.98
$1: export PARTITION_MESH_PITCH = 3.0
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
$1: export BANK_DENSITY = 0.07
$1: export PLACE_DENSITY = 0.40
$1: export PORT_BUFFER = BUFx4_ASAP7_75t_R
$1: export SUPPLY_VOLTAGE = 0.63
$1: export PARTITION_POWER = 0.075
$1: export KEY_INPUT_HOLD_PS = 12
# The way enable ECO sets 1 for its own stages; a top stage that it builds must not take that.
$1: export KEEP_PLACEMENT = 0
$1: export STAGE_LOAD = $(TOP_SCRIPTS)/load.tcl
$1: export SPARE_LEVEL = top
$1: export SPARE_VT = R
$1: export SPARE_MACRO_HALO = 1.0
$1: export SPARE_SEARCH = 12
$1: export SPARE_UNITS = command=u_command.* registers=u_registers.* combine=u_combine.* \
  bist=u_bist_collect.* hash=u_hash.*
$1: export SPARE_LINES = 151.9,15,722,60 188.9,45,705,60 188.9,15,15,60 188.9,722,722,60
$1: export SPARE_CHANNEL_MAX = 0
$1: export SPARE_PIN_KEEPOUT = 0
$1: export SPARE_CLOCK_DRIVER =
$1: export SPARE_CLOCK_PORT = clk
endef
$(eval $(call top_settings,$(TOP_DIR)/%))

# SPARE CELLS
# From the stage that creates them on, every stage compares the spares with their record.
TOP_SPARE_RECORD = $(TOP_DIR)/reports/spares.txt
TOP_SPARE_STAGES = 5_2_spares.odb 5_global.odb 6_detail.odb 7_cts.odb 8_1_global_route.odb \
  8_2_detail_route.odb final.odb
$(addprefix $(TOP_DIR)/,$(TOP_SPARE_STAGES)): private export SPARE_RECORD = $(TOP_SPARE_RECORD)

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
$(TOP_DIR)/5_1_place.odb: $(TOP_DIR)/4_scan.odb $(TOP_SCRIPTS)/5_1_place.tcl
	$(call layout_stage,$(TOP_SCRIPTS)/5_1_place.tcl,$<,$@,$(TOP_DIR)/logs/5_1_place.log)
$(TOP_DIR)/5_2_spares.odb: $(TOP_DIR)/5_1_place.odb $(FLOW_DIR)/common/spares.tcl $(FLOW_DIR)/common/spare_check.tcl
	$(call layout_stage,$(FLOW_DIR)/common/spares.tcl,$<,$@,$(TOP_DIR)/logs/5_2_spares.log)
$(TOP_DIR)/5_global.odb: $(TOP_DIR)/5_2_spares.odb $(TOP_SCRIPTS)/5_global.tcl
	$(call layout_stage,$(TOP_SCRIPTS)/5_global.tcl,$<,$@,$(TOP_DIR)/logs/5_global.log)
$(TOP_DIR)/6_detail.odb: $(TOP_DIR)/5_global.odb $(TOP_SCRIPTS)/6_detail.tcl
	$(call layout_stage,$(TOP_SCRIPTS)/6_detail.tcl,$<,$@,$(TOP_DIR)/logs/6_detail.log)
$(TOP_DIR)/6_detail.def: $(TOP_DIR)/6_detail.odb
$(TOP_DIR)/6_detail.png: $(TOP_DIR)/6_detail.def $(TOP_SCRIPTS)/picture.tcl
	$(call picture,$(TOP_SCRIPTS)/picture.tcl,$<,$@)

# Static drop of the top's grid at the bumps, an estimate beside sign-off's.
$(TOP_DIR)/reports/6_detail.ir.txt: $(TOP_DIR)/6_detail.odb $(TOP_SCRIPTS)/ir.tcl
	$(call layout_stage,$(TOP_SCRIPTS)/ir.tcl,$<,$@,$(TOP_DIR)/logs/ir.log)

# FEED POINTS
# Sign-off's IR feed points in the top's configuration are derived from the pads and M9 straps
# that the grid stage writes with its database. The check fails once they no longer agree.
TOP_FEED_CONFIG ?= signoff/keymatch.setup.toml
TOP_FEED_FILES = $(TOP_DIR)/reports/power_sources.toml $(TOP_DIR)/reports/bumps.txt
$(TOP_FEED_FILES): $(TOP_DIR)/2_pdn.odb

top_feed_points: $(TOP_FEED_FILES) scripts/check_feed_points.py
	python3 scripts/check_feed_points.py $(TOP_FEED_CONFIG) $(TOP_FEED_FILES)
.PHONY: top_feed_points

top_floorplan: $(TOP_DIR)/1_floorplan.odb
top_pdn: $(TOP_DIR)/2_pdn.odb
top_pins: $(TOP_DIR)/3_pins.odb
top_scan: $(TOP_DIR)/4_scan.odb
top_spares: $(TOP_DIR)/5_2_spares.odb
top_global: $(TOP_DIR)/5_global.odb
top_detail: $(TOP_DIR)/6_detail.odb
top_place: $(TOP_DIR)/6_detail.png
top_ir: $(TOP_DIR)/reports/6_detail.ir.txt
.PHONY: top_floorplan top_pdn top_pins top_scan top_spares top_global top_detail top_place top_ir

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

# CLOCK TREE AND ROUTING SETTINGS
# From the tree on, every stage times the slow and the fast corner together, each with the
# partition's view of that corner.
define top_routing_settings
$1: export CORNERS = SS FF
$1: export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
$1: export TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
$1: export CLOCK_SKEW = 20
$1: export DELAY_BUFFER = BUFx4_ASAP7_75t_L
# The partitions' registers are aimed this far ahead of the top's at SS. Flat timing takes the
# mean over both levels, seven in eight of whose registers are the partitions', and sign-off's
# extraction put the partition clock pins 15 to 20 ps later than the flow's estimate. With the
# partitions aimed at the top's registers, release 1.2's partition registers came 40 ps after them
# in flat timing, and the top's input ports missed setup by 7.3 ps there.
$1: export PARTITION_CLOCK_LEAD = 15
$1: export LATE_CLOCK_GATES = u_hash.u_sum_gate.*
# Clock trunks keep to M6 and M7. On M4 to M7 their routes strayed further from the tree's
# estimate, and the port registers came out 31 ps from the mean.
$1: export MIN_CLOCK_LAYER = M6
$1: export SETUP_MARGIN = 10
$1: export HOLD_MARGIN = 5
$1: export ROUTED_SETUP_MARGIN = 10
$1: export ROUTED_HOLD_MARGIN = 10
$1: export ROUTED_REPAIR_ROUNDS = 3
$1: export NOISE_REPAIR = 0
endef
$(eval $(call top_routing_settings,$(TOP_DIR)/7_cts.odb))
$(eval $(call top_routing_settings,$(TOP_DIR)/8_1_global_route.odb))
$(eval $(call top_routing_settings,$(TOP_DIR)/8_2_detail_route.odb))
$(eval $(call top_routing_settings,$(TOP_DIR)/final.odb))

# The final stage reports the typical corner too, where the clock slew is judged.
$(TOP_DIR)/final.odb: export CORNERS = SS TT FF
$(TOP_DIR)/final.odb: export FILL_CELLS = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
  DECAPx10_ASAP7_75t_$(vt))

# CLOCK TREE AND ROUTING STAGES
TOP_CORNERS_TCL = $(TOP_SCRIPTS)/corners.tcl $(FLOW_DIR)/common/report.tcl
TOP_ALL_VIEWS = $(WAY_ABSTRACT)/keymatch_way.lef $(foreach corner,$(WAY_CORNERS),$(WAY_ABSTRACT)/keymatch_way_$(corner).lib)

$(TOP_DIR)/7_cts.odb: $(TOP_DIR)/6_detail.odb $(TOP_SCRIPTS)/7_cts.tcl $(TOP_CORNERS_TCL) $(TOP_ALL_VIEWS)
	$(call layout_stage,$(TOP_SCRIPTS)/7_cts.tcl,$<,$@,$(TOP_DIR)/logs/7_cts.log)

$(TOP_DIR)/8_1_global_route.odb: $(TOP_DIR)/7_cts.odb $(TOP_SCRIPTS)/8_1_global_route.tcl $(TOP_CORNERS_TCL)
	$(call layout_stage,$(TOP_SCRIPTS)/8_1_global_route.tcl,$<,$@,$(TOP_DIR)/logs/8_1_global_route.log)

$(TOP_DIR)/8_2_detail_route.odb: $(TOP_DIR)/8_1_global_route.odb $(TOP_SCRIPTS)/8_2_detail_route.tcl $(TOP_CORNERS_TCL)
	$(call layout_stage,$(TOP_SCRIPTS)/8_2_detail_route.tcl,$<,$@,$(TOP_DIR)/logs/8_2_detail_route.log)
$(TOP_DIR)/final.odb: $(TOP_DIR)/8_2_detail_route.odb $(TOP_SCRIPTS)/9_final.tcl $(TOP_CORNERS_TCL)
	$(call layout_stage,$(TOP_SCRIPTS)/9_final.tcl,$<,$@,$(TOP_DIR)/logs/9_final.log)

# The DEF, netlist and SPEF are written with the database, so steps that read them depend on it.
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb
$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb $(TOP_SCRIPTS)/routed_picture.tcl
	$(call picture,$(TOP_SCRIPTS)/routed_picture.tcl,$(TOP_DIR)/final.def,$@)

# GDS
# KLayout puts the kit's cell layouts and the partition's own GDS under the final DEF.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TOP_SCRIPTS)/gds.py $(WAY_DIR)/final.gds $(WAY_ABSTRACT)/keymatch_way.lef
	STAGE_INPUT=$(TOP_DIR)/final.def STAGE_OUTPUT=$@ PARTITION_GDS=$(WAY_DIR)/final.gds \
	  $(STAMP) $(TOP_DIR)/logs/gds.log.time $(PYTHON_EXE) $(TOP_SCRIPTS)/gds.py > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || (tail -20 $(TOP_DIR)/logs/gds.log; exit 1)
	@cat $(TOP_DIR)/logs/gds.log.time

top_cts: $(TOP_DIR)/7_cts.odb
top_global_route: $(TOP_DIR)/8_1_global_route.odb
top_detail_route: $(TOP_DIR)/8_2_detail_route.odb
top_final: $(TOP_DIR)/final.png
top_gds: $(TOP_DIR)/final.gds
top_route: top_final top_gds
.PHONY: top_cts top_global_route top_detail_route top_final top_gds top_route

# ABSTRACT
# The top's views for the chip, written as the partition's are: a session per corner, from
# constraints without the port drivers, each reading the partition's view of its corner.
TOP_ABSTRACT = $(TOP_DIR)/abstract

$(TOP_ABSTRACT)/keymatch.views.sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

define top_view
$(TOP_ABSTRACT)/keymatch_$1.lib: $(TOP_DIR)/final.odb $(TOP_ABSTRACT)/keymatch.views.sdc $(TOP_SCRIPTS)/abstract.tcl \
    $(TOP_CORNERS_TCL) $(TOP_ALL_VIEWS)
	$$(call layout_stage,$(TOP_SCRIPTS)/abstract.tcl,$(TOP_DIR)/final.odb,$$@,$(TOP_DIR)/logs/abstract_$1.log)
$(TOP_ABSTRACT)/keymatch_$1.lib: export CORNER = $1
$(TOP_ABSTRACT)/keymatch_$1.lib: export CORNERS = $1
$(TOP_ABSTRACT)/keymatch_$1.lib: export STAGE_SPEF = $(TOP_DIR)/final.spef
$(TOP_ABSTRACT)/keymatch_$1.lib: export SDC = $(TOP_ABSTRACT)/keymatch.views.sdc
$(TOP_ABSTRACT)/keymatch_$1.lib: export KEY_INPUT_HOLD_PS = 0
endef
$(foreach corner,$(WAY_CORNERS),$(eval $(call top_view,$(corner))))
$(TOP_ABSTRACT)/keymatch.lef: $(TOP_ABSTRACT)/keymatch_SS.lib

top_abstract: $(TOP_ABSTRACT)/keymatch.lef $(foreach corner,$(WAY_CORNERS),$(TOP_ABSTRACT)/keymatch_$(corner).lib)
.PHONY: top_abstract

# FLAT TIMING
# Both levels from the netlists and parasitics of their whole sign-off runs (layout/final.v and
# parasitics/CORNER.spef under each run's folder), in a session for each mode and corner, so that
# flat timing reads the same extraction as sign-off. Without those runs the check fails. The mode
# controls times the paths from scan_en and test_mode as layout does (scripts/flat_timing.tcl).
# FLAT_PERIOD sets a shorter clock, to see the check fail. The stand-alone timer runs it, since the
# router's timer finds no partition instance for read_spef -path.
FLAT_DIR = $(TOP_DIR)/flat
FLAT_MODES ?= func bist shift controls
FLAT_CORNERS ?= SS FF
FLAT_TOP_RUN = $(BUILD)/signoff/keymatch
FLAT_WAY_RUN = $(BUILD)/signoff/keymatch_way

# The release fault of this check runs during the top's own sign-off, whose folder is not there
# yet, so it points these at the flow's final netlists and parasitics.
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_WAY_NETLIST ?= $(FLAT_WAY_RUN)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RUN)/parasitics/CORNER.spef
FLAT_WAY_SPEF ?= $(FLAT_WAY_RUN)/parasitics/CORNER.spef

flat_timing: export DESIGN = keymatch
flat_timing: export PARTITION = keymatch_way
flat_timing: export TOP_NETLIST = $(FLAT_TOP_NETLIST)
flat_timing: export PARTITION_NETLIST = $(FLAT_WAY_NETLIST)
flat_timing: export REPORTS = $(FLAT_DIR)
flat_timing: export FLAT_PERIOD ?=
flat_timing: scripts/flat_timing.tcl
	@for file in $(FLAT_TOP_NETLIST) $(FLAT_WAY_NETLIST) \
	  $(foreach corner,$(FLAT_CORNERS),$(subst CORNER,$(corner),$(FLAT_TOP_SPEF) $(FLAT_WAY_SPEF))); do \
	  [ -s $$file ] || { echo "flat timing: no $$file; run the sign-off of both levels first"; exit 1; }; \
	done
	@mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/*.txt
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  MODE=$$mode CORNER=$$corner TOP_SPEF=$(subst CORNER,$$corner,$(FLAT_TOP_SPEF)) \
	    PARTITION_SPEF=$(subst CORNER,$$corner,$(FLAT_WAY_SPEF)) $(STAMP) $(FLAT_DIR)/flat_$${mode}_$${corner}.time \
	    $(TIMER) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	  cat $(FLAT_DIR)/flat_$${mode}_$${corner}.txt 2>/dev/null || tail -5 $(FLAT_DIR)/flat_$${mode}_$${corner}.log; \
	done; done; exit $$status
.PHONY: flat_timing
