# vce_partition from RTL to GDS, and its views for the top

PART_DIR := $(BUILD)/vce_partition
PART_LANES ?= 2

# The flow platform's copy of the kit's views, which sign-off reads too
PART_VIEWS := $(FLOW_HOME)/platforms/ihp-sg13g2
PART_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist
PART_LIBS := $(PART_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PART_VIEWS)/lib/$(PART_SRAM)_slow_1p08V_125C.lib
PART_LEFS := $(PART_VIEWS)/lef/sg13g2_tech.lef $(PART_VIEWS)/lef/sg13g2_stdcell.lef $(PART_VIEWS)/lef/$(PART_SRAM).lef

PART_RTL := rtl/vce_partition.v rtl/vce_part_io.v rtl/vce_coef_fetch.v rtl/vce_decomp.v \
  rtl/vce_mac_lane.v rtl/vce_mbist_collar.v rtl/vce_sram_1024x64.v rtl/vce_clock_gate.v
PART_SDC := constraints/vce_partition/func.sdc constraints/vce_partition/partition.sdc
PART_MODES_SDC := $(PART_SDC) constraints/vce_partition/bist.sdc constraints/vce_partition/shift.sdc

# The kit's barred cells, and every flop but sg13g2_dfrbp_1, which the scan
# stage swaps one for one into sg13g2_sdfrbp_1.
PART_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdf*

PART_SETUP := flow/vce_partition/setup.tcl flow/common/procs.tcl
PART_ENV = PART_BUILD=$(PART_DIR) THREADS=$(THREADS)

# Synthesis
# $(call part_synthesis,FOLDER,LANES)
define part_synthesis
$(1)/1_synth.sum: FORCE
	@$$(call content_stamp,$$@,$$(PART_RTL) $$(PART_SDC) $$(SYNTH_SCRIPT),$$(SYNTH_VERSION) LANES=$(2) $$(PART_DONT_USE) $$(PART_LIBS))

$(1)/1_synth.v: $(1)/1_synth.sum
	rm -rf $(1)/1_synth.stages $(1)/synth && mkdir -p $(1)/logs $(1)/synth
	printf '%s\n' $$(PART_RTL) > $(1)/synth/files.f
	$$(SYNTH) $$(SYNTH_SCRIPT) top=vce_partition files=$(1)/synth/files.f sdc=constraints/vce_partition/func.sdc \
	  "libs=$$(PART_LIBS)" "lefs=$$(PART_LEFS)" parameters=LANES=$(2) "dont_use=$$(PART_DONT_USE)" \
	  keep_cells=sg13g2_slgcp_1 sdc_dirs=/opt/signoff netlist=$$@.tmp reports=$(1)/synth \
	  stages=$(1)/1_synth.stages threads=$$(THREADS) > $(1)/logs/1_synth.log 2>&1
	mv -f $$@.tmp $$@
	@cat $(1)/synth/cells.txt
endef

$(eval $(call part_synthesis,$(PART_DIR),$(PART_LANES)))
$(eval $(call part_synthesis,$(PART_DIR)/lanes1,1))

# Floorplan
$(PART_DIR)/2_floorplan.sum: FORCE $(PART_DIR)/1_synth.v
	@$(call content_stamp,$@,$(PART_SETUP) flow/vce_partition/floorplan.tcl $(PART_DIR)/1_synth.v,$(PNR_VERSION))

$(PART_DIR)/2_floorplan.odb: $(PART_DIR)/2_floorplan.sum
	$(PART_ENV) NETLIST=$(PART_DIR)/1_synth.v $(PNR_RUN) flow/vce_partition/floorplan.tcl > $(PART_DIR)/logs/2_floorplan.log 2>&1

# Power grid
$(PART_DIR)/3_pdn.sum: FORCE $(PART_DIR)/2_floorplan.odb
	@$(call content_stamp,$@,$(PART_SETUP) flow/vce_partition/pdn.tcl $(PART_DIR)/2_floorplan.odb,$(PNR_VERSION))

$(PART_DIR)/3_pdn.odb: $(PART_DIR)/3_pdn.sum
	$(PART_ENV) $(PNR_RUN) flow/vce_partition/pdn.tcl > $(PART_DIR)/logs/3_pdn.log 2>&1

# Scan flops
$(PART_DIR)/4_scan.sum: FORCE $(PART_DIR)/3_pdn.odb
	@$(call content_stamp,$@,$(PART_SETUP) flow/common/scan.tcl flow/vce_partition/scan.tcl $(PART_DIR)/3_pdn.odb,$(PNR_VERSION))

$(PART_DIR)/4_scan.odb: $(PART_DIR)/4_scan.sum
	$(PART_ENV) $(PNR_RUN) flow/vce_partition/scan.tcl > $(PART_DIR)/logs/4_scan.log 2>&1

# Global placement
$(PART_DIR)/5_global.sum: FORCE $(PART_DIR)/4_scan.odb
	@$(call content_stamp,$@,$(PART_SETUP) $(PART_SDC) flow/vce_partition/place.tcl $(PART_DIR)/4_scan.odb,$(PNR_VERSION))

$(PART_DIR)/5_global.odb: $(PART_DIR)/5_global.sum
	$(PART_ENV) $(PNR_RUN) flow/vce_partition/place.tcl > $(PART_DIR)/logs/5_global.log 2>&1

# Chains and detailed placement
$(PART_DIR)/6_place.sum: FORCE $(PART_DIR)/5_global.odb
	@$(call content_stamp,$@,$(PART_SETUP) $(PART_SDC) flow/common/scan.tcl flow/vce_partition/stitch.tcl $(PART_DIR)/5_global.odb,$(PNR_VERSION))

$(PART_DIR)/6_place.odb: $(PART_DIR)/6_place.sum
	$(PART_ENV) $(PNR_RUN) flow/vce_partition/stitch.tcl > $(PART_DIR)/logs/6_place.log 2>&1
	@cat $(PART_DIR)/reports/6_place_paths.rpt

# Clock tree and repair in every mode at the slow and fast corners
PART_SCENES := MODES="func bist shift" CORNERS="slow fast"

$(PART_DIR)/7_cts.sum: FORCE $(PART_DIR)/6_place.odb
	@$(call content_stamp,$@,$(PART_SETUP) $(PART_MODES_SDC) flow/vce_partition/cts.tcl $(PART_DIR)/6_place.odb,$(PNR_VERSION))

$(PART_DIR)/7_cts.odb: $(PART_DIR)/7_cts.sum
	$(PART_ENV) $(PART_SCENES) $(PNR_RUN) flow/vce_partition/cts.tcl > $(PART_DIR)/logs/7_cts.log 2>&1
	@cat $(PART_DIR)/reports/7_cts_clock.rpt $(PART_DIR)/reports/7_cts_hold_cells.rpt

# Global route, repair on its wires and antenna diodes
$(PART_DIR)/8_grt.sum: FORCE $(PART_DIR)/7_cts.odb
	@$(call content_stamp,$@,$(PART_SETUP) $(PART_MODES_SDC) flow/vce_partition/routing_layers.tcl \
	  flow/vce_partition/global_route.tcl $(PART_DIR)/7_cts.odb,$(PNR_VERSION))

$(PART_DIR)/8_grt.odb: $(PART_DIR)/8_grt.sum
	$(PART_ENV) $(PART_SCENES) $(PNR_RUN) flow/vce_partition/global_route.tcl > $(PART_DIR)/logs/8_grt.log 2>&1
	@grep -A8 'Final congestion report' $(PART_DIR)/logs/8_grt.log | tail -9
	@sed -n '/^scene/,/^Design/p' $(PART_DIR)/reports/8_grt_timing.rpt

# Fill and detailed route
$(PART_DIR)/9_route.sum: FORCE $(PART_DIR)/8_grt.odb
	@$(call content_stamp,$@,$(PART_SETUP) $(PART_MODES_SDC) flow/vce_partition/routing_layers.tcl \
	  flow/vce_partition/route.tcl $(PART_DIR)/8_grt.odb,$(PNR_VERSION))

$(PART_DIR)/9_route.odb: $(PART_DIR)/9_route.sum
	$(PART_ENV) $(PART_SCENES) $(PNR_RUN) flow/vce_partition/route.tcl > $(PART_DIR)/logs/9_route.log 2>&1
	@cat $(PART_DIR)/reports/9_route_clock.rpt
	@sed -n '/^scene/,/^Design/p' $(PART_DIR)/reports/9_route_timing.rpt

# GDS
$(PART_DIR)/final.sum: FORCE $(PART_DIR)/9_route.odb
	@$(call content_stamp,$@,$(PART_SETUP) flow/vce_partition/gds.tcl $(PART_DIR)/9_route.odb,$(PNR_VERSION))

$(PART_DIR)/final.gds: $(PART_DIR)/final.sum
	$(PART_ENV) GDS_OUT=$@.tmp $(PNR_RUN) flow/vce_partition/gds.tcl > $(PART_DIR)/logs/final_gds.log 2>&1
	mv -f $@.tmp $@

# Pictures
# The placed and routed partition, and the congestion of a global route of
# the DEF after the routing stage's repair
PICTURE_RUN = PICTURE_LEFS="$(PART_LEFS)" QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads $(THREADS)

$(PART_DIR)/8_congestion.sum: FORCE $(PART_DIR)/8_grt.odb
	@$(call content_stamp,$@,flow/common/picture.tcl flow/vce_partition/routing_layers.tcl $(PART_DIR)/8_grt.def,)

$(PART_DIR)/8_congestion.png: $(PART_DIR)/8_congestion.sum
	PICTURE_DEF=$(PART_DIR)/8_grt.def PICTURE_PNG=$(PART_DIR)/8_grt.png CONGESTION_PNG=$@ \
	  PICTURE_ROUTING=flow/vce_partition/routing_layers.tcl $(PICTURE_RUN) flow/common/picture.tcl \
	  > $(PART_DIR)/logs/8_congestion_png.log 2>&1

$(PART_DIR)/9_route_png.sum: FORCE $(PART_DIR)/9_route.odb
	@$(call content_stamp,$@,flow/common/picture.tcl $(PART_DIR)/9_route.def,)

$(PART_DIR)/9_route.png: $(PART_DIR)/9_route_png.sum
	PICTURE_DEF=$(PART_DIR)/9_route.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/common/picture.tcl \
	  > $(PART_DIR)/logs/9_route_png.log 2>&1

$(PART_DIR)/6_place_png.sum: FORCE $(PART_DIR)/6_place.odb
	@$(call content_stamp,$@,flow/common/picture.tcl $(PART_DIR)/6_place.def,)

$(PART_DIR)/6_place.png: $(PART_DIR)/6_place_png.sum
	PICTURE_DEF=$(PART_DIR)/6_place.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/common/picture.tcl \
	  > $(PART_DIR)/logs/6_place_png.log 2>&1

# Views for the top
# The abstract and one timing view for each corner, each from a session of its
# own, written from the database that PART_VIEW_STAGE names. Views of the
# placed partition (6_place) are an estimate until the routed one writes them.
PART_VIEW_STAGE ?= 9_route
PART_VIEW_DB = $(PART_DIR)/$(PART_VIEW_STAGE).odb
PART_VIEW_WIRES = $(if $(filter 6_place,$(PART_VIEW_STAGE)),placed,routed)
PART_VIEWS_OUT := $(PART_DIR)/vce_partition.lef $(foreach corner,slow typ fast,$(PART_DIR)/vce_partition_$(corner).lib)

$(PART_DIR)/views.sum: FORCE $(PART_VIEW_DB)
	@$(call content_stamp,$@,$(PART_SETUP) $(PART_SDC) flow/vce_partition/views.tcl $(PART_VIEW_DB),$(PNR_VERSION) $(PART_VIEW_STAGE))

$(PART_DIR)/vce_partition.lef: $(PART_DIR)/views.sum
	$(PART_ENV) VIEW_DB=$(PART_VIEW_DB) VIEW_LEF=$@.tmp $(PNR_RUN) flow/vce_partition/views.tcl \
	  > $(PART_DIR)/logs/views_lef.log 2>&1
	mv -f $@.tmp $@

$(PART_DIR)/vce_partition_%.lib: $(PART_DIR)/views.sum
	$(PART_ENV) CORNERS=$* VIEW_DB=$(PART_VIEW_DB) VIEW_WIRES=$(PART_VIEW_WIRES) VIEW_LIB=$@.tmp \
	  $(PNR_RUN) flow/vce_partition/views.tcl > $(PART_DIR)/logs/views_$*.log 2>&1
	mv -f $@.tmp $@

# Equivalence of the placed netlist and the RTL
# The scan outputs, tied low in the RTL, are compared on neither side, and the
# scan enable is held at 0.
PART_EQUIV := $(PART_DIR)/equiv
$(PART_DIR)/equiv.sum: FORCE $(PART_DIR)/6_place.odb $(PART_DIR)/1_synth.v
	@$(call content_stamp,$@,$(PART_RTL) flow/common/equiv_netlist.tcl $(PART_DIR)/6_place.odb,$(SYNTH_VERSION) $(EQUIV_VERSION) LANES=$(PART_LANES))

$(PART_EQUIV)/passed: $(PART_DIR)/equiv.sum
	rm -rf $(PART_EQUIV) && mkdir -p $(PART_EQUIV)/in
	$(call synth_reference,$(PART_EQUIV)/in/ref.v,vce_partition,$(PART_LIBS),LANES=$(PART_LANES),scan_out,$(PART_RTL)) \
	  > $(PART_EQUIV)/reference.log 2>&1
	EQUIV_DB=$(PART_DIR)/6_place.odb EQUIV_NETLIST=$(PART_EQUIV)/in/netlist.v \
	  $(PNR_RUN) flow/common/equiv_netlist.tcl > $(PART_EQUIV)/netlist.log 2>&1
	cp -r $(PART_DIR)/1_synth.stages $(PART_EQUIV)/in/stages
	$(call equiv_job,$(PART_EQUIV),vce_partition,$(PART_LIBS),scan_en=0)
	$(call equiv_run,$(PART_EQUIV)) > $(PART_EQUIV)/run.log 2>&1; status=$$?; tail -3 $(PART_EQUIV)/run.log; exit $$status
	touch $@

# Early sign-off on the placed DEF
PART_EARLY := $(BUILD)/flow_part/early
$(PART_DIR)/early.sum: FORCE $(PART_DIR)/6_place.odb
	@$(call content_stamp,$@,signoff/vce_partition.toml signoff/vce_partition.limits.toml constraints/vce_partition/*.sdc designs/vce_partition.json \
	  $(PART_DIR)/6_place.def $(PART_RTL),)

$(PART_EARLY)/passed: $(PART_DIR)/early.sum
	rm -rf $(PART_EARLY) && mkdir -p $(dir $(PART_EARLY))
	signoff run signoff/vce_partition.toml --early $(PART_DIR)/6_place.def --out $(PART_EARLY) \
	  > $(PART_EARLY).log 2>&1; status=$$?; tail -3 $(PART_EARLY).log; exit $$status
	touch $@

part-synth: $(PART_DIR)/1_synth.v
part-synth-lanes1: $(PART_DIR)/lanes1/1_synth.v
part-floorplan: $(PART_DIR)/2_floorplan.odb
part-pdn: $(PART_DIR)/3_pdn.odb
part-scan: $(PART_DIR)/4_scan.odb
part-global: $(PART_DIR)/5_global.odb
part-place: $(PART_DIR)/6_place.odb $(PART_DIR)/6_place.png
part-cts: $(PART_DIR)/7_cts.odb
part-route: $(PART_DIR)/9_route.odb $(PART_DIR)/final.gds $(PART_DIR)/8_congestion.png $(PART_DIR)/9_route.png $(PART_VIEWS_OUT)
part-equiv: $(PART_EQUIV)/passed
part-early: $(PART_EARLY)/passed
part-views: $(PART_VIEWS_OUT)

.PHONY: part-synth part-synth-lanes1 part-floorplan part-pdn part-scan part-global part-place part-cts part-route part-equiv part-early part-views
