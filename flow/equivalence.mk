# FINAL NETLISTS
# Each level's netlist after routing, scan chains included, is proved against its own RTL. The top
# keeps the partition as a black box, since the partition is proved at its own level.
EQUIVALENCE_DIR = $(BUILD)/equivalence
WAY_FINAL_NETLIST ?= $(WAY_DIR)/final.v
TOP_FINAL_NETLIST ?= $(TOP_DIR)/final.v

# The netlists are written with the final databases.
$(WAY_DIR)/final.v: $(WAY_DIR)/final.odb
$(TOP_DIR)/final.v: $(TOP_DIR)/final.odb

# SPARE CELLS
# Spare gates have tied inputs and no loads, and spare flops feed only scan paths, which the proof
# holds off with scan_en at 0. The netlist's spares are counted ahead of each proof.
# $(call count_spares,NETLIST)
count_spares = awk '$$2 ~ /^spare_[a-z]+_[0-9]+_[a-z0-9]+_[0-9]+$$/ && $$3 ~ /^\(/ { cells++; if ($$1 ~ /^SDFH/) flops++ } \
  END { printf "equivalence: %d spare cells (%d flops) in the final netlist, compared with scan_en held at 0\n", \
  cells, flops }' $1

way_final_equivalence: $(WAY_FINAL_NETLIST)
	@$(call count_spares,$<)
	$(call prove_final_equal,keymatch_way,$<,$(WAY_SOURCES),$(EQUIVALENCE_DIR)/way,,scan_out)

top_final_equivalence: $(TOP_FINAL_NETLIST)
	@$(call count_spares,$<)
	$(call prove_final_equal,keymatch,$<,$(TOP_SOURCES),$(EQUIVALENCE_DIR)/top,keymatch_way,scan_out)

final_equivalence: way_final_equivalence top_final_equivalence
.PHONY: final_equivalence way_final_equivalence top_final_equivalence

# FAULTY COPIES
# A final netlist changed by one of the sed scripts in tests/cases, for a proof that must fail:
#   make way_final_equivalence WAY_FINAL_NETLIST=build/equivalence/final_gate_inverted/keymatch_way.v
define faulty_copy
	@mkdir -p $(dir $@)
	sed -f $(word 2,$^) $< > $@
	@if cmp -s $< $@; then echo "$(word 2,$^) leaves $< unchanged"; rm -f $@; exit 1; fi
	@diff $< $@ | grep '^>'
endef

$(EQUIVALENCE_DIR)/%/keymatch_way.v: $(WAY_DIR)/final.v tests/cases/%.sed
	$(faulty_copy)
$(EQUIVALENCE_DIR)/%/keymatch.v: $(TOP_DIR)/final.v tests/cases/%.sed
	$(faulty_copy)
