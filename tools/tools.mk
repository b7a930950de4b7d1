# COMMANDS
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
THREADS ?= 8

SYNTHESIS = gatesyn $(TOOLS_DIR)synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
export LAYOUT_SETTINGS = $(abspath $(TOOLS_DIR)layout_settings.tcl)
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
TIMER = sta -no_splash -exit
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
EQUIVALENCE_THREADS ?= 4

# The top's reset synchronizer drives the asynchronous clears of key_ready and res_valid. Every flop
# of the kit stores the complement of its output, and with free registers the checker's control rule
# finds no partner for such a flop ahead of a clear. The top is therefore proved with the rule off,
# and its clocks and clears are not searched for pulses. An empty value gives the rule's own verdict.
EQUIVALENCE_RULES_keymatch ?= "control_rule: off"

# $(call equivalence_job,TOP,FOLDER)
define equivalence_job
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
	  $(EQUIVALENCE_RULES_$1) \
	  "threads: $(EQUIVALENCE_THREADS)" \
	  "budget_wall_s: 1800" > $2/job.yaml
endef

# $(call prove_equal,TOP,NETLIST,SOURCES,FOLDER,BLACKBOXES)
# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# folder with the reference and netlist one folder below.
define prove_equal
	@mkdir -p $4/in
	cp $2 $4/in/netlist.v
	gatesyn ref --top $1 $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) $(foreach box,$5,--blackbox $(box)) \
	  -o $4/in/reference.v $3
	$(call equivalence_job,$1,$4)
	cd $$(realpath $4) && $(EQUIVALENCE) --config job.yaml
endef

# Takes the outputs in $OUTPUTS off the header of module $TOP and declares them as wires.
DROP_OUTPUTS = perl -0777 -pe 'for $$port (split " ", $$ENV{OUTPUTS}) { \
  s/^(module\s+\Q$$ENV{TOP}\E\s*\()(.*?)\)\s*;/$$1 . join(",", grep { !m{^\s*\Q$$port\E\s*$$} } split(m{,}, $$2)) . ");"/mse; \
  s/^(\s*)output(\s[^;]*?\b\Q$$port\E\s*;)/$$1wire$$2/m or die "no output $$port in $$ENV{TOP}\n" }'

# $(call prove_final_equal,TOP,NETLIST,SOURCES,FOLDER,BLACKBOXES,SCAN_OUTPUTS)
# The scan outputs are tied low in the RTL and driven by the chains in the netlist. They come off the
# reference and off a copy of the netlist, where they stay as plain wires. Fill, tap and decap
# instances have no pins and are dropped by the checker, which counts them in its verdict.
# The last line gives the verdict in the project's words, from the checker's exit status (0 equal,
# 1 a difference found, anything else no proof). It is put together from a variable, so that the
# echoed recipe never holds the line itself.
define prove_final_equal
	@rm -rf $4/in $4/eqcheck_report.json $4/eqcheck.log && mkdir -p $4/in
	TOP=$1 OUTPUTS="$6" $(DROP_OUTPUTS) $2 > $4/in/netlist.v
	gatesyn ref --top $1 --threads $(EQUIVALENCE_THREADS) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
	  $(foreach box,$5,--blackbox $(box)) $(foreach port,$6,--remove-port $(port)) \
	  --findings $4/in/findings.txt -o $4/in/reference.v $3 > $4/reference.log 2>&1 \
	  || (tail -20 $4/reference.log; exit 1)
	$(call equivalence_job,$1,$4)
	cd $$(realpath $4) && { $(STAMP) eqcheck.time $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.log; cat eqcheck.time; \
	  case $$status in 0) verdict="equals its RTL";; 1) verdict="differs from its RTL";; \
	    *) verdict="was not proved";; esac; echo "equivalence: $1 final netlist $$verdict"; exit $$status; }
endef

comma := ,
space := $(empty) $(empty)

# OWN CHECKS
# $(call simulate_cells,FILELIST,TOP,SEED,LOG)
# Runs that hold kit cells start from X on the cells' own models, with their specify blocks off.
define simulate_cells
	$(SIMULATOR) -nospecify -f $1 --top $2 --seed $3 > $4 2>&1
endef

# $(call simulate_cells_single,FILELIST,TOP,SEED,LOG)
# The same on one thread, for runs that are started several at a time.
define simulate_cells_single
	$(SIMULATOR) -nospecify --threads 1 --build-threads 1 -f $1 --top $2 --seed $3 > $4 2>&1
endef
