# Testbench runs on the RTL. The simulator commands come from tools/tools.mk.

BENCH_DIR := $(BUILD)/tb
BENCH_TOP := housefly_vce_tb
BENCH_PERIOD_NS := 9.435
BENCH_SOURCES := tb/housefly_vce_tb.sv tb/housefly_vce_runs.svh
BENCH_DESIGN := design.json
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_INC = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["inc"]))')
# A run is named after its +test value. Its plusargs stand in BENCH_ENTRIES with @ for each space.
BENCH_ENTRIES = $(shell python3 -c 'import json; print(" ".join(entry.replace(" ", "@") for entry in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(entry.split()[0].split("=", 1)[1] for entry in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')

# Our own models of the macros, which sign-off takes as the [[macro]] models too,
# and the kit's model of the clock gate cell
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS := tb/sram_models.sv
BENCH_LIBRARIES := $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v

# Same flags as the sign-off build of the bench
VERILATOR ?= verilator
BENCH_VERILATOR_FLAGS := --binary --timing --x-initial unique --x-assign unique -Wno-fatal --timescale 1ns/1ps -j 4 --build-jobs 4

# Prints each run's figures and verdict, then a closing count; fails unless every run ends in BENCH PASS
define bench_verdict
	@passed=0; failed=0; \
	for log in $(1); do \
	  grep -E '^(FIGURE|BENCH)' $$log | sed "s|^|$$(basename $$log .log): |"; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

$(BENCH_DIR)/files.f: $(BENCH_DESIGN) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	{ printf '%s\n' $(BENCH_RTL) $(BENCH_MODELS); \
	  printf -- '-v %s\n' $(BENCH_LIBRARIES); \
	  printf '+incdir+%s\n' $(BENCH_INC); \
	  printf '%s\n' $(BENCH_FILES); } > $@

$(BENCH_DIR)/files_one_lane.f: $(BENCH_DIR)/files.f
	{ echo '+define+ONE_LANE'; cat $<; } > $@

# RTL runs also watch the partitions' pins. The sign-off bench may not reach
# inside the design, so bench-verilator leaves these checks out as sign-off does.
$(BENCH_DIR)/files_pins.f: $(BENCH_DIR)/files.f
	{ echo '+define+PARTITION_PINS'; cat $<; } > $@

# Every run of design.json on the RTL with the simulator
bench: $(BENCH_DIR)/files_pins.f
	@for entry in $(BENCH_ENTRIES); do \
	  plusargs="$$(echo $$entry | tr @ ' ')"; run="$${plusargs%% *}"; run="$${run#+test=}"; \
	  echo "run $$run"; \
	  $(call SIM_RUN,$(BENCH_DIR)/files_pins.f,$(BENCH_TOP),$(BENCH_DIR)/sim_cache,$$plusargs +period_ns=$(BENCH_PERIOD_NS)) > $(BENCH_DIR)/$$run.log 2>&1; \
	done
	$(call bench_verdict,$(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(BENCH_RUNS))))

# The same runs built as the sign-off check builds them
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_DIR)/files.f $(BENCH_SOURCES) $(BENCH_MODELS) $(BENCH_RTL)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module $(BENCH_TOP) -f $< -Mdir $(BENCH_DIR)/verilator > $(BENCH_DIR)/verilator_build.log 2>&1

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@for entry in $(BENCH_ENTRIES); do \
	  plusargs="$$(echo $$entry | tr @ ' ')"; run="$${plusargs%% *}"; run="$${run#+test=}"; \
	  echo "run $$run"; \
	  $< $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator_$$run.log 2>&1; \
	done
	$(call bench_verdict,$(addprefix $(BENCH_DIR)/verilator_,$(addsuffix .log,$(BENCH_RUNS))))

# The design built with one lane, outside the sign-off runs
bench-one-lane: $(BENCH_DIR)/files_one_lane.f
	$(call SIM_RUN,$<,$(BENCH_TOP),$(BENCH_DIR)/sim_cache_one_lane,+test=one_lane +period_ns=$(BENCH_PERIOD_NS)) > $(BENCH_DIR)/one_lane.log 2>&1 || true
	$(call bench_verdict,$(BENCH_DIR)/one_lane.log)

# Lint of the bench with every warning on; findings in the RTL are shown but only the bench's fail here
bench-lint: $(BENCH_DIR)/files_pins.f
	$(VERILATOR) --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps --top-module $(BENCH_TOP) tb/bench_lint.vlt -f $< > $(BENCH_DIR)/lint.log 2>&1
	@grep -E '^%(Warning|Error)' $(BENCH_DIR)/lint.log || true
	@! grep -qE '^%Error|^%Warning-[A-Z]+: tb/' $(BENCH_DIR)/lint.log

# Gather mismatch
# The run forces a partition's tone_out_valid pin, which sign-off's bench may
# not do, so it stands behind GATHER_FORCE and runs here.
$(BENCH_DIR)/files_gather.f: $(BENCH_DIR)/files.f
	{ echo '+define+GATHER_FORCE'; echo '+define+PARTITION_PINS'; cat $<; } > $@

bench-gather-mismatch: $(BENCH_DIR)/files_gather.f
	$(call SIM_RUN,$<,$(BENCH_TOP),$(BENCH_DIR)/sim_cache_gather,+test=gather_mismatch +period_ns=$(BENCH_PERIOD_NS)) > $(BENCH_DIR)/gather_mismatch.log 2>&1 || true
	$(call bench_verdict,$(BENCH_DIR)/gather_mismatch.log)

.PHONY: bench bench-verilator bench-one-lane bench-gather-mismatch bench-lint
