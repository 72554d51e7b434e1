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

# The routed top and its chain list, as chip integration takes them
check-floorplan-routed: top-route
	mkdir -p $(CHECKS_DIR)
	CHECK_LEVEL=top CHECK_STAGE=routed CHECK_FLOW=flow/housefly_vce CHECK_LEFS="$(TOP_LEFS)" \
	  CHECK_DEF=$(TOP_DIR)/final.def CHECK_CHAINS=$(TOP_DIR)/scan_chains.tsv \
	  $(CHECK_OPENROAD) checks/floorplan.tcl > $(CHECKS_DIR)/floorplan_routed.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/floorplan_routed.log; exit $$status

# Handed netlists
# Scan shift and reset run on the routed netlists that sign-off exports and
# the hand-off carries. The top's run takes the partition's netlist for its
# four instances. The chain lists are those that the flows write when they
# stitch the chains, which no later stage reorders, and the shift run checks
# every listed flop at its place in the netlist.
CHECK_TOP ?= housefly_vce
CHECK_TOP_DIR ?= $(TOP_DIR)
CHECK_TOP_RTL ?= $(TOP_RTL)
CHECK_PART_NETLIST ?= $(SIGNOFF_DIR)/vce_partition/layout/final.v
CHECK_TOP_NETLIST ?= $(SIGNOFF_DIR)/$(CHECK_TOP)/layout/final.v
CHECK_PART_CHAINS ?= $(PART_DIR)/scan_chains.txt
CHECK_TOP_CHAINS ?= $(CHECK_TOP_DIR)/scan_chains.tsv
CHECK_LAYOUTS = $(SIGNOFF_DIR)/$(CHECK_TOP)/layout/final.def $(SIGNOFF_DIR)/vce_partition/layout/final.def

# $(call check_export,LEVEL) fails unless sign-off's export of LEVEL is there
# and was written from the routed DEF that the flow holds now.
check_export = python3 -c 'import json, sys; \
  [print(digest, path, sep="  ") for path, digest in json.load(open(sys.argv[1]))["inputs"].items() if path.endswith(".def")]' \
  $(SIGNOFF_DIR)/$(1)/report.json | sed 's|  build/|  $(BUILD)/|' | sha256sum --quiet --strict -c \
  || { echo "FAIL $(1): no sign-off export of the layout as the flow holds it now, in $(SIGNOFF_DIR)/$(1)"; exit 1; }

# $(call check_models,NETLISTS,LAYOUTS,LOG) fails on a cell without a model
# and counts the cells that only the layout holds.
check_models = for file in $(1); do test -s $$file || { echo "FAIL $$file is missing or empty"; exit 1; }; done; \
  python3 checks/netlist_models.py $(foreach file,$(1),--netlist $(file)) \
  $(foreach file,$(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS),--model $(file)) $(foreach file,$(2),--layout $(file)) \
  > $(3) 2>&1; status=$$?; cat $(3); exit $$status

# A time-out ends the simulation with status 124.
check_timed_out = [ $$status -ne 124 ] || echo "FAIL the simulation ran past the time-out"

# Scan shift, partition
CHECK_SCAN_PART := $(CHECKS_DIR)/scan_part

check-scan-part:
	rm -rf $(CHECK_SCAN_PART) && mkdir -p $(CHECK_SCAN_PART)
	@$(call check_export,vce_partition)
	@$(call check_models,$(CHECK_PART_NETLIST),$(SIGNOFF_DIR)/vce_partition/layout/final.def,$(CHECK_SCAN_PART)/models.log)
	python3 checks/scan_chains.py --out $(CHECK_SCAN_PART)/chains.tsv --probes $(CHECK_SCAN_PART)/scan_probes.svh \
	  $(CHECK_PART_CHAINS)
	printf '%s\n' +incdir+$(CHECK_SCAN_PART) checks/scan_shift_tb.sv $(CHECK_PART_NETLIST) $(CHECK_CELL_MODELS) \
	  $(CHECK_SRAM_MODELS) > $(CHECK_SCAN_PART)/files.f
	$(CHECK_TIMEOUT) $(call sim_run,scan_shift_tb,$(CHECK_SCAN_PART)/files.f,$(CHECK_DEFINES),SCAN_WIDTH=8) \
	  +chains=$(CHECK_SCAN_PART)/chains.tsv > $(CHECK_SCAN_PART)/run.log 2>&1; \
	  status=$$?; tail -n 12 $(CHECK_SCAN_PART)/run.log; $(check_timed_out); exit $$status

# Scan shift, top
# Chains 0 to 31 are those of the partition's list, renumbered 8p + c for
# partition p.
CHECK_SCAN_TOP := $(CHECKS_DIR)/scan_top

check-scan-top:
	rm -rf $(CHECK_SCAN_TOP) && mkdir -p $(CHECK_SCAN_TOP)
	@$(call check_export,vce_partition)
	@$(call check_export,$(CHECK_TOP))
	@$(call check_models,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST),$(CHECK_LAYOUTS),$(CHECK_SCAN_TOP)/models.log)
	python3 checks/scan_chains.py --out $(CHECK_SCAN_TOP)/chains.tsv --probes $(CHECK_SCAN_TOP)/scan_probes.svh \
	  $(CHECK_TOP_CHAINS) $(foreach placement,0:0 1:8 2:16 3:24,$(CHECK_PART_CHAINS):u_part$(placement))
	printf '%s\n' +incdir+$(CHECK_SCAN_TOP) checks/scan_shift_tb.sv $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) \
	  $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) > $(CHECK_SCAN_TOP)/files.f
	$(CHECK_TIMEOUT) $(call sim_run,scan_shift_tb,$(CHECK_SCAN_TOP)/files.f,$(CHECK_DEFINES) TOP_LEVEL,SCAN_WIDTH=36) \
	  +chains=$(CHECK_SCAN_TOP)/chains.tsv > $(CHECK_SCAN_TOP)/run.log 2>&1; \
	  status=$$?; tail -n 40 $(CHECK_SCAN_TOP)/run.log; $(check_timed_out); exit $$status

# Four-state reset
# The same testbench runs on the RTL first.
CHECK_RESET := $(CHECKS_DIR)/reset_x

check-reset-x-rtl:
	rm -rf $(CHECK_RESET)/rtl && mkdir -p $(CHECK_RESET)/rtl
	printf '%s\n' checks/reset_x_tb.sv $(sort $(CHECK_TOP_RTL) $(PART_RTL)) $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) \
	  > $(CHECK_RESET)/rtl/files.f
	$(CHECK_TIMEOUT) $(call sim_run,reset_x_tb,$(CHECK_RESET)/rtl/files.f,$(CHECK_DEFINES),) \
	  > $(CHECK_RESET)/rtl/run.log 2>&1; status=$$?; tail -n 23 $(CHECK_RESET)/rtl/run.log; exit $$status

check-reset-x: check-reset-x-rtl
	rm -rf $(CHECK_RESET)/netlist && mkdir -p $(CHECK_RESET)/netlist
	@$(call check_export,vce_partition)
	@$(call check_export,$(CHECK_TOP))
	@$(call check_models,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST),$(CHECK_LAYOUTS),$(CHECK_RESET)/netlist/models.log)
	printf '%s\n' checks/reset_x_tb.sv $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(CHECK_CELL_MODELS) \
	  $(CHECK_SRAM_MODELS) > $(CHECK_RESET)/netlist/files.f
	$(CHECK_TIMEOUT) $(call sim_run,reset_x_tb,$(CHECK_RESET)/netlist/files.f,$(CHECK_DEFINES),) \
	  > $(CHECK_RESET)/netlist/run.log 2>&1; status=$$?; tail -n 23 $(CHECK_RESET)/netlist/run.log; \
	  $(check_timed_out); exit $$status

.PHONY: check-floorplan check-floorplan-top check-floorplan-routed check-scan-part check-scan-top check-reset-x-rtl check-reset-x
