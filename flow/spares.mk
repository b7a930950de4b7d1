# SPARE CELL CHECKS
# The final DEF of each level against the record of the stage that created its spares.
SPARE_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# $(call spare_check,DEF,RECORD,LEFS)
define spare_check
	SPARE_DEF=$1 SPARE_RECORD=$2 SPARE_LEFS="$3" $(VIEWER) scripts/check_spares.tcl > $(dir $1)spare_check.log 2>&1; \
	  status=$$?; grep "SPARE CHECK" $(dir $1)spare_check.log || tail -5 $(dir $1)spare_check.log; exit $$status
endef

spare_check_way: $(WAY_DIR)/final.def
	$(call spare_check,$<,$(WAY_DIR)/reports/spares.txt,$(SPARE_MACRO_LEFS))
spare_check_top: $(TOP_DIR)/final.def
	$(call spare_check,$<,$(TOP_SPARE_RECORD),$(WAY_ABSTRACT)/keymatch_way.lef)
spare_check_eco: $(ECO_DIR)/final.def
	$(call spare_check,$<,$(TOP_SPARE_RECORD),$(WAY_ABSTRACT)/keymatch_way.lef)
spare_checks: spare_check_way spare_check_top spare_check_eco
.PHONY: spare_check_way spare_check_top spare_check_eco spare_checks
