# Reference model and the test vectors it writes

ROOT ?= $(CURDIR)
PYTHON ?= python3
CASES_DIR := $(ROOT)/tests/cases

cases:
	$(PYTHON) -B $(ROOT)/model/gen_cases.py --out $(CASES_DIR)

# The committed vectors must be exactly what the model writes today. The
# fault list of the bist_faults run is written by hand and is left out.
cases-check:
	$(PYTHON) -B $(ROOT)/model/vce_model.py --self-test
	@scratch=$$(mktemp -d) && trap 'rm -rf "$$scratch"' EXIT && \
	$(PYTHON) -B $(ROOT)/model/gen_cases.py --out "$$scratch" > /dev/null && \
	if ! diff -r -q -x bist_faults.txt "$$scratch" $(CASES_DIR); then \
		echo "cases-check: tests/cases differs from the model, run make cases"; exit 1; \
	fi
	@echo "cases-check: tests/cases matches the model"

.PHONY: cases cases-check
