# BIST OF EVERY MACRO
# One run of the RTL top for each case of the list: a stuck read bit in one macro, which the fail
# bits read by packet must name alone, or no fault and no fail bit. The list must give each fail
# bit of the table exactly once, and -1 once.
BIST_CASE_LIST ?= tests/cases/bist_macros.txt
BIST_DIR = $(BUILD)/bist_macros
BIST_JOBS ?= 4
BIST_SECONDS ?= 300
BIST_BITS = 72
BIST_CASES = $(shell awk 'NF { print $$1 }' $(BIST_CASE_LIST))

bist_macros:
	@rm -rf $(BIST_DIR) && mkdir -p $(BIST_DIR)
	@test -s $(BIST_CASE_LIST) || { echo "BIST MACROS FAIL: no cases in $(BIST_CASE_LIST)"; exit 1; }
	@awk 'NF { print $$2 }' $(BIST_CASE_LIST) | sort -n > $(BIST_DIR)/bits.txt
	@seq -1 $$(($(BIST_BITS) - 1)) | cmp -s - $(BIST_DIR)/bits.txt \
	  || { echo "BIST MACROS FAIL: $(BIST_CASE_LIST) does not give bits -1 to $$(($(BIST_BITS) - 1)) once each"; exit 1; }
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(BIST_JOBS) $(foreach case,$(BIST_CASES),$(BIST_DIR)/$(case).result); \
	  seconds=$$(( $$(date +%s) - start )); \
	  total=$(words $(BIST_CASES)); \
	  passed=$$(cat $(BIST_DIR)/*.result 2>/dev/null | grep -c '^pass'); \
	  grep -h '^FAIL' $(BIST_DIR)/*.result; \
	  if [ $$passed -eq $$total ]; then echo "BIST MACROS PASS $$passed of $$total in $$seconds s"; \
	  else echo "BIST MACROS FAIL $$passed of $$total passed"; exit 1; fi
.PHONY: bist_macros

# A run passes when the simulator exits cleanly, the testbench prints its pass line and the fault
# went into exactly as many instances as the case names.
$(BIST_DIR)/%.result:
	@mkdir -p $(BIST_DIR)/$*
	@awk -v name=$* '$$1 == name { print "-f"; print "tb/files.f"; print "+test=bist_macro"; \
	  print "+expect_fail_bit=" $$2; for (i = 3; i <= NF; i++) print $$i }' $(BIST_CASE_LIST) > $(BIST_DIR)/$*/files.f
	@faults=$$(awk -v name=$* '$$1 == name { print ($$2 < 0 ? 0 : 1) }' $(BIST_CASE_LIST)); \
	  timeout $(BIST_SECONDS) $(call simulate_cells_single,$(BIST_DIR)/$*/files.f,keymatch_tb,1,$(BIST_DIR)/$*/run.log); \
	  status=$$?; \
	  placed=$$(grep -c ': read bit [0-9]* stuck at' $(BIST_DIR)/$*/run.log); \
	  if [ $$status -ne 0 ]; then echo "FAIL $*: exit $$status $$(grep -m1 '^ERROR' $(BIST_DIR)/$*/run.log)" > $@; \
	  elif ! grep -qx 'BENCH PASS' $(BIST_DIR)/$*/run.log || grep -q 'BENCH FAIL' $(BIST_DIR)/$*/run.log; then \
	    echo "FAIL $*: no pass line" > $@; \
	  elif [ "$$placed" != "$$faults" ]; then echo "FAIL $*: fault in $$placed instances, $$faults expected" > $@; \
	  else echo "pass $*" > $@; fi
