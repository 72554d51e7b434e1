# Hand-off views of both levels, from the signed-off build

# The hand-off takes the files that sign-off judged and runs no flow stage.
# Every build file and constraint file that a level's report.json lists must
# still have the content recorded there. The top's hold margins serve its
# layout repair alone and stay behind, and the flat clock reports come from
# make signoff (check-clock). The views of each level must come from the
# database that its flow saved with the DEF that sign-off read. The copies
# carry the project's header, and the GDS files differ from the judged ones in
# their library name alone.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/checks/handoff
HANDOFF_LEVELS := vce_partition housefly_vce

# The sign-off run and build folder behind each level's views
handoff_signoff_vce_partition := vce_partition
handoff_signoff_housefly_vce := $(SIGNOFF_TOP)
HANDOFF_TOP_DIR := $(TOP_DIR)
HANDOFF_CORNERS := slow typ fast
HANDOFF_TIMEOUT := timeout 600

# Corners
# Standard cells and parasitics share a corner name. The kit's fast SRAM
# library is characterized at -55 C.
HANDOFF_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
handoff_corner_slow := slow_1p08V_125C
handoff_corner_typ := typ_1p20V_25C
handoff_corner_fast := fast_1p32V_m40C
handoff_sram_slow := slow_1p08V_125C
handoff_sram_typ := typ_1p20V_25C
handoff_sram_fast := fast_1p32V_m55C

# $(call handoff_libs,LEVEL,CORNER) gives the Liberty files that time LEVEL,
# the top taking the handed partition view.
handoff_libs = $(HANDOFF_KIT)/lib/sg13g2_stdcell_$(handoff_corner_$(2)).lib \
  $(if $(filter housefly_vce,$(1)),$(HANDOFF_DIR)/vce_partition/vce_partition_$(2).lib \
  $(HANDOFF_KIT)/lib/$(TOP_SRAM)_$(handoff_sram_$(2)).lib,$(HANDOFF_KIT)/lib/$(PART_SRAM)_$(handoff_sram_$(2)).lib)

# Modes, and the files of each, as the sign-off configuration lists them
handoff_modes = $(shell python3 -c 'import sys, tomllib; \
  print(*[mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]])' signoff/$(handoff_signoff_$(1)).toml)
handoff_mode_sdc = $(shell python3 -c 'import sys, tomllib; \
  print(*[sdc for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"] if mode["name"] == sys.argv[2] for sdc in mode["sdc"]])' \
  signoff/$(handoff_signoff_$(1)).toml $(2))

# Provenance
handoff_commit = $(shell git rev-parse HEAD)
handoff_changes = $(shell git status --porcelain | cut -c4-)
handoff_tree = $(if $(handoff_changes),with local changes,clean)
handoff_verdict = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
  $(SIGNOFF_DIR)/$(handoff_signoff_$(1))/report.json 2>/dev/null)
handoff_date = $(shell date -u -r $(SIGNOFF_DIR)/$(handoff_signoff_$(1))/report.json '+%Y-%m-%d %H:%M UTC' 2>/dev/null)
handoff_run = sign-off run signoff/$(handoff_signoff_$(1)) (report.json $(call handoff_verdict,$(1)) of $(call handoff_date,$(1)))
handoff_header = $(1), from $(call handoff_run,$(1)) at commit $(handoff_commit) $(handoff_tree)

# $(call handoff_judged,LEVEL) checks the build and constraint files that the
# level's sign-off read against the digests in its report.json.
handoff_judged = python3 -c 'import json, sys; \
  [print(digest, path, sep="  ") for path, digest in json.load(open(sys.argv[1]))["inputs"].items() \
   if path.startswith(("build/", "constraints/"))]' $(SIGNOFF_DIR)/$(handoff_signoff_$(1))/report.json \
  | sed 's|  build/|  $(BUILD)/|' | sha256sum --quiet --strict -c

# $(call handoff_sdc_session,STEP,LEVEL,MODE,CORNER) writes or reads back the
# SDC of one mode at one corner.
handoff_sdc_session = SDC_STEP=$(1) SDC_LEVEL=$(2) SDC_MODE=$(3) SDC_CORNER=$(4) \
  SDC_LIBS="$(call handoff_libs,$(2),$(4))" SDC_NETLIST=$(HANDOFF_DIR)/$(2)/final.v \
  SDC_SPEF=$(HANDOFF_DIR)/$(2)/$(handoff_corner_$(4)).spef SDC_FILES="$(call handoff_mode_sdc,$(2),$(3))" \
  SDC_REFERENCES=$(SIGNOFF_DIR)/$(handoff_signoff_$(2))/timing/$(3)/$(handoff_corner_$(4))/effective.sdc \
  SDC_OUT=$(HANDOFF_DIR)/$(2)/$(3)_$(4).sdc SDC_WORK=$(HANDOFF_WORK)/$(2) SDC_BUILD=$(BUILD) SDC_DROP='$(TOOL_LINES)' \
  SDC_HEADER="$(2), mode $(3), corner $(handoff_corner_$(4)), from $(call handoff_run,$(2)) at commit $(handoff_commit) $(handoff_tree)" \
  $(HANDOFF_TIMEOUT) $(PNR_RUN) flow/common/write_sdc.tcl > $(HANDOFF_WORK)/$(2)_$(3)_$(4).$(1).log 2>&1

# $(call handoff_sdc,LEVEL/MODE_CORNER) writes one file and reads it back. A
# failed write stops the hand-off, and the readbacks are counted at the end.
handoff_sdc = $(call handoff_sdc_steps,$(patsubst %/,%,$(dir $(1))),$(firstword $(subst _, ,$(notdir $(1)))),$(lastword $(subst _, ,$(notdir $(1)))))
handoff_sdc_steps = echo "SDC $(1) $(2) $(3)"; \
  $(call handoff_sdc_session,write,$(1),$(2),$(3)) || { tail -n 20 $(HANDOFF_WORK)/$(1)_$(2)_$(3).write.log; exit 1; }; \
  $(call handoff_sdc_session,check,$(1),$(2),$(3));

handoff_sdc_names = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(call handoff_modes,$(level)),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)/$(mode)_$(corner))))

# A readback without its closing count ended early and counts as one failure.
define handoff_sdc_verdict
passed=0; failed=0; \
for name in $(handoff_sdc_names); do \
  report=$(HANDOFF_WORK)/$$(dirname $$name)/$$(basename $$name).check.rpt; \
  counts=$$(tail -n 1 $$report 2>/dev/null | grep -E '^[0-9]+ passed, [0-9]+ failed$$'); \
  if [ -z "$$counts" ]; then \
    echo "FAIL $$name: the readback did not end"; failed=$$((failed + 1)); continue; \
  fi; \
  grep -E '^FAIL ' $$report; \
  set -- $$counts; passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
done; \
echo "SDC readback: $$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# Views
# GDS, abstract and Liberty from the flows, netlist and parasitics from
# sign-off's export. The clock reports and their sink lists go with the top.
handoff_files_vce_partition := $(PART_DIR)/final.gds $(PART_DIR)/vce_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(PART_DIR)/vce_partition_$(corner).lib) \
  $(SIGNOFF_DIR)/vce_partition/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_DIR)/vce_partition/parasitics/$(handoff_corner_$(corner)).spef) \
  $(PART_DIR)/scan_chains.txt
handoff_files_housefly_vce := $(HANDOFF_TOP_DIR)/final.gds $(HANDOFF_TOP_DIR)/housefly_vce.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_DIR)/housefly_vce_$(corner).lib) \
  $(SIGNOFF_DIR)/$(SIGNOFF_TOP)/layout/final.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_DIR)/$(SIGNOFF_TOP)/parasitics/$(handoff_corner_$(corner)).spef) \
  $(HANDOFF_TOP_DIR)/scan_chains.tsv
HANDOFF_CLOCK := $(foreach corner,slow fast,$(FLAT_DIR)/clock_$(corner).rpt $(FLAT_DIR)/clock_$(corner)_sinks.tsv)

# Headers
# $(call handoff_copy,FILE,LEVEL) copies FILE into the level's folder. A text
# file loses the lines that its writer adds and starts with the project's
# header, as a comment of its format. A GDS takes the level's name as its
# library name.
handoff_comment.lib := /* % */
handoff_comment.v := // %
handoff_comment.spef := // %
handoff_comment.other := \# %
handoff_comment = $(subst %,$(call handoff_header,$(2)),$(or $(handoff_comment$(suffix $(1))),$(handoff_comment.other)))
handoff_copy = $(if $(filter %.gds,$(1)),python3 flow/common/gds_libname.py $(1) $(HANDOFF_DIR)/$(2)/$(notdir $(1)) $(2),\
  { echo '$(call handoff_comment,$(1),$(2))' && $(tool_lines_drop) $(1); } > $(HANDOFF_DIR)/$(2)/$(notdir $(1)))

# $(call handoff_clean,FOLDER) fails on a handed file that holds a line of a
# tool, the GDS's strings included, or a text file whose first three lines do
# not name the commit of the folder's manifest.
define handoff_clean
commit=$$(sed -n 's/^# commit\t\([0-9a-f]*\)\t.*/\1/p' $(1)/MANIFEST.tsv 2>/dev/null); \
[ -n "$$commit" ] || { echo "FAIL $(1)/MANIFEST.tsv names no commit"; exit 1; }; \
passed=0; failed=0; \
for file in $$(cd $(1) && find . -type f | sed 's|^\./||' | sort); do \
  lines=$$(grep -a -c -i -E '$(TOOL_NAMES)|$(TOOL_LINES)' $(1)/$$file); \
  if [ "$$lines" != 0 ]; then \
    echo "FAIL $$file: lines naming a tool: $$lines, the first with: $$(grep -a -m 1 -o -i -E '[[:print:]]{0,30}($(TOOL_NAMES)|$(TOOL_LINES))[[:print:]]{0,30}' $(1)/$$file | head -n 1)"; \
    failed=$$((failed + 1)); \
  elif [ "$${file%.gds}" = "$$file" ] && ! head -n 3 $(1)/$$file | grep -q -E "commit[[:space:]]+$$commit"; then \
    echo "FAIL $$file: no header with commit $$commit"; failed=$$((failed + 1)); \
  else \
    passed=$$((passed + 1)); \
  fi; \
done; \
echo "handed files: $$passed passed, $$failed failed"; \
[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
endef

handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level) $(HANDOFF_WORK)/$(level))
	$(foreach level,$(HANDOFF_LEVELS),test "$(call handoff_verdict,$(level))" = PASS && $(call handoff_judged,$(level)) && ) true
	grep -q "$$(sha256sum < $(HANDOFF_TOP_DIR)/11_eco.odb | cut -d ' ' -f 1)  " $(HANDOFF_TOP_DIR)/views.sum
	grep -q "$$(sha256sum < $(PART_DIR)/9_route.odb | cut -d ' ' -f 1)  " $(PART_DIR)/views.sum
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach file,$(handoff_files_$(level)),echo "copy $(file)" && $(call handoff_copy,$(file),$(level)) && )) true
	for report in $(filter %.rpt,$(HANDOFF_CLOCK)); do \
	  tail -n 1 $$report | grep -qE '^[0-9]+ passed, [0-9]+ failed$$' && [ $$report -nt $(SIGNOFF_DIR)/$(SIGNOFF_TOP)/report.json ] \
	  || { echo "$$report is missing, unfinished or older than the top's sign-off run"; exit 1; }; \
	done
	@$(foreach file,$(HANDOFF_CLOCK),echo "copy $(file)" && $(call handoff_copy,$(file),housefly_vce) && ) true
	@$(foreach name,$(handoff_sdc_names),$(call handoff_sdc,$(name))) true
	@$(handoff_sdc_verdict)
	cd $(HANDOFF_DIR) && { \
	  echo "# Housefly-VCE hand-off"; \
	  printf '# commit\t%s\t%s\n' $(handoff_commit) "$(handoff_tree)"; \
	  $(if $(handoff_changes),printf '# changed\t%s\n' "$(handoff_changes)";) \
	  $(foreach level,$(HANDOFF_LEVELS),printf '# run\t%s\n' "$(call handoff_run,$(level))";) \
	  printf 'file\tbytes\tsha256\n'; \
	  find . -type f ! -name MANIFEST.tsv | sed 's|^\./||' | sort | while read -r file; do \
	    printf '%s\t%s\t%s\n' "$$file" "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -d ' ' -f 1)"; \
	  done; } > MANIFEST.tsv
	cat $(HANDOFF_DIR)/MANIFEST.tsv
	@$(call handoff_clean,$(HANDOFF_DIR))

# Header test
# No file of a hand-off folder may hold a tool's line, and every text file
# must begin with the project's header.
check-handoff-headers:
	@$(call handoff_clean,$(VIEWS_DIR))

# Views test
# The partition's handed views, with the top's handed netlist, parasitics and
# SDC, are timed in every mode at the slow and fast corners and compared with
# the top's sign-off figures. VIEWS_DIR may name another hand-off folder.
VIEWS_DIR ?= $(HANDOFF_DIR)
VIEWS_SIGNOFF ?= $(SIGNOFF_DIR)/$(SIGNOFF_TOP)/report.json
VIEWS_OUT := $(BUILD)/checks/views
VIEWS_CORNERS := slow fast
VIEWS_LEFS := $(HANDOFF_KIT)/lef/sg13g2_tech.lef $(HANDOFF_KIT)/lef/sg13g2_stdcell.lef $(HANDOFF_KIT)/lef/$(TOP_SRAM).lef

views_session = VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_CORNER_NAME=$(handoff_corner_$(2)) \
  VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(HANDOFF_KIT)/lib/sg13g2_stdcell_$(handoff_corner_$(2)).lib \
  $(HANDOFF_KIT)/lib/$(TOP_SRAM)_$(handoff_sram_$(2)).lib" VIEWS_FIGURES=$(VIEWS_OUT)/figures.tsv \
  VIEWS_REPORT=$(VIEWS_OUT)/$(1)_$(2).rpt $(CHECK_OPENROAD) checks/views_test.tcl > $(VIEWS_OUT)/$(1)_$(2).log 2>&1

views_names = $(foreach mode,$(call handoff_modes,housefly_vce),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))

define views_verdict
passed=0; failed=0; \
printf '%-6s %-6s %14s %14s %10s %14s %14s %10s\n' mode corner "setup sign-off" "setup views" difference \
  "hold sign-off" "hold views" difference; \
for name in $(views_names); do grep -h '^row ' $(VIEWS_OUT)/$$name.rpt 2>/dev/null | cut -c5-; done; \
for name in $(views_names); do \
  report=$(VIEWS_OUT)/$$name.rpt; \
  counts=$$(tail -n 1 $$report 2>/dev/null | grep -E '^[0-9]+ passed, [0-9]+ failed$$'); \
  if [ -z "$$counts" ]; then \
    echo "FAIL $$name: the session did not end, see $(VIEWS_OUT)/$$name.log"; tail -n 5 $(VIEWS_OUT)/$$name.log; \
    failed=$$((failed + 1)); continue; \
  fi; \
  grep -E '^(PASS|FAIL) ' $$report; \
  set -- $$counts; passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

check-views:
	rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)
	python3 -c 'import json, sys; [print(name, value, sep="\t") for name, value in json.load(open(sys.argv[1]))["figures"].items()]' \
	  $(VIEWS_SIGNOFF) > $(VIEWS_OUT)/figures.tsv
	@$(foreach name,$(views_names),echo "views $(name)"; \
	  $(call views_session,$(firstword $(subst _, ,$(name))),$(lastword $(subst _, ,$(name))));) true
	@{ $(views_verdict); } > $(VIEWS_OUT)/views_test.rpt; status=$$?; cat $(VIEWS_OUT)/views_test.rpt; exit $$status

.PHONY: handoff check-views check-handoff-headers
