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
