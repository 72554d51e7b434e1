# housefly_vce: synthesis, floorplan, power grid, scan, placement, clock trees, routing and GDS
#
# Every stage writes its database (.odb, with a DEF beside it) to build/housefly_vce
# and is redone only when the contents of its inputs change. The partition enters
# as a block, by the views that its own flow writes.

TOP_DIR := $(BUILD)/housefly_vce
TOP_LANES ?= 2

# The flow platform's copy of the kit's views, which sign-off reads too
TOP_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# The partition's abstract and timing views, written by its own flow from the
# stage that it names (the routed partition by default). Views of the placed
# partition (ideal clock, estimated wires) are an estimate, and so is every
# figure at the top that rests on them.
TOP_PARTITION_LEF ?= $(BUILD)/vce_partition/vce_partition.lef
TOP_PARTITION_LIB ?= $(BUILD)/vce_partition/vce_partition_slow.lib
TOP_PARTITION_TYP_LIB ?= $(BUILD)/vce_partition/vce_partition_typ.lib
TOP_PARTITION_FAST_LIB ?= $(BUILD)/vce_partition/vce_partition_fast.lib
TOP_PARTITION_VIEWS := $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) $(TOP_PARTITION_TYP_LIB) $(TOP_PARTITION_FAST_LIB)

# The routed partition's clock report, whose register latency the top's clock
# tree pads to. The placement stages don't read it, so CI, which stops there,
# needs no routed partition.
TOP_PARTITION_CLOCK ?= $(BUILD)/vce_partition/reports/9_route_clock.rpt

# The standard cells' slow Liberty comes first, as it sets the units, and the
# staging macro's comes last.
TOP_LIBS := $(TOP_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(TOP_PARTITION_LIB) \
  $(TOP_VIEWS)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib
TOP_LEFS := $(TOP_VIEWS)/lef/sg13g2_tech.lef \
  $(TOP_VIEWS)/lef/sg13g2_stdcell.lef \
  $(TOP_VIEWS)/lef/$(TOP_SRAM).lef \
  $(TOP_PARTITION_LEF)

# The partition's RTL only declares its ports here: it stays a black box.
TOP_RTL := rtl/housefly_vce.v rtl/vce_tone_in.v rtl/vce_gather.v rtl/vce_update.v rtl/vce_full_scale.v \
  rtl/vce_axi_regs.v rtl/vce_mbist_ctrl.v rtl/vce_mbist_collar.v rtl/vce_sram_256x64.v \
  rtl/vce_reset_sync.v rtl/vce_reset_stage.v rtl/vce_clock_gate.v rtl/vce_partition.v
TOP_SDC := constraints/housefly_vce/func.sdc constraints/housefly_vce/clocks.sdc \
  constraints/housefly_vce/interfaces.sdc
TOP_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*

TOP_SETUP := flow/housefly_vce/setup.tcl flow/housefly_vce/routing.tcl flow/common/procs.tcl $(TOP_PARTITION_VIEWS)
TOP_SCAN := flow/common/scan.tcl flow/housefly_vce/scan.tcl
TOP_ENV = TOP_BUILD=$(TOP_DIR) PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB=$(TOP_PARTITION_LIB) \
  PARTITION_TYP_LIB=$(TOP_PARTITION_TYP_LIB) PARTITION_FAST_LIB=$(TOP_PARTITION_FAST_LIB) \
  PARTITION_CLOCK=$(TOP_PARTITION_CLOCK) THREADS=$(THREADS)

# Synthesis
$(TOP_DIR)/1_synth.sum: FORCE
	@$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_LIBS),$(SYNTH_VERSION) LANES=$(TOP_LANES) $(TOP_DONT_USE) $(TOP_LIBS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.sum
	rm -rf $(TOP_DIR)/1_synth.stages $(TOP_DIR)/synth && mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/synth
	printf '%s\n' $(TOP_RTL) > $(TOP_DIR)/synth/files.f
	$(SYNTH) $(SYNTH_SCRIPT) top=housefly_vce files=$(TOP_DIR)/synth/files.f sdc=constraints/housefly_vce/func.sdc \
	  "libs=$(TOP_LIBS)" "lefs=$(TOP_LEFS)" parameters=LANES=$(TOP_LANES) "dont_use=$(TOP_DONT_USE)" \
	  blackboxes=vce_partition keep_cells=sg13g2_slgcp_1 sdc_dirs=/opt/signoff netlist=$@.tmp \
	  reports=$(TOP_DIR)/synth stages=$(TOP_DIR)/1_synth.stages threads=$(THREADS) > $(TOP_DIR)/logs/1_synth.log 2>&1
	mv -f $@.tmp $@
	@cat $(TOP_DIR)/synth/cells.txt

# Floorplan, partitions, staging macros and pins
$(TOP_DIR)/2_floorplan.sum: FORCE $(TOP_DIR)/1_synth.v
	@$(call content_stamp,$@,$(TOP_SETUP) flow/housefly_vce/floorplan.tcl $(TOP_DIR)/1_synth.v,$(PNR_VERSION))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.sum
	$(TOP_ENV) NETLIST=$(TOP_DIR)/1_synth.v $(PNR_RUN) flow/housefly_vce/floorplan.tcl > $(TOP_DIR)/logs/2_floorplan.log 2>&1
	@grep -A6 '^die ' $(TOP_DIR)/logs/2_floorplan.log

# Power grid
$(TOP_DIR)/3_pdn.sum: FORCE $(TOP_DIR)/2_floorplan.odb
	@$(call content_stamp,$@,$(TOP_SETUP) flow/housefly_vce/pdn.tcl $(TOP_DIR)/2_floorplan.odb,$(PNR_VERSION))

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.sum
	$(TOP_ENV) $(PNR_RUN) flow/housefly_vce/pdn.tcl > $(TOP_DIR)/logs/3_pdn.log 2>&1

# Scan flops
$(TOP_DIR)/4_scan.sum: FORCE $(TOP_DIR)/3_pdn.odb
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_SCAN) flow/housefly_vce/scan_swap.tcl $(TOP_DIR)/3_pdn.odb,$(PNR_VERSION))

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/4_scan.sum
	$(TOP_ENV) $(PNR_RUN) flow/housefly_vce/scan_swap.tcl > $(TOP_DIR)/logs/4_scan.log 2>&1
	@grep '^scan flops' $(TOP_DIR)/logs/4_scan.log

# Global placement
$(TOP_DIR)/5_global.sum: FORCE $(TOP_DIR)/4_scan.odb
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_SDC) flow/housefly_vce/place.tcl $(TOP_DIR)/4_scan.odb,$(PNR_VERSION))

$(TOP_DIR)/5_global.odb: $(TOP_DIR)/5_global.sum
	$(TOP_ENV) $(PNR_RUN) flow/housefly_vce/place.tcl > $(TOP_DIR)/logs/5_global.log 2>&1

# Scan chains
$(TOP_DIR)/6_chains.sum: FORCE $(TOP_DIR)/5_global.odb
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_SCAN) flow/housefly_vce/scan_chains.tcl $(TOP_DIR)/5_global.odb,$(PNR_VERSION))

$(TOP_DIR)/6_chains.odb: $(TOP_DIR)/6_chains.sum
	$(TOP_ENV) $(PNR_RUN) flow/housefly_vce/scan_chains.tcl > $(TOP_DIR)/logs/6_chains.log 2>&1
	@grep '^chain ' $(TOP_DIR)/logs/6_chains.log

# Repair, detailed placement and timing at placement
$(TOP_DIR)/7_placed.sum: FORCE $(TOP_DIR)/6_chains.odb
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_SDC) flow/housefly_vce/detail.tcl $(TOP_DIR)/6_chains.odb,$(PNR_VERSION))

$(TOP_DIR)/7_placed.odb: $(TOP_DIR)/7_placed.sum
	$(TOP_ENV) $(PNR_RUN) flow/housefly_vce/detail.tcl > $(TOP_DIR)/logs/7_placed.log 2>&1
	@cat $(TOP_DIR)/reports/7_placed_wns.txt $(TOP_DIR)/reports/7_placed_worst.txt

# Global route of the placed top, for the strip's congestion
$(TOP_DIR)/8_congestion.sum: FORCE $(TOP_DIR)/7_placed.odb
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_SDC) flow/housefly_vce/congestion.tcl $(TOP_DIR)/7_placed.odb,$(PNR_VERSION))

$(TOP_DIR)/reports/congestion_cuts.txt: $(TOP_DIR)/8_congestion.sum
	$(TOP_ENV) $(PNR_RUN) flow/housefly_vce/congestion.tcl > $(TOP_DIR)/logs/8_congestion.log 2>&1
	@grep -A12 'Final congestion report' $(TOP_DIR)/logs/8_congestion.log
	@cat $@

# Pictures of the placed top and of its congestion
$(TOP_DIR)/pictures.sum: FORCE $(TOP_DIR)/7_placed.odb
	@$(call content_stamp,$@,flow/common/picture.tcl flow/housefly_vce/routing.tcl $(TOP_DIR)/7_placed.def $(TOP_LEFS),)

$(TOP_DIR)/7_placed.png: $(TOP_DIR)/pictures.sum
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/7_placed.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 \
	  CONGESTION_PNG=$(TOP_DIR)/8_congestion.png PICTURE_ROUTING=flow/housefly_vce/routing.tcl \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads $(THREADS) flow/common/picture.tcl \
	  > $(TOP_DIR)/logs/pictures.log 2>&1
	test -s $@ && test -s $(TOP_DIR)/8_congestion.png

# Clock trees and repair in every mode at the slow and fast corners
TOP_TIMING := $(TOP_SDC) constraints/housefly_vce/bist.sdc constraints/housefly_vce/shift.sdc \
  constraints/housefly_vce/hold_margins.sdc
TOP_REPAIR_ENV = $(TOP_ENV) MODES="func bist shift" CORNERS="slow fast"

$(TOP_DIR)/8_cts.sum: FORCE $(TOP_DIR)/7_placed.odb
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_TIMING) $(TOP_PARTITION_CLOCK) flow/housefly_vce/cts.tcl $(TOP_DIR)/7_placed.odb,$(PNR_VERSION))

$(TOP_DIR)/8_cts.odb: $(TOP_DIR)/8_cts.sum
	$(TOP_REPAIR_ENV) $(PNR_RUN) flow/housefly_vce/cts.tcl > $(TOP_DIR)/logs/8_cts.log 2>&1
	@grep -E '^(func_slow|func_fast):|^cells on' $(TOP_DIR)/logs/8_cts.log
	@cat $(TOP_DIR)/reports/8_cts_clock.rpt $(TOP_DIR)/reports/8_cts_hold_cells.rpt $(TOP_DIR)/reports/8_cts_timing.rpt

# Global route, repair on its wires and antenna cells
$(TOP_DIR)/9_grt.sum: FORCE $(TOP_DIR)/8_cts.odb
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_TIMING) $(TOP_PARTITION_CLOCK) flow/housefly_vce/global_route.tcl \
	  flow/housefly_vce/clock_report.tcl $(TOP_DIR)/8_cts.odb,$(PNR_VERSION))

$(TOP_DIR)/9_grt.odb: $(TOP_DIR)/9_grt.sum
	$(TOP_REPAIR_ENV) $(PNR_RUN) flow/housefly_vce/global_route.tcl > $(TOP_DIR)/logs/9_grt.log 2>&1
	@grep -E '^diode cells' $(TOP_DIR)/logs/9_grt.log
	@grep -A12 'Final congestion report' $(TOP_DIR)/logs/9_grt.log | tail -11
	@cat $(TOP_DIR)/reports/9_grt_hold_cells.rpt $(TOP_DIR)/reports/9_grt_timing.rpt | head -40

# Fill and detailed route
$(TOP_DIR)/10_route.sum: FORCE $(TOP_DIR)/9_grt.odb
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_TIMING) $(TOP_PARTITION_CLOCK) flow/housefly_vce/route.tcl \
	  flow/housefly_vce/clock_report.tcl $(TOP_DIR)/9_grt.odb,$(PNR_VERSION))

$(TOP_DIR)/10_route.odb: $(TOP_DIR)/10_route.sum
	$(TOP_REPAIR_ENV) $(PNR_RUN) flow/housefly_vce/route.tcl > $(TOP_DIR)/logs/10_route.log 2>&1
	@grep -E 'DRT-0199|ANT-000[12]|DRT-9903' $(TOP_DIR)/logs/10_route.log
	@cat $(TOP_DIR)/reports/10_route_clock.rpt
	@head -14 $(TOP_DIR)/reports/10_route_timing.rpt

# Antenna ECO
# OpenROAD's antenna check, which sign-off runs, is read on the routed DEF.
# Each partition pin that it finds over the rule gets a buffer beside it on the
# routed database, and the check must then find none.
OPENROAD_RUN = openroad -exit -no_splash -threads $(THREADS)
TOP_ANTENNA = ECO_LEFS="$(TOP_LEFS)" $(OPENROAD_RUN) flow/housefly_vce/antenna_pins.tcl

$(TOP_DIR)/11_eco.sum: FORCE $(TOP_DIR)/10_route.odb
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_TIMING) flow/housefly_vce/antenna_pins.tcl flow/housefly_vce/eco.tcl \
	  $(TOP_DIR)/10_route.odb,$(PNR_VERSION))

$(TOP_DIR)/11_eco.odb: $(TOP_DIR)/11_eco.sum
	ECO_DEF=$(TOP_DIR)/10_route.def ECO_REPORT=$(TOP_DIR)/reports/10_route_openroad_antennas.rpt \
	  ECO_PINS=$(TOP_DIR)/reports/antenna_pins.txt $(TOP_ANTENNA) > $(TOP_DIR)/logs/11_antenna_pins.log 2>&1
	@grep '^antenna:' $(TOP_DIR)/logs/11_antenna_pins.log
	$(TOP_REPAIR_ENV) ECO_PINS=$(TOP_DIR)/reports/antenna_pins.txt $(PNR_RUN) flow/housefly_vce/eco.tcl \
	  > $(TOP_DIR)/logs/11_eco.log 2>&1
	ECO_DEF=$(TOP_DIR)/final.def ECO_REPORT=$(TOP_DIR)/reports/11_eco_openroad_antennas.rpt \
	  ECO_PINS=$(TOP_DIR)/reports/antenna_pins_left.txt $(TOP_ANTENNA) > $(TOP_DIR)/logs/11_antenna_left.log 2>&1
	@grep '^antenna:' $(TOP_DIR)/logs/11_antenna_left.log
	test ! -s $(TOP_DIR)/reports/antenna_pins_left.txt
	@cat $(TOP_DIR)/reports/11_eco_timing.rpt

# GDS, with the cells', staging macros' and partitions' layouts merged in
TOP_PARTITION_GDS ?= $(BUILD)/vce_partition/final.gds
TOP_GDS_LAYOUTS := $(TOP_VIEWS)/gds/sg13g2_stdcell.gds $(TOP_VIEWS)/gds/$(TOP_SRAM).gds $(TOP_PARTITION_GDS)

$(TOP_DIR)/gds.sum: FORCE $(TOP_DIR)/11_eco.odb
	@$(call content_stamp,$@,flow/housefly_vce/gds.py $(TOP_DIR)/final.def $(TOP_LEFS) $(TOP_GDS_LAYOUTS),)

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.sum
	klayout -b -r flow/housefly_vce/gds.py -rd routed=$(TOP_DIR)/final.def -rd "lefs=$(TOP_LEFS)" \
	  -rd "layouts=$(TOP_GDS_LAYOUTS)" -rd tech=$(TOP_VIEWS)/sg13g2.lyt -rd layer_map=$(TOP_VIEWS)/sg13g2.map \
	  -rd out=$@.tmp > $(TOP_DIR)/logs/gds.log 2>&1
	mv -f $@.tmp $@
	@tail -1 $(TOP_DIR)/logs/gds.log

# Picture of the routed top
$(TOP_DIR)/10_route_png.sum: FORCE $(TOP_DIR)/11_eco.odb
	@$(call content_stamp,$@,flow/common/picture.tcl $(TOP_DIR)/final.def $(TOP_LEFS),)

$(TOP_DIR)/10_route.png: $(TOP_DIR)/10_route_png.sum
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads $(THREADS) flow/common/picture.tcl \
	  > $(TOP_DIR)/logs/10_route_png.log 2>&1
	test -s $@

# Hand-off views
# The abstract and one timing view for each corner, each from a session of its
# own, written from the routed top.
TOP_VIEWS_OUT := $(TOP_DIR)/housefly_vce.lef $(foreach corner,slow typ fast,$(TOP_DIR)/housefly_vce_$(corner).lib)

$(TOP_DIR)/views.sum: FORCE $(TOP_DIR)/11_eco.odb
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_SDC) flow/housefly_vce/views.tcl $(TOP_DIR)/11_eco.odb,$(PNR_VERSION))

$(TOP_DIR)/housefly_vce.lef: $(TOP_DIR)/views.sum
	$(TOP_ENV) VIEW_LEF=$@.tmp $(PNR_RUN) flow/housefly_vce/views.tcl > $(TOP_DIR)/logs/views_lef.log 2>&1
	mv -f $@.tmp $@

$(TOP_DIR)/housefly_vce_%.lib: $(TOP_DIR)/views.sum
	$(TOP_ENV) CORNERS=$* VIEW_LIB=$@.tmp $(PNR_RUN) flow/housefly_vce/views.tcl > $(TOP_DIR)/logs/views_$*.log 2>&1
	mv -f $@.tmp $@

# Early sign-off on the placed DEF
TOP_EARLY := $(BUILD)/flow_top/early
$(TOP_DIR)/early.sum: FORCE $(TOP_DIR)/7_placed.odb
	@$(call content_stamp,$@,signoff/housefly_vce.toml signoff/housefly_vce.limits.toml constraints/housefly_vce/*.sdc \
	  design.json $(TOP_DIR)/7_placed.def $(TOP_RTL) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIB) \
	  $(TOP_PARTITION_TYP_LIB) $(TOP_PARTITION_FAST_LIB),)

$(TOP_EARLY)/passed: $(TOP_DIR)/early.sum
	rm -rf $(TOP_EARLY) && mkdir -p $(dir $(TOP_EARLY))
	signoff run signoff/housefly_vce.toml --early $(TOP_DIR)/7_placed.def --out $(TOP_EARLY) \
	  -D partition_lef=$(TOP_PARTITION_LEF) -D partition_slow=$(TOP_PARTITION_LIB) \
	  -D partition_typical=$(TOP_PARTITION_TYP_LIB) -D partition_fast=$(TOP_PARTITION_FAST_LIB) \
	  > $(TOP_EARLY).log 2>&1; status=$$?; tail -3 $(TOP_EARLY).log; exit $$status
	touch $@

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-scan: $(TOP_DIR)/4_scan.odb
top-global: $(TOP_DIR)/5_global.odb
top-chains: $(TOP_DIR)/6_chains.odb
top-place: $(TOP_DIR)/7_placed.odb $(TOP_DIR)/7_placed.png
top-congestion: $(TOP_DIR)/reports/congestion_cuts.txt
top-cts: $(TOP_DIR)/8_cts.odb
top-grt: $(TOP_DIR)/9_grt.odb
top-eco: $(TOP_DIR)/11_eco.odb
top-route: $(TOP_DIR)/11_eco.odb $(TOP_DIR)/final.gds $(TOP_DIR)/10_route.png
top-early: $(TOP_EARLY)/passed
top-views: $(TOP_VIEWS_OUT)

.PHONY: top-synth top-floorplan top-pdn top-scan top-global top-chains top-place top-congestion top-cts top-grt top-eco top-route top-early top-views
