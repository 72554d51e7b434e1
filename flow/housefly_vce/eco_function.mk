# housefly_vce release 1.3: the FULL_SCALE register by a function ECO on the routed top of release 1.2
# Release 1.3.2 lays the top out again, so this stands outside the build and runs at commit c0594d7.
#
# The changed RTL is synthesized as the top's own synthesis stage does it. The
# ECO stage then edits the routed database of release 1.2, which the unchanged
# top flow still builds, and sign-off proves the edit against the new netlist.

ECO_DIR := $(BUILD)/housefly_vce_eco
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(TOP_RTL)) $(ECO_SOURCE)/rtl/vce_full_scale.v

# Synthesis
$(ECO_DIR)/1_synth.sum: FORCE $(ECO_SOURCE)/applied
	@$(call content_stamp,$@,$(ECO_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_LIBS),$(SYNTH_VERSION) LANES=$(TOP_LANES) $(TOP_DONT_USE) $(TOP_LIBS))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.sum
	rm -rf $(ECO_DIR)/1_synth.stages $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/synth
	printf '%s\n' $(ECO_RTL) > $(ECO_DIR)/synth/files.f
	$(SYNTH) $(SYNTH_SCRIPT) top=housefly_vce files=$(ECO_DIR)/synth/files.f sdc=constraints/housefly_vce/func.sdc \
	  "libs=$(TOP_LIBS)" "lefs=$(TOP_LEFS)" parameters=LANES=$(TOP_LANES) "dont_use=$(TOP_DONT_USE)" \
	  blackboxes=vce_partition keep_cells=sg13g2_slgcp_1 sdc_dirs=/opt/signoff netlist=$@.tmp \
	  reports=$(ECO_DIR)/synth stages=$(ECO_DIR)/1_synth.stages threads=$(THREADS) > $(ECO_DIR)/logs/1_synth.log 2>&1
	mv -f $@.tmp $@
	@cat $(ECO_DIR)/synth/cells.txt

eco-synth: $(ECO_DIR)/1_synth.v

.PHONY: eco-synth

# Function ECO on the routed top of release 1.2
ECO_ENV = $(TOP_REPAIR_ENV) TOP_BUILD=$(ECO_DIR) ECO_BASE=$(TOP_DIR)/11_eco.odb ECO_NETLIST=$(ECO_DIR)/1_synth.v \
  ECO_CHAINS=$(TOP_DIR)/scan_chains.tsv

$(ECO_DIR)/12_function.sum: FORCE $(TOP_DIR)/11_eco.odb $(ECO_DIR)/1_synth.v
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_TIMING) $(TOP_SCAN) flow/housefly_vce/eco_function.tcl \
	  $(TOP_DIR)/11_eco.odb $(TOP_DIR)/scan_chains.tsv $(ECO_DIR)/1_synth.v,$(PNR_VERSION))

$(ECO_DIR)/12_function.odb: $(ECO_DIR)/12_function.sum
	mkdir -p $(ECO_DIR)/logs
	$(ECO_ENV) $(PNR_RUN) flow/housefly_vce/eco_function.tcl > $(ECO_DIR)/logs/12_function.log 2>&1
	@cat $(ECO_DIR)/reports/12_function.log
	@cat $(ECO_DIR)/reports/12_function_timing.rpt | head -20

eco-function: $(ECO_DIR)/12_function.odb

.PHONY: eco-function

# GDS
$(ECO_DIR)/gds.sum: FORCE $(ECO_DIR)/12_function.odb
	@$(call content_stamp,$@,flow/housefly_vce/gds.py $(ECO_DIR)/final.def $(TOP_LEFS) $(TOP_GDS_LAYOUTS),)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.sum
	klayout -b -r flow/housefly_vce/gds.py -rd routed=$(ECO_DIR)/final.def -rd "lefs=$(TOP_LEFS)" \
	  -rd "layouts=$(TOP_GDS_LAYOUTS)" -rd tech=$(TOP_VIEWS)/sg13g2.lyt -rd layer_map=$(TOP_VIEWS)/sg13g2.map \
	  -rd out=$@.tmp > $(ECO_DIR)/logs/gds.log 2>&1
	mv -f $@.tmp $@
	@tail -1 $(ECO_DIR)/logs/gds.log

# Pictures: the routed top, and its east end with the new cells marked
ECO_PICTURE_ENV = PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(ECO_DIR)/final.def QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1600
ECO_PICTURE_RUN = openroad -gui -exit -no_splash -threads $(THREADS)

$(ECO_DIR)/pictures.sum: FORCE $(ECO_DIR)/12_function.odb
	@$(call content_stamp,$@,flow/common/picture.tcl flow/housefly_vce/eco_picture.tcl $(ECO_DIR)/final.def $(TOP_LEFS),)

$(ECO_DIR)/12_function.png: $(ECO_DIR)/pictures.sum
	$(ECO_PICTURE_ENV) PICTURE_PNG=$@ $(ECO_PICTURE_RUN) flow/common/picture.tcl > $(ECO_DIR)/logs/12_function_png.log 2>&1
	test -s $@

$(ECO_DIR)/12_function_east.png: $(ECO_DIR)/pictures.sum
	$(ECO_PICTURE_ENV) PICTURE_PNG=$@ PICTURE_CELLS="full_scale_* u_full_scale*" \
	  PICTURE_EAST="full_scale_gate_* u_full_scale*" $(ECO_PICTURE_RUN) \
	  flow/housefly_vce/eco_picture.tcl > $(ECO_DIR)/logs/12_function_east_png.log 2>&1
	test -s $@

# Hand-off views of the new top, each corner in a session of its own
ECO_VIEWS_OUT := $(ECO_DIR)/housefly_vce.lef $(foreach corner,slow typ fast,$(ECO_DIR)/housefly_vce_$(corner).lib)

$(ECO_DIR)/views.sum: FORCE $(ECO_DIR)/12_function.odb
	@$(call content_stamp,$@,$(TOP_SETUP) $(TOP_SDC) flow/housefly_vce/views.tcl $(ECO_DIR)/12_function.odb,$(PNR_VERSION))

$(ECO_DIR)/housefly_vce.lef: $(ECO_DIR)/views.sum
	$(TOP_ENV) TOP_BUILD=$(ECO_DIR) VIEW_DB=$(ECO_DIR)/12_function.odb VIEW_LEF=$@.tmp $(PNR_RUN) flow/housefly_vce/views.tcl \
	  > $(ECO_DIR)/logs/views_lef.log 2>&1
	mv -f $@.tmp $@

$(ECO_DIR)/housefly_vce_%.lib: $(ECO_DIR)/views.sum
	$(TOP_ENV) TOP_BUILD=$(ECO_DIR) VIEW_DB=$(ECO_DIR)/12_function.odb CORNERS=$* VIEW_LIB=$@.tmp $(PNR_RUN) \
	  flow/housefly_vce/views.tcl > $(ECO_DIR)/logs/views_$*.log 2>&1
	mv -f $@.tmp $@

eco-route: $(ECO_DIR)/12_function.odb $(ECO_DIR)/final.gds $(ECO_DIR)/12_function.png $(ECO_DIR)/12_function_east.png
eco-views: $(ECO_VIEWS_OUT)

.PHONY: eco-route eco-views
