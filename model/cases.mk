# Generated test vectors in tests/cases

PYTHON ?= python3
CASES_DIR := tests/cases
CASES_CHECK_DIR := build/refmodel/cases-check

.PHONY: cases cases-check

cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)

# The committed vectors must equal a fresh generation byte for byte
cases-check:
	rm -rf $(CASES_CHECK_DIR)
	$(PYTHON) model/gen_cases.py --out $(CASES_CHECK_DIR)
	diff -r -q $(CASES_DIR) $(CASES_CHECK_DIR)
