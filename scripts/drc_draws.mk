# DRC DRAWS
# The DRC check samples a fifth of each die's windows. Each seed draws another sample, and the
# summary compares the draws with the last whole run of that level.
DRC_DRAWS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
DRC_SEEDS ?= 1 2 3 4
DRC_JOBS = 4
DRC_WAY_CONFIG ?= signoff/keymatch_way.toml
DRC_WAY_RUN ?= $(SIGNOFF_OUT)/keymatch_way
DRC_TOP_CONFIG ?= signoff/keymatch-way_enable.toml
DRC_TOP_RUN ?= $(SIGNOFF_OUT)/keymatch-way_enable

DRC_WAY_SEEDS = $(addprefix drc_way_seed,$(DRC_SEEDS))
DRC_TOP_SEEDS = $(addprefix drc_top_seed,$(DRC_SEEDS))

# $(call drc_draw,CONFIG,FOLDER,SEED)
# A run whose check fails still goes on to the summary, which lists its markers and then fails.
define drc_draw
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $1 --only drc --seed $3 -j $(DRC_JOBS) --out $2 > $2.log 2>&1; tail -6 $2.log
endef

$(DRC_WAY_SEEDS): drc_way_seed%:
	$(call drc_draw,$(DRC_WAY_CONFIG),$(SIGNOFF_OUT)/$@,$*)

$(DRC_TOP_SEEDS): drc_top_seed%:
	$(call drc_draw,$(DRC_TOP_CONFIG),$(SIGNOFF_OUT)/$@,$*)

# The seeds run two at a time, in a make of this file alone. The whole runs are made without
# --seed, which is seed 0.
drc_draws_way:
	$(MAKE) -f $(DRC_DRAWS_MAKEFILE) -j 2 SIGNOFF_OUT=$(SIGNOFF_OUT) $(DRC_WAY_SEEDS)
	python3 scripts/drc_draws.py $(DRC_WAY_RUN):0 $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/drc_way_seed$(seed):$(seed))

drc_draws_top:
	$(MAKE) -f $(DRC_DRAWS_MAKEFILE) -j 2 SIGNOFF_OUT=$(SIGNOFF_OUT) $(DRC_TOP_SEEDS)
	python3 scripts/drc_draws.py $(DRC_TOP_RUN):0 $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/drc_top_seed$(seed):$(seed))

# One level after the other, to stay at two runs. The top runs even when the partition's summary
# fails.
drc_draws:
	$(MAKE) -f $(DRC_DRAWS_MAKEFILE) SIGNOFF_OUT=$(SIGNOFF_OUT) drc_draws_way; status=$$?; \
	  $(MAKE) -f $(DRC_DRAWS_MAKEFILE) SIGNOFF_OUT=$(SIGNOFF_OUT) drc_draws_top && exit $$status

.PHONY: drc_draws drc_draws_way drc_draws_top $(DRC_WAY_SEEDS) $(DRC_TOP_SEEDS)
