# CI gate on the placed partition: every mode's constraints match, every
# endpoint is timed in some mode, placement is legal and supplies are joined

GATE_DIR := $(BUILD)/checks/gate
GATE_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
GATE_LEFS := $(GATE_VIEWS)/lef/sg13g2_tech.lef $(GATE_VIEWS)/lef/sg13g2_stdcell.lef \
  $(GATE_VIEWS)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
GATE_LIBS := $(GATE_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(GATE_VIEWS)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
GATE_DB ?= $(BUILD)/vce_partition/6_place.odb
GATE_MODES := func bist shift

check-gate: $(GATE_DB)
	rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	@status=0; \
	for mode in $(GATE_MODES); do \
	  GATE_DB=$(GATE_DB) GATE_SDC=constraints/vce_partition/$$mode.sdc GATE_OUT=$(GATE_DIR)/$$mode.unconstrained \
	  GATE_LEFS="$(GATE_LEFS)" GATE_LIBS="$(GATE_LIBS)" \
	    $(PNR_RUN) checks/flow_gate.tcl > $(GATE_DIR)/$$mode.log 2>&1 || { echo "check-gate: $$mode: the run failed"; status=1; }; \
	  grep -q '^GATE-DONE' $(GATE_DIR)/$$mode.log || { echo "check-gate: $$mode: no GATE-DONE line"; status=1; }; \
	  if grep -E 'not found|matched no|no objects|GATE-ERROR|\[ERROR' $(GATE_DIR)/$$mode.log; then \
	    echo "check-gate: $$mode: see $(GATE_DIR)/$$mode.log"; status=1; fi; \
	done; \
	sort $(GATE_DIR)/func.unconstrained > $(GATE_DIR)/all.unconstrained; \
	for mode in $(filter-out func,$(GATE_MODES)); do \
	  sort $(GATE_DIR)/$$mode.unconstrained | comm -12 $(GATE_DIR)/all.unconstrained - > $(GATE_DIR)/both; \
	  mv $(GATE_DIR)/both $(GATE_DIR)/all.unconstrained; \
	done; \
	count=$$(wc -l < $(GATE_DIR)/all.unconstrained); \
	if [ $$count -ne 0 ]; then echo "check-gate: $$count endpoints are timed in no mode:"; head -20 $(GATE_DIR)/all.unconstrained; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "check-gate: 1 passed, 0 failed"; else echo "check-gate: 0 passed, 1 failed"; fi; \
	exit $$status

.PHONY: check-gate
