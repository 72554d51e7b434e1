# Tool commands for every level of Housefly-VCE

THREADS ?= 4

empty :=
space := $(empty) $(empty)
comma := ,

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synth_reference,OUT,TOP,LIBS,PARAMETERS,REMOVED_PORTS,SOURCES) writes the
# RTL as one flat reference for the equivalence check, with OUT.boxes beside it.
synth_reference = $(SYNTH) ref --top $(2) $(foreach lib,$(3),--lib $(lib)) $(foreach parameter,$(4),-G $(parameter)) \
  $(foreach port,$(5),--remove-port $(port)) --findings $(1).findings --threads $(THREADS) -o $(1) $(6)

# Place and route
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# Simulation
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# Four states (the simulator's default), the kit's cell models untimed, one
# fixed seed, so that a run repeats exactly.
SIM_SEED ?= 1

# $(call sim_run,TOP,FILE_LIST,DEFINES,PARAMETERS) compiles and runs at once,
# and exits non-zero on $$error, $$fatal or a failed assertion. Plusargs of the
# testbench follow the call.
sim_run = $(SIM) sim --top $(1) -f $(2) $(foreach define,$(3),-D$(define)) \
  $(foreach parameter,$(4),-G $(parameter)) -nospecify --seed $(SIM_SEED) \
  --threads $(THREADS) --build-threads $(THREADS)

# $(call SIM_RUN,FILE_LIST,TOP,CACHE_FOLDER,PLUSARGS) runs the testbench with
# zero delays, so the kit models' specify blocks are switched off.
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --threads $(THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps -nospecify --cache $(3) $(4)

# Equivalence
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_WALL_S ?= 3600

# $(call equiv_job,FOLDER,TOP,LIBS,CONSTANTS) (constants as NAME=VALUE) writes FOLDER/job.yaml for the
# reference in/ref.v, the netlist in/netlist.v and the synthesis stages in
# in/stages. The checker refuses inputs in its own folder, hence in/.
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(3),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(4))))}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
endef

# $(call equiv_run,FOLDER) runs the job in the folder's real path, since the
# checker refuses a path through a symbolic link. Only exit 0 is a pass.
equiv_run = cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml

# Writers' own lines
# The router heads every file that it writes with a stamp that names it, and
# adds notes of its own: the libraries read, at the head of an SDC, and where a
# Liberty view keeps its early times. TOOL_LINES matches those lines and
# TOOL_NAMES any line that names one of the tools, both as extended regular
# expressions. tool_lines_drop filters the TOOL_LINES out of a file.
TOOL_LINES := generated-by: ($(SYNTH)|$(PNR)|$(SIM)|$(EQUIV))|^\# libraries: |Early times stand in the groups with an sdf_cond
TOOL_NAMES := generated-by|$(SYNTH)|$(PNR)|$(SIM)|$(EQUIV)
tool_lines_drop = sed -E '/$(TOOL_LINES)/d'

# Content stamps
# $(call content_stamp,STAMP,FILES,WORDS) rewrites STAMP only when the contents
# of FILES or the WORDS change. A stage depends on its stamp, whose rule runs
# on every call, so a stage is redone when its inputs change, not their dates.
content_stamp = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && printf '%s\n' '$(3)' >> $(1).new && \
  { cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1); }

FORCE:
.PHONY: FORCE
