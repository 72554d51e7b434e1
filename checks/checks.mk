# Floorplan and scan targets, scan shift and reset checks of both levels

CHECKS_DIR := $(BUILD)/checks
CHECK_TIMEOUT := timeout 600
CHECK_OPENROAD = $(CHECK_TIMEOUT) openroad -exit -no_splash -threads $(THREADS)

# Simulation models
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_SRAM_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/$(PART_SRAM).v $(CHECK_KIT)/sg13g2_sram/verilog/$(TOP_SRAM).v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_DEFINES := FUNCTIONAL

# Floorplan and scan targets
check-floorplan: $(PART_DIR)/6_place.odb
	mkdir -p $(CHECKS_DIR)
	CHECK_LEVEL=partition CHECK_FLOW=flow/vce_partition CHECK_LEFS="$(PART_LEFS)" \
	  CHECK_DEF=$(PART_DIR)/6_place.def CHECK_CHAINS=$(PART_DIR)/scan_chains.txt \
	  $(CHECK_OPENROAD) checks/floorplan.tcl > $(CHECKS_DIR)/floorplan_part.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/floorplan_part.log; exit $$status

check-floorplan-top: $(TOP_DIR)/7_placed.odb
	mkdir -p $(CHECKS_DIR)
	CHECK_LEVEL=top CHECK_FLOW=flow/housefly_vce CHECK_LEFS="$(TOP_LEFS)" \
	  CHECK_DEF=$(TOP_DIR)/7_placed.def CHECK_CHAINS=$(TOP_DIR)/scan_chains.tsv \
	  $(CHECK_OPENROAD) checks/floorplan.tcl > $(CHECKS_DIR)/floorplan_top.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/floorplan_top.log; exit $$status

# Scan shift, partition
CHECK_SCAN_PART := $(CHECKS_DIR)/scan_part

check-scan-part: $(PART_DIR)/6_place.odb
	rm -rf $(CHECK_SCAN_PART) && mkdir -p $(CHECK_SCAN_PART)
	printf '%s\n' checks/scan_shift_tb.sv $(PART_DIR)/6_place.v $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) \
	  > $(CHECK_SCAN_PART)/files.f
	$(CHECK_TIMEOUT) $(call sim_run,scan_shift_tb,$(CHECK_SCAN_PART)/files.f,$(CHECK_DEFINES),SCAN_WIDTH=8) \
	  +chains=$(PART_DIR)/scan_chains.txt > $(CHECK_SCAN_PART)/run.log 2>&1; \
	  status=$$?; tail -n 12 $(CHECK_SCAN_PART)/run.log; exit $$status

# Scan shift, top
# The top's placed netlist is written from its DEF. The partitions run from
# their own placed netlist, so chains 0 to 31 are those of the partition's
# list, renumbered 8p + c for partition p.
CHECK_SCAN_TOP := $(CHECKS_DIR)/scan_top
CHECK_TOP_NETLIST ?= $(CHECK_SCAN_TOP)/housefly_vce.v

$(CHECK_SCAN_TOP)/housefly_vce.v: $(TOP_DIR)/7_placed.odb
	mkdir -p $(@D)
	CHECK_LEFS="$(TOP_LEFS)" CHECK_DEF=$(TOP_DIR)/7_placed.def CHECK_NETLIST=$@.tmp \
	  $(CHECK_OPENROAD) checks/def_netlist.tcl > $(@D)/netlist.log 2>&1
	mv -f $@.tmp $@

check-scan-top: $(CHECK_TOP_NETLIST) $(PART_DIR)/6_place.odb
	rm -rf $(CHECK_SCAN_TOP)/run && mkdir -p $(CHECK_SCAN_TOP)/run
	{ grep -v '^#' $(TOP_DIR)/scan_chains.tsv; \
	  for partition in 0 1 2 3; do \
	    awk -v p=$$partition -F '\t' '!/^#/ { print 8 * p + $$1 "\t" $$2 "\tu_part" p "/" $$3 }' $(PART_DIR)/scan_chains.txt; \
	  done; } > $(CHECK_SCAN_TOP)/run/chains.tsv
	printf '%s\n' checks/scan_shift_tb.sv $(CHECK_TOP_NETLIST) $(PART_DIR)/6_place.v $(CHECK_CELL_MODELS) \
	  $(CHECK_SRAM_MODELS) > $(CHECK_SCAN_TOP)/run/files.f
	$(CHECK_TIMEOUT) $(call sim_run,scan_shift_tb,$(CHECK_SCAN_TOP)/run/files.f,$(CHECK_DEFINES) TOP_LEVEL,SCAN_WIDTH=36) \
	  +chains=$(CHECK_SCAN_TOP)/run/chains.tsv > $(CHECK_SCAN_TOP)/run/run.log 2>&1; \
	  status=$$?; tail -n 40 $(CHECK_SCAN_TOP)/run/run.log; exit $$status

# Four-state reset
# The synthesized top holds the partitions as instances of the partition's
# own synthesized netlist. The same testbench runs on the RTL first.
CHECK_RESET := $(CHECKS_DIR)/reset_x

check-reset-x-rtl:
	rm -rf $(CHECK_RESET)/rtl && mkdir -p $(CHECK_RESET)/rtl
	printf '%s\n' checks/reset_x_tb.sv $(sort $(TOP_RTL) $(PART_RTL)) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) \
	  > $(CHECK_RESET)/rtl/files.f
	$(CHECK_TIMEOUT) $(call sim_run,reset_x_tb,$(CHECK_RESET)/rtl/files.f,$(CHECK_DEFINES),) \
	  > $(CHECK_RESET)/rtl/run.log 2>&1; status=$$?; tail -n 23 $(CHECK_RESET)/rtl/run.log; exit $$status

check-reset-x: check-reset-x-rtl $(TOP_DIR)/1_synth.v $(PART_DIR)/1_synth.v
	rm -rf $(CHECK_RESET)/netlist && mkdir -p $(CHECK_RESET)/netlist
	printf '%s\n' checks/reset_x_tb.sv $(TOP_DIR)/1_synth.v $(PART_DIR)/1_synth.v $(CHECK_CELL_MODELS) \
	  $(CHECK_SRAM_MODELS) > $(CHECK_RESET)/netlist/files.f
	$(CHECK_TIMEOUT) $(call sim_run,reset_x_tb,$(CHECK_RESET)/netlist/files.f,$(CHECK_DEFINES),) \
	  > $(CHECK_RESET)/netlist/run.log 2>&1; status=$$?; tail -n 23 $(CHECK_RESET)/netlist/run.log; exit $$status

.PHONY: check-floorplan check-floorplan-top check-scan-part check-scan-top check-reset-x-rtl check-reset-x
