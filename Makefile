# Housefly-VCE build
#
# build/ is a link to a cache folder made by hand; every target rebuilds from committed files.

SHELL := /bin/bash
.DEFAULT_GOAL := help
ROOT := $(CURDIR)
BUILD := $(ROOT)/build

-include tools/tools.mk
-include flow/vce_partition/block.mk
-include flow/housefly_vce/block.mk
-include model/model.mk
-include tb/bench.mk
-include checks/checks.mk
-include checks/gate.mk
-include checks/flat.mk
-include checks/ir.mk
-include checks/power.mk
-include checks/traces.mk
-include eco/eco.mk
-include flow/housefly_vce/eco_function.mk
-include checks/base.mk

help:
	@echo "targets: see README.md"
.PHONY: help

# Sign-off of every level
# The partition's whole run comes first, because the top's run reads its report.
# The top of release 1.3 is release 1.2's routed top, rebuilt by its frozen
# flow, with the FULL_SCALE register added by the function ECO, and its
# sign-off run judges the ECO's layout against that start. Our own checks
# follow, all of them even where one fails: the start and the partition's
# views against release 1.2, flat timing, the clock report, areas,
# floorplans, scan, reset, the IR drop under BIST, the SRAMs' counted power,
# the port traces against release 1.2, the forced gather mismatch and the
# one-lane build of the ECO's RTL.
SIGNOFF_DIR := $(BUILD)/signoff

SIGNOFF_CORES := 8
SIGNOFF_TOP := housefly_vce_eco

# Figures against the record
# A plain run holds each level's main figures to runs/signoff.csv, so a
# release run leaves the checkout clean and its hand-off names the commit
# alone. After a change that moves the figures, run with
# SIGNOFF_RECORD=--record and commit the file before the release run.
SIGNOFF_RECORD :=

signoff: part-route part-views top-route eco-route eco-views
	signoff run signoff/vce_partition.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/vce_partition
	signoff run signoff/$(SIGNOFF_TOP).toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(SIGNOFF_TOP)
	$(MAKE) -k FLAT_PART_OUT=$(SIGNOFF_DIR)/vce_partition FLAT_TOP_OUT=$(SIGNOFF_DIR)/$(SIGNOFF_TOP) \
	  POWER_TOP_OUT=$(SIGNOFF_DIR)/$(SIGNOFF_TOP) CHECK_TOP=$(SIGNOFF_TOP) CHECK_TOP_DIR=$(ECO_DIR) \
	  CHECK_TOP_RTL="$(ECO_TOP_RTL)" \
	  check-base check-flat check-clock check-area check-floorplan check-floorplan-top check-floorplan-eco check-scan-part check-scan-top \
	  check-reset-x check-ir-bist check-macro-power check-port-traces eco-gather-mismatch eco-bench-one-lane

# Release 1.2's top as it was signed off, for a run that shows that the
# frozen flow still rebuilds it
signoff-release-1.2: part-route part-views top-route
	signoff run signoff/vce_partition.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/vce_partition
	signoff run signoff/housefly_vce.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/housefly_vce

.PHONY: signoff signoff-release-1.2

# Hand-off views and their test
-include flow/handoff.mk

# Layout pictures for the documents
# The flow's picture script draws them; here they are scaled down into
# doc/images, where the committed copies stand. The small picture and the
# routed top of release 1.3 are the ECO's layout, and its east end shows the
# ECO's cells marked.
IMAGES := doc/images

pictures: part-place part-route top-place top-route eco-route
	mkdir -p $(IMAGES)
	convert $(PART_DIR)/6_place.png -strip -resize 480x $(IMAGES)/vce_partition_placed.png
	convert $(PART_DIR)/9_route.png -strip -resize 480x $(IMAGES)/vce_partition_routed.png
	convert $(TOP_DIR)/7_placed.png -strip -resize 1200x $(IMAGES)/housefly_vce_placed.png
	convert $(TOP_DIR)/8_congestion.png -strip -resize 1200x $(IMAGES)/housefly_vce_congestion.png
	convert $(TOP_DIR)/10_route.png -strip -resize 1200x $(IMAGES)/housefly_vce_routed.png
	convert $(ECO_DIR)/12_function.png -strip -resize 1200x $(IMAGES)/housefly_vce_eco_routed.png
	convert $(ECO_DIR)/12_function.png -strip -resize 480x $(IMAGES)/housefly_vce_small.png
	convert $(ECO_DIR)/12_function_east.png -strip -resize 1200x $(IMAGES)/housefly_vce_eco_east.png

.PHONY: pictures

# Continuous integration
# Function sign-off (bench, coverage and mutants) of the partition, release
# 1.2's top and the ECO's top, the partition's flow through placement with its
# equivalence check and CI gates, and the early sign-off of every level, the
# ECO's top on its synthesized netlist. The top's early run takes views of the
# placed partition, which are estimates, so CI need not route the partition.
CI_DIR := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_CORES := 8

ci-function: eco-source
	signoff run signoff/vce_partition.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_DIR)/vce_partition
	signoff run signoff/housefly_vce.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_DIR)/housefly_vce
	signoff run signoff/housefly_vce_eco.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_DIR)/housefly_vce_eco

ci: cases-check ci-function part-place part-equiv check-gate check-floorplan part-early
	$(MAKE) PART_VIEW_STAGE=6_place part-views
	$(MAKE) PART_VIEW_STAGE=6_place top-early eco-early check-floorplan-top
	@echo "ci: every step passed"

.PHONY: ci ci-function
