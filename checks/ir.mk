# Static IR drop of vce_partition with BIST activity

IR_BIST_DIR := $(BUILD)/checks/ir_bist
IR_BIST_TIMEOUT := timeout 600
IR_BIST_DB ?= $(BUILD)/vce_partition/9_route.odb
IR_BIST_SPEF ?= $(BUILD)/signoff/vce_partition/parasitics/typ_1p20V_25C.spef

# The partition's share of the drop, in percent of 1.20 V on each rail
IR_BIST_LIMIT ?= 1.5

# The inputs are no prerequisites, so that the check never rebuilds the
# partition. A missing input fails in the session, and a report without its
# closing count is from a session that failed to end.
check-ir-bist:
	rm -rf $(IR_BIST_DIR) && mkdir -p $(IR_BIST_DIR)
	-IR_BIST_DB=$(IR_BIST_DB) IR_BIST_SPEF=$(IR_BIST_SPEF) IR_BIST_LIMIT=$(IR_BIST_LIMIT) IR_BIST_OUT=$(IR_BIST_DIR) \
	  $(IR_BIST_TIMEOUT) $(PNR_RUN) checks/ir_bist.tcl > $(IR_BIST_DIR)/ir_bist.log 2>&1
	@report=$(IR_BIST_DIR)/ir_bist.rpt; \
	counts=$$(tail -n 1 $$report 2>/dev/null | grep -E '^[0-9]+ passed, [0-9]+ failed$$'); \
	if [ -z "$$counts" ]; then \
	  echo "FAIL ir_bist: the session did not end, see $(IR_BIST_DIR)/ir_bist.log"; tail -n 5 $(IR_BIST_DIR)/ir_bist.log; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi; \
	cat $$report; set -- $$counts; [ $$3 -eq 0 ]

.PHONY: check-ir-bist
