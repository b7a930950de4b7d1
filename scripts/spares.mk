# SPARE CELL DISTANCE
# The largest distance from a logic cell to the nearest free spare of each kind, on each level's
# final DEF. At the top, the partition's abstract gives its size.
SPARE_DIR = $(BUILD)/spare_scripts
SPARE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  fakeram_256x128.lef fakeram_256x64.lef)
SPARE_TOP_LEFS = $(SPARE_LEFS) $(WAY_DIR)/abstract/keymatch_way.lef
# Bar for the partition's figure (um)
SPARE_AIM_WAY = 30
# Bar for the figure of the top and the patched top (um)
SPARE_AIM_TOP = 40

# $(call spare_distance,DEF,AIM,LEFS,CSV)
spare_distance = python3 scripts/spare_distance.py $1 --aim $2 $(addprefix --lef ,$3) $(if $4,--csv $4)

spare_distance_way: $(WAY_DIR)/final.def
	@mkdir -p $(SPARE_DIR)
	$(call spare_distance,$<,$(SPARE_AIM_WAY),$(SPARE_LEFS),$(SPARE_DIR)/keymatch_way_clusters.csv)

spare_distance_top: $(TOP_DIR)/final.def
	@mkdir -p $(SPARE_DIR)
	$(call spare_distance,$<,$(SPARE_AIM_TOP),$(SPARE_TOP_LEFS),$(SPARE_DIR)/keymatch_clusters.csv)

spare_distance_eco: $(ECO_DIR)/final.def
	@mkdir -p $(SPARE_DIR)
	$(call spare_distance,$<,$(SPARE_AIM_TOP),$(SPARE_TOP_LEFS),$(SPARE_DIR)/keymatch_eco_clusters.csv)

.PHONY: spare_distance_way spare_distance_top spare_distance_eco

# FAULTY LAYOUT
# Each case changes the partition's DEF by its sed script in tests/cases. Only the check's own
# failure line counts as caught, because a DEF that cannot be read fails the check too.
SPARE_CASES = spare_cluster_removed

spare_distance_cases: $(WAY_DIR)/final.def scripts/spare_distance.py
	@for case in $(SPARE_CASES); do folder=$(SPARE_DIR)/$$case; \
	  $(call faulty_case,$<,$$folder,$(call spare_distance,$$folder/final.def,$(SPARE_AIM_WAY),$(SPARE_LEFS)) \
	    | tee $$folder/check.log; ! grep -q "^SPARE DISTANCE FAIL" $$folder/check.log); \
	done
.PHONY: spare_distance_cases
