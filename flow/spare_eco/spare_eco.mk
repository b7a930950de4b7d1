# SPARE CELL TRIAL
# A metal-only change on a copy of the partition's routed layout: an inverter pair from a spare
# cluster goes into a routed data net, and only the changed nets are routed again.
SPARE_ECO_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SPARE_TRIAL_DIR = $(BUILD)/spare_trial
SPARE_TRIAL_START = $(SPARE_TRIAL_DIR)/start
SPARE_TRIAL_SOURCE ?= $(WAY_DIR)
SPARE_TRIAL_THREADS ?= 4

# START
# The trial works on its own copy, since the partition may be built again meanwhile. A release
# layout is tried by naming its folder in SPARE_TRIAL_SOURCE.
SPARE_TRIAL_FILES = final.odb final.def final.v final.gds final.spef

$(addprefix $(SPARE_TRIAL_START)/,$(SPARE_TRIAL_FILES)): $(SPARE_TRIAL_START)/%: $(SPARE_TRIAL_SOURCE)/%
	@mkdir -p $(dir $@)
	cp $< $@
$(SPARE_TRIAL_START)/spares.txt: $(SPARE_TRIAL_SOURCE)/reports/spares.txt
	@mkdir -p $(dir $@)
	cp $< $@

# SETTINGS
# The partition's own, with the reports, record and threads of the trial.
$(eval $(call way_settings,$(SPARE_TRIAL_DIR)/%))
$(eval $(call way_routing_settings,$(SPARE_TRIAL_DIR)/%))
$(SPARE_TRIAL_DIR)/%: export REPORTS = $(SPARE_TRIAL_DIR)/reports
$(SPARE_TRIAL_DIR)/%: export SPARE_RECORD = $(SPARE_TRIAL_START)/spares.txt
$(SPARE_TRIAL_DIR)/%: export SPARE_ECO_CHANGED = $(SPARE_TRIAL_DIR)/changed_nets.txt
$(SPARE_TRIAL_DIR)/%: export SPARE_ECO_SDC = constraints/keymatch_way.func.sdc
$(SPARE_TRIAL_DIR)/%: private THREADS = $(SPARE_TRIAL_THREADS)

# The change keeps to the first three metals and their vias, near the cluster. The partition's
# long routes and clock trunks lie above them and stay as released.
$(SPARE_TRIAL_DIR)/%: export SPARE_ECO_LAYERS = M1 V1 M2 V2 M3
$(SPARE_TRIAL_DIR)/%: export SPARE_ECO_ROUTE_LAYERS = M2-M3

# PICK
# A data net whose one load is within SPARE_TRIAL_REACH um of a spare inverter pair, with at least
# SPARE_TRIAL_SLACK_PS of setup slack for the pair's delay. A real change names its own list of
# edits in SPARE_TRIAL_EDITS, which takes the pick's place.
ifeq ($(SPARE_TRIAL_EDITS),)
$(SPARE_TRIAL_DIR)/edits.txt: export STAGE_SPEF = $(SPARE_TRIAL_START)/final.spef
$(SPARE_TRIAL_DIR)/edits.txt: export SPARE_TRIAL_REACH = 5.0
$(SPARE_TRIAL_DIR)/edits.txt: export SPARE_TRIAL_SLACK_PS = 150
$(SPARE_TRIAL_DIR)/edits.txt: $(SPARE_TRIAL_START)/final.odb $(SPARE_TRIAL_START)/final.spef \
    $(SPARE_TRIAL_START)/spares.txt $(SPARE_ECO_SCRIPTS)/0_pick.tcl $(SPARE_ECO_SCRIPTS)/wires.tcl
	$(call layout_stage,$(SPARE_ECO_SCRIPTS)/0_pick.tcl,$<,$@,$(SPARE_TRIAL_DIR)/logs/0_pick.log)
else
$(SPARE_TRIAL_DIR)/edits.txt: $(SPARE_TRIAL_EDITS)
	@mkdir -p $(dir $@)
	cp $< $@
endif

# EDIT
# The connection edits on the routed database, which leave its wires as they were. Its DEF starts
# the routing session, and its netlist is the trial's.
$(SPARE_TRIAL_DIR)/1_edit.def: export SPARE_ECO_EDITS = $(SPARE_TRIAL_DIR)/edits.txt
$(SPARE_TRIAL_DIR)/1_edit.def: export SPARE_ECO_NETLIST = $(SPARE_TRIAL_DIR)/final.v
$(SPARE_TRIAL_DIR)/1_edit.def: $(SPARE_TRIAL_START)/final.odb $(SPARE_TRIAL_DIR)/edits.txt \
    $(SPARE_TRIAL_START)/spares.txt $(SPARE_ECO_SCRIPTS)/1_edit.tcl
	$(call layout_stage,$(SPARE_ECO_SCRIPTS)/1_edit.tcl,$<,$@,$(SPARE_TRIAL_DIR)/logs/1_edit.log)
$(SPARE_TRIAL_DIR)/changed_nets.txt $(SPARE_TRIAL_DIR)/final.v: $(SPARE_TRIAL_DIR)/1_edit.def

# ROUTE
# A scratch session from the edited DEF holds every other net in place and routes the changed ones.
$(SPARE_TRIAL_DIR)/2_route.def: $(SPARE_TRIAL_DIR)/1_edit.def $(SPARE_TRIAL_DIR)/changed_nets.txt \
    $(SPARE_ECO_SCRIPTS)/2_route.tcl $(SPARE_ECO_SCRIPTS)/wires.tcl
	$(call layout_stage,$(SPARE_ECO_SCRIPTS)/2_route.tcl,$<,$@,$(SPARE_TRIAL_DIR)/logs/2_route.log)

# SPLICE
# The changed nets' new wiring goes into the edited DEF, where every other net keeps its released
# text.
$(SPARE_TRIAL_DIR)/final.def: $(SPARE_TRIAL_START)/final.def $(SPARE_TRIAL_DIR)/1_edit.def \
    $(SPARE_TRIAL_DIR)/2_route.def $(SPARE_TRIAL_DIR)/changed_nets.txt $(SPARE_ECO_SCRIPTS)/splice.py
	$(PYTHON_EXE) $(SPARE_ECO_SCRIPTS)/splice.py $(wordlist 1,4,$^) $@ > $(SPARE_TRIAL_DIR)/logs/splice.log 2>&1; \
	  status=$$?; cat $(SPARE_TRIAL_DIR)/logs/splice.log; exit $$status

# GDS
# The patched DEF is streamed as the release's was. A via layer lost in streaming shows as tens of
# thousands of shapes fewer, where the change moves a few dozen.
SPARE_TRIAL_GDS_CHANGES = 1000

$(SPARE_TRIAL_DIR)/final.gds: $(SPARE_TRIAL_DIR)/final.def $(SPARE_TRIAL_START)/final.gds $(FLOW_DIR)/way/gds.py \
    $(SPARE_ECO_SCRIPTS)/vias.py
	STAGE_INPUT=$< STAGE_OUTPUT=$@ $(PYTHON_EXE) $(FLOW_DIR)/way/gds.py > $(SPARE_TRIAL_DIR)/logs/gds.log 2>&1 \
	  || (tail -20 $(SPARE_TRIAL_DIR)/logs/gds.log; exit 1)
	@mkdir -p $(SPARE_TRIAL_DIR)/reports
	$(PYTHON_EXE) $(SPARE_ECO_SCRIPTS)/vias.py $(SPARE_TRIAL_START)/final.gds $@ --changes $(SPARE_TRIAL_GDS_CHANGES) \
	  > $(SPARE_TRIAL_DIR)/reports/gds_layers.txt 2>&1; status=$$?; cat $(SPARE_TRIAL_DIR)/reports/gds_layers.txt; exit $$status

# TIMING
# Extraction of the patched layout, and the slack of every pin on a changed net.
$(SPARE_TRIAL_DIR)/reports/changed_slack.txt: $(SPARE_TRIAL_DIR)/final.def $(SPARE_TRIAL_DIR)/changed_nets.txt \
    $(SPARE_ECO_SCRIPTS)/3_timing.tcl
	$(call layout_stage,$(SPARE_ECO_SCRIPTS)/3_timing.tcl,$<,$@,$(SPARE_TRIAL_DIR)/logs/3_timing.log)
$(SPARE_TRIAL_DIR)/final.spef: $(SPARE_TRIAL_DIR)/reports/changed_slack.txt

spare_trial: $(SPARE_TRIAL_DIR)/final.gds $(SPARE_TRIAL_DIR)/reports/changed_slack.txt

# SIGN-OFF
# The scratch configuration's checks on the patched layout, against the start copy.
SPARE_TRIAL_CHECKS = frozen,routing,drc,lvs,equiv,timing

spare_trial_signoff: $(SPARE_TRIAL_DIR)/final.def $(SPARE_TRIAL_DIR)/final.gds $(SPARE_TRIAL_DIR)/final.v \
    $(SPARE_TRIAL_START)/final.def $(SPARE_TRIAL_START)/final.v
	signoff run $(SPARE_ECO_SCRIPTS)/keymatch_way-spare_trial.toml --only $(SPARE_TRIAL_CHECKS) \
	  -j $(SPARE_TRIAL_THREADS) --out $(SPARE_TRIAL_DIR)/signoff
.PHONY: spare_trial spare_trial_signoff
