# Port traces of every bench run against release 1.2

# The bench, its data and the reference RTL all come from the release commit.
PORT_TRACE_REF ?= dcbab43
PORT_TRACE_NEW_DESIGN ?= design.json
PORT_TRACE_NEW_BASE ?= $(ROOT)
PORT_TRACE_DIR := $(BUILD)/port_traces
PORT_TRACE_BENCH := $(PORT_TRACE_DIR)/ref/src
# At most PORT_TRACE_JOBS simulations at once, PORT_TRACE_THREADS threads each
PORT_TRACE_JOBS ?= 6
PORT_TRACE_THREADS ?= 1
PORT_TRACE_TIMEOUT ?= 1800
PORT_TRACE_PROBE := $(ROOT)/checks/port_trace_probe.sv

# Runs and their plusargs from the release's design.json, with @ for each space
PORT_TRACE_ENTRIES = $(shell git show $(PORT_TRACE_REF):design.json | python3 -c 'import json, sys; \
  print(" ".join(entry.replace(" ", "@") for entry in json.load(sys.stdin)["bench"]["plusargs"]))')
PORT_TRACE_RUNS = $(foreach entry,$(PORT_TRACE_ENTRIES),$(patsubst +test=%,%,$(firstword $(subst @, ,$(entry)))))

# $(call port_trace_files,DESIGN_JSON,BASE,FILE_LIST) writes a file list like bench.mk's files.f, with
# the RTL of DESIGN_JSON under BASE, the release's bench and the probe, without PARTITION_PINS.
define port_trace_files
{ python3 -c 'import json, os, sys; [print(os.path.abspath(sys.argv[2]) + "/" + name) for name in json.load(open(sys.argv[1]))["files"]]' $(1) $(2) \
  && printf '$(PORT_TRACE_BENCH)/%s\n' $(BENCH_MODELS) \
  && printf -- '-v %s\n' $(BENCH_LIBRARIES) \
  && echo '+incdir+$(PORT_TRACE_BENCH)/tb' \
  && echo '$(PORT_TRACE_BENCH)/tb/housefly_vce_tb.sv' \
  && echo '$(PORT_TRACE_PROBE)'; } > $(3)
endef

# One line per simulation for xargs: side, run, then the run's plusargs
PORT_TRACE_LIST = $(foreach entry,$(PORT_TRACE_ENTRIES),$(foreach side,ref new,$(side)@$(patsubst +test=%,%,$(firstword $(subst @, ,$(entry))))@$(entry)))

# The simulations run in the extracted release, because the bench reads
# tests/cases relative to the folder it starts in.
check-port-traces: THREADS = $(PORT_TRACE_THREADS)
check-port-traces:
	rm -rf $(PORT_TRACE_DIR) && mkdir -p $(PORT_TRACE_BENCH) $(PORT_TRACE_DIR)/new
	set -o pipefail; git archive $(PORT_TRACE_REF) rtl design.json tb tests/cases | tar -x -C $(PORT_TRACE_BENCH)
	$(call port_trace_files,$(PORT_TRACE_BENCH)/design.json,$(PORT_TRACE_BENCH),$(PORT_TRACE_DIR)/ref/files.f)
	$(call port_trace_files,$(PORT_TRACE_NEW_DESIGN),$(PORT_TRACE_NEW_BASE),$(PORT_TRACE_DIR)/new/files.f)
	@echo "port traces: $(words $(PORT_TRACE_LIST)) simulations, $(PORT_TRACE_JOBS) at once"
	@printf '%s\n' $(PORT_TRACE_LIST) | tr @ ' ' | xargs -P $(PORT_TRACE_JOBS) -L 1 bash -c ' \
	  side=$$0; run=$$1; shift; folder=$(PORT_TRACE_DIR)/$$side; cd $(PORT_TRACE_BENCH) || exit 1; \
	  timeout $(PORT_TRACE_TIMEOUT) $(call SIM_RUN,$$folder/files.f,$(BENCH_TOP),$$folder/cache_$$run,$$* \
	    +period_ns=$(BENCH_PERIOD_NS) +port_trace=$$folder/$$run.trace) > $$folder/$$run.log 2>&1; \
	  echo $$? > $$folder/$$run.status'
	python3 checks/port_traces.py --runs "$(PORT_TRACE_RUNS)" --dir $(PORT_TRACE_DIR) \
	  --ref-design $(PORT_TRACE_BENCH)/design.json --ref-base $(PORT_TRACE_BENCH) \
	  --new-design $(PORT_TRACE_NEW_DESIGN) --new-base $(PORT_TRACE_NEW_BASE)

.PHONY: check-port-traces
