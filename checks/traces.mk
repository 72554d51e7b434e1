# Port traces of every bench run, against release 1.1

PORT_TRACE_REF ?= 0b6c36b
PORT_TRACE_NEW ?= $(ROOT)
PORT_TRACE_DIR := $(BUILD)/port_traces
# At most PORT_TRACE_JOBS simulations at once, PORT_TRACE_THREADS threads each
PORT_TRACE_JOBS ?= 6
PORT_TRACE_THREADS ?= 1
PORT_TRACE_TIMEOUT ?= 1800
PORT_TRACE_PROBE := checks/port_trace_probe.sv

# $(call port_trace_files,RTL_FOLDER,FILE_LIST) writes the file list of bench.mk's files.f with the RTL of
# RTL_FOLDER and the probe, without PARTITION_PINS.
define port_trace_files
{ python3 -c 'import json, sys; [print(sys.argv[1] + "/" + name) for name in json.load(open(sys.argv[1] + "/design.json"))["files"]]' $(1) \
  && printf '%s\n' $(BENCH_MODELS) \
  && printf -- '-v %s\n' $(BENCH_LIBRARIES) \
  && echo '+incdir+tb' \
  && echo 'tb/housefly_vce_tb.sv' \
  && echo '$(PORT_TRACE_PROBE)'; } > $(2)
endef

# One line per simulation for xargs: side, run, then the run's plusargs
PORT_TRACE_LIST = $(foreach entry,$(BENCH_ENTRIES),$(foreach side,ref new,$(side)@$(patsubst +test=%,%,$(firstword $(subst @, ,$(entry))))@$(entry)))

check-port-traces: THREADS = $(PORT_TRACE_THREADS)
check-port-traces:
	rm -rf $(PORT_TRACE_DIR) && mkdir -p $(PORT_TRACE_DIR)/ref/src $(PORT_TRACE_DIR)/new
	set -o pipefail; git archive $(PORT_TRACE_REF) rtl design.json | tar -x -C $(PORT_TRACE_DIR)/ref/src
	$(call port_trace_files,$(PORT_TRACE_DIR)/ref/src,$(PORT_TRACE_DIR)/ref/files.f)
	$(call port_trace_files,$(PORT_TRACE_NEW),$(PORT_TRACE_DIR)/new/files.f)
	@echo "port traces: $(words $(PORT_TRACE_LIST)) simulations, $(PORT_TRACE_JOBS) at once"
	@printf '%s\n' $(PORT_TRACE_LIST) | tr @ ' ' | xargs -P $(PORT_TRACE_JOBS) -L 1 bash -c ' \
	  side=$$0; run=$$1; shift; folder=$(PORT_TRACE_DIR)/$$side; \
	  timeout $(PORT_TRACE_TIMEOUT) $(call SIM_RUN,$$folder/files.f,$(BENCH_TOP),$$folder/cache_$$run,$$* \
	    +period_ns=$(BENCH_PERIOD_NS) +port_trace=$$folder/$$run.trace) > $$folder/$$run.log 2>&1; \
	  echo $$? > $$folder/$$run.status'
	python3 checks/port_traces.py --runs "$(BENCH_RUNS)" --dir $(PORT_TRACE_DIR) \
	  --ref-rtl $(PORT_TRACE_DIR)/ref/src --new-rtl $(PORT_TRACE_NEW)

.PHONY: check-port-traces
