# ===========================================================================
# cases.mk : reference model tests and the directed cases it writes
# ===========================================================================

CASES_PYTHON  := python3
CASES_DIR     := tests/cases
CASES_BUILD   := build/cases
CASES_ECC_TB  := tests/ecc/tb_secded.sv
CASES_ECC_RTL := rtl/rpc_secded_enc.sv rtl/rpc_secded_dec.sv

.PHONY: cases test-model test-ecc

# Regenerate every file of tests/cases from the model
cases:
	$(CASES_PYTHON) model/rpc_cases.py $(CASES_DIR)

# Model tests, then the RTL encoder and decoder against the vectors
test-model: test-ecc
	$(CASES_PYTHON) -m pytest -q -p no:cacheprovider tests/model

# A missing file or tool fails here, and so does any failed vector.
test-ecc:
	@for file in $(CASES_ECC_TB) $(CASES_ECC_RTL) $(CASES_DIR)/secded.hex; do \
	  test -f $$file || { echo "test-ecc: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(CASES_BUILD)
	iverilog -g2012 -o $(CASES_BUILD)/tb_secded.vvp $(CASES_ECC_TB) $(CASES_ECC_RTL)
	@vvp -N $(CASES_BUILD)/tb_secded.vvp +vectors=$(CASES_DIR)/secded.hex > $(CASES_BUILD)/tb_secded.log 2>&1; \
	  status=$$?; \
	  cat $(CASES_BUILD)/tb_secded.log; \
	  test $$status -eq 0 && grep -Eq '^secded: [1-9][0-9]* passed, 0 failed$$' $(CASES_BUILD)/tb_secded.log

# The merge of timing views at several input slews, with what the derates
# add to each check and the clock pin's early load: on a good pair, on one
# whose clock-to-output delay differs by 4 fs and keeps the figure at 0 ps,
# on two bad ones, 20 fs and 5 ps apart there, and on derates that lack the
# 40 ps entries, which must stop it
VIEW_MERGE = python3 flow/liberty_slews.py $(CASES_BUILD)/view_$(1).lib $(CASES_DIR)/view_derates$(2).txt clk=0.8 \
             0=$(CASES_DIR)/view_slew_0.lib 40=$(CASES_DIR)/view_slew_$(3).lib

.PHONY: test-views
test-views:
	mkdir -p $(CASES_BUILD)
	$(call VIEW_MERGE,good,,40)
	grep -q 'values("-44.00000, -27.00000");' $(CASES_BUILD)/view_good.lib
	grep -q 'values("78.00000, 65.00000");' $(CASES_BUILD)/view_good.lib
	grep -q 'index_1("0.00000, 40.00000");' $(CASES_BUILD)/view_good.lib
	grep -q 'rise_capacitance_range (0.8000, 1.0000);' $(CASES_BUILD)/view_good.lib
	$(call VIEW_MERGE,near,,near)
	grep -q 'values("30.00000, 40.00000");' $(CASES_BUILD)/view_near.lib
	@for bad in far bad; do \
	    if $(call VIEW_MERGE,$$bad,,$$bad); then echo "liberty_slews.py merged the $$bad view"; exit 1; fi; \
	done
	@if $(call VIEW_MERGE,short,_short,40); then echo "liberty_slews.py merged without every derate"; exit 1; fi
	@echo "liberty_slews.py merged the good views and stopped on the bad ones"
