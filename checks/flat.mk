# Flat timing, clock report and cell area of housefly_vce with its four partitions

FLAT_DIR := $(BUILD)/flat
FLAT_TIMEOUT := timeout 900

# Sign-off output folders of the two levels. The top must have been built on
# the partition in FLAT_PART_OUT, and reading the top's layout takes that
# partition's abstract.
FLAT_PART_OUT ?= $(BUILD)/signoff/vce_partition
FLAT_TOP_OUT ?= $(BUILD)/signoff/housefly_vce
FLAT_PART_LEF ?= $(TOP_PARTITION_LEF)

FLAT_MODES := func bist shift
FLAT_CORNERS := slow fast

# Views by corner
# The kit's fast SRAM library is characterized at -55 C, beside -40 C for the
# standard cells, and the fast corner pairs the two. Slow takes the max-RC
# parasitics and fast the min-RC ones.
FLAT_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
FLAT_SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
flat_libs_slow := $(FLAT_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
flat_libs_fast := $(FLAT_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
flat_parasitics_slow := slow_1p08V_125C
flat_parasitics_fast := fast_1p32V_m40C
FLAT_LEFS := $(FLAT_VIEWS)/lef/sg13g2_tech.lef $(FLAT_VIEWS)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(FLAT_SRAMS),$(FLAT_VIEWS)/lef/$(sram).lef)

# $(call flat_session,CHECK,MODE,CORNER,NAME) writes NAME.rpt and NAME.log in
# FLAT_DIR and gives the session's exit status.
flat_session = FLAT_CHECK=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(flat_libs_$(3))" \
  FLAT_PARASITICS=$(flat_parasitics_$(3)) FLAT_PART_OUT=$(FLAT_PART_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) \
  FLAT_REPORT=$(FLAT_DIR)/$(4).rpt $(FLAT_TIMEOUT) $(PNR_RUN) checks/flat_timing.tcl > $(FLAT_DIR)/$(4).log 2>&1

# $(call flat_verdict,NAMES) prints the verdicts of the reports and their
# sum. A report without its closing count is from a session that failed to
# end, and counts as one failure.
define flat_verdict
passed=0; failed=0; \
for name in $(1); do \
  report=$(FLAT_DIR)/$$name.rpt; \
  counts=$$(tail -n 1 $$report 2>/dev/null | grep -E '^[0-9]+ passed, [0-9]+ failed$$'); \
  if [ -z "$$counts" ]; then \
    echo "FAIL $$name: the session did not end, see $(FLAT_DIR)/$$name.log"; tail -n 5 $(FLAT_DIR)/$$name.log; \
    failed=$$((failed + 1)); continue; \
  fi; \
  grep -E '^(PASS|FAIL) ' $$report; \
  set -- $$counts; passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# Flat timing
FLAT_TIMING := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),timing_$(mode)_$(corner)))

check-flat:
	mkdir -p $(FLAT_DIR) && rm -f $(foreach name,$(FLAT_TIMING),$(FLAT_DIR)/$(name).*)
	-$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,timing,$(mode),$(corner),timing_$(mode)_$(corner));))
	@$(call flat_verdict,$(FLAT_TIMING))

# Clock report
# The clock tree is the same in every mode, and func shows it.
FLAT_CLOCK := $(foreach corner,$(FLAT_CORNERS),clock_$(corner))

check-clock:
	mkdir -p $(FLAT_DIR) && rm -f $(foreach name,$(FLAT_CLOCK),$(FLAT_DIR)/$(name).* $(FLAT_DIR)/$(name)_sinks.tsv)
	-$(foreach corner,$(FLAT_CORNERS),$(call flat_session,clock,func,$(corner),clock_$(corner));)
	@$(call flat_verdict,$(FLAT_CLOCK))

# Cell area
# The top's session adds the partition's figures, once for each placement.
check-area:
	mkdir -p $(FLAT_DIR) && rm -f $(FLAT_DIR)/area_*
	-FLAT_CHECK=area FLAT_REPORT=$(FLAT_DIR)/area_vce_partition.rpt FLAT_LEFS="$(FLAT_LEFS)" \
	  FLAT_DEF=$(FLAT_PART_OUT)/layout/final.def \
	  $(FLAT_TIMEOUT) $(PNR_RUN) checks/flat_timing.tcl > $(FLAT_DIR)/area_vce_partition.log 2>&1
	-FLAT_CHECK=area FLAT_REPORT=$(FLAT_DIR)/area_housefly_vce.rpt FLAT_LEFS="$(FLAT_LEFS) $(FLAT_PART_LEF)" \
	  FLAT_DEF=$(FLAT_TOP_OUT)/layout/final.def FLAT_PART_AREA=$(FLAT_DIR)/area_vce_partition.rpt \
	  $(FLAT_TIMEOUT) $(PNR_RUN) checks/flat_timing.tcl > $(FLAT_DIR)/area_housefly_vce.log 2>&1
	@$(call flat_verdict,area_vce_partition area_housefly_vce)

.PHONY: check-flat check-clock check-area
