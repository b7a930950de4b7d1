# COMMANDS
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
THREADS ?= 8

SYNTHESIS = gatesyn $(TOOLS_DIR)synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
export LAYOUT_SETTINGS = $(abspath $(TOOLS_DIR)layout_settings.tcl)
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
SIMULATOR = poppy sim
EQUIVALENCE = eqcheck
STAMP = /usr/bin/time -f "%e s %M KB" -o

# RECIPES
# $(call synthesize,TOP,NETLIST,SDC,SOURCES,BLACKBOXES,ALLOWED_CELLS,VIEWS)
define synthesize
	@mkdir -p $(dir $2)reports
	SYNTH_REPORTS=$(dir $2)reports SYNTH_BLACKBOXES="$5" SYNTH_ALLOW="$6" SYNTH_VIEWS="$7" \
	  $(STAMP) $(dir $2)reports/$1.time $(SYNTHESIS) $1 $2 $3 $4 > $(dir $2)reports/$1.log 2>&1 \
	  || (tail -20 $(dir $2)reports/$1.log; exit 1)
	@grep -h "FLOW-040" $(dir $2)reports/$1.log; cat $(dir $2)reports/$1.time
endef

# $(call layout_stage,SCRIPT,INPUT,OUTPUT,LOG)
define layout_stage
	@mkdir -p $(dir $3) $(dir $4)
	STAGE_INPUT=$2 STAGE_OUTPUT=$3 $(STAMP) $4.time $(LAYOUT) -log $4 $1 > /dev/null 2>&1 \
	  || (tail -30 $4; exit 1)
	@cat $4.time
endef

# $(call picture,SCRIPT,DEF,PNG)
define picture
	DEF=$2 PNG=$3 $(VIEWER) $1 > $3.log 2>&1 || (tail -20 $3.log; exit 1)
endef

# $(call simulate,FILELIST,TOP,SEED)
define simulate
	$(SIMULATOR) -f $1 --top $2 --seed $3
endef

EQUIVALENCE_LIBS ?= $(foreach vt,R L,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# $(call prove_equal,TOP,NETLIST,SOURCES,FOLDER,BLACKBOXES)
# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# folder with the reference and netlist one folder below.
define prove_equal
	@mkdir -p $4/in
	cp $2 $4/in/netlist.v
	gatesyn ref --top $1 $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) $(foreach box,$5,--blackbox $(box)) \
	  -o $4/in/reference.v $3
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$1'" \
	  "verilog_design2_top: '$1'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "budget_wall_s: 1800" > $4/job.yaml
	cd $$(realpath $4) && $(EQUIVALENCE) --config job.yaml
endef

comma := ,
space := $(empty) $(empty)

# OWN CHECKS
# $(call simulate_cells,FILELIST,TOP,SEED,LOG)
# Runs that hold kit cells start from X on the cells' own models, with their specify blocks off.
define simulate_cells
	$(SIMULATOR) -nospecify -f $1 --top $2 --seed $3 > $4 2>&1
endef
