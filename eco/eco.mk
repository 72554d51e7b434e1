# Release 1.3: the FULL_SCALE register, added by a functional ECO on the top
# Release 1.3.2 lays the top out again, so this stands outside the build and runs at commit c0594d7.
#
# The frozen top of release 1.2 is built from rtl/ and flow/housefly_vce as it
# stands. Its changed RTL, model and testbench are patches here, applied to a
# copy in build/eco/source, which the ECO's synthesis, bench and sign-off read.
ECO_SOURCE := $(BUILD)/eco/source
ECO_DIR := $(BUILD)/housefly_vce_eco
ECO_PATCHES := eco/full_scale_rtl.patch $(wildcard eco/full_scale_bench.patch)
ECO_COPIED := rtl tb model

$(BUILD)/eco/source.sum: FORCE
	@$(call content_stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SOURCE)/applied: $(BUILD)/eco/source.sum
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

eco-source: $(ECO_SOURCE)/applied

.PHONY: eco-source

# The top's own RTL after the patch, for checks that simulate it beside the
# partition's unchanged RTL
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(filter-out $(PART_RTL),$(TOP_RTL))) $(ECO_SOURCE)/rtl/vce_full_scale.v

# Early sign-off of the ECO's top on its synthesized netlist
# CI doesn't run the ECO, so it judges the new top's constraints on the
# netlist, with the partition's views from the stage that CI builds.
ECO_EARLY := $(BUILD)/flow_top/eco_early

$(ECO_EARLY)/passed: $(ECO_DIR)/1_synth.v
	rm -rf $(ECO_EARLY) && mkdir -p $(dir $(ECO_EARLY))
	signoff run signoff/housefly_vce_eco.toml --early $(ECO_DIR)/1_synth.v --out $(ECO_EARLY) \
	  -D partition_lef=$(TOP_PARTITION_LEF) -D partition_slow=$(TOP_PARTITION_LIB) \
	  -D partition_typical=$(TOP_PARTITION_TYP_LIB) -D partition_fast=$(TOP_PARTITION_FAST_LIB) \
	  > $(ECO_EARLY).log 2>&1; status=$$?; tail -3 $(ECO_EARLY).log; exit $$status
	touch $@

eco-early: $(ECO_EARLY)/passed

.PHONY: eco-early

# Gather mismatch on the ECO's RTL
# The run forces a partition's tone_out_valid pin, which sign-off's bench may
# not do, so it stands behind GATHER_FORCE and runs here with the simulator.
ECO_GATHER_DIR := $(BUILD)/eco/gather_mismatch

$(ECO_GATHER_DIR)/files.f: eco/design.json $(ECO_SOURCE)/applied
	mkdir -p $(ECO_GATHER_DIR)
	{ echo '+define+GATHER_FORCE'; \
	  echo '+define+PARTITION_PINS'; \
	  python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["files"]))'; \
	  echo '$(ECO_SOURCE)/tb/sram_models.sv'; \
	  printf -- '-v %s\n' $(BENCH_LIBRARIES); \
	  echo '+incdir+$(ECO_SOURCE)/tb'; \
	  echo '$(ECO_SOURCE)/tb/housefly_vce_tb.sv'; } > $@

# One-lane build of the ECO's RTL, outside the sign-off runs
$(ECO_GATHER_DIR)/files_one_lane.f: $(ECO_GATHER_DIR)/files.f
	{ echo '+define+ONE_LANE'; grep -v -e '+define+GATHER_FORCE' -e '+define+PARTITION_PINS' $<; } > $@

eco-bench-one-lane: $(ECO_GATHER_DIR)/files_one_lane.f
	$(call SIM_RUN,$<,$(BENCH_TOP),$(ECO_GATHER_DIR)/sim_cache_one_lane,+test=one_lane +period_ns=$(BENCH_PERIOD_NS)) > $(ECO_GATHER_DIR)/one_lane.log 2>&1 || true
	$(call bench_verdict,$(ECO_GATHER_DIR)/one_lane.log)

eco-gather-mismatch: $(ECO_GATHER_DIR)/files.f
	$(call SIM_RUN,$<,$(BENCH_TOP),$(ECO_GATHER_DIR)/sim_cache,+test=gather_mismatch +period_ns=$(BENCH_PERIOD_NS)) > $(ECO_GATHER_DIR)/gather_mismatch.log 2>&1 || true
	$(call bench_verdict,$(ECO_GATHER_DIR)/gather_mismatch.log)

.PHONY: eco-gather-mismatch eco-bench-one-lane
