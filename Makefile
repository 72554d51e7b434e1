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

help:
	@echo "targets: see README.md"
.PHONY: help

# Sign-off of every level
# The partition's whole run comes first, because the top's run reads its report.
# Our own checks follow, all of them even where one fails: flat timing, the
# clock report, areas, floorplans, scan, reset, the IR drop under BIST, the
# SRAMs' counted power, the port traces against release 1.2, the forced
# gather mismatch and the one-lane build.
SIGNOFF_DIR := $(BUILD)/signoff

SIGNOFF_CORES := 8
SIGNOFF_TOP := housefly_vce

# Figures against the record
# A plain run holds each level's main figures to runs/signoff.csv, so a
# release run leaves the checkout clean and its hand-off names the commit
# alone. After a change that moves the figures, run with
# SIGNOFF_RECORD=--record and commit the file before the release run.
SIGNOFF_RECORD :=

signoff: part-route part-views top-route top-views
	signoff run signoff/vce_partition.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/vce_partition
	signoff run signoff/$(SIGNOFF_TOP).toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR)/$(SIGNOFF_TOP)
	$(MAKE) -k FLAT_PART_OUT=$(SIGNOFF_DIR)/vce_partition FLAT_TOP_OUT=$(SIGNOFF_DIR)/$(SIGNOFF_TOP) \
	  POWER_TOP_OUT=$(SIGNOFF_DIR)/$(SIGNOFF_TOP) \
	  check-flat check-clock check-area check-floorplan check-floorplan-top check-floorplan-routed check-scan-part \
	  check-scan-top check-reset-x check-ir-bist check-macro-power check-port-traces bench-gather-mismatch bench-one-lane

.PHONY: signoff

# Hand-off views and their test
-include flow/handoff.mk

# Layout pictures for the documents
# The flow's picture script draws them; here they are scaled down into
# doc/images, where the committed copies stand.
IMAGES := doc/images

pictures: part-place part-route top-place top-route
	mkdir -p $(IMAGES)
	convert $(PART_DIR)/6_place.png -strip -resize 480x $(IMAGES)/vce_partition_placed.png
	convert $(PART_DIR)/9_route.png -strip -resize 480x $(IMAGES)/vce_partition_routed.png
	convert $(TOP_DIR)/7_placed.png -strip -resize 1200x $(IMAGES)/housefly_vce_placed.png
	convert $(TOP_DIR)/8_congestion.png -strip -resize 1200x $(IMAGES)/housefly_vce_congestion.png
	convert $(TOP_DIR)/10_route.png -strip -resize 1200x $(IMAGES)/housefly_vce_routed.png
	convert $(TOP_DIR)/10_route.png -strip -resize 480x $(IMAGES)/housefly_vce_small.png

.PHONY: pictures

# Continuous integration
# Function sign-off (bench, coverage and mutants) of both levels, the
# partition's flow through placement with its equivalence check and CI gates,
# and the early sign-off of every level. The top's early run takes views of
# the placed partition, which are estimates, so CI need not route the
# partition.
CI_DIR := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,coverage,mutants
CI_CORES := 8

ci-function:
	signoff run signoff/vce_partition.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_DIR)/vce_partition
	signoff run signoff/housefly_vce.toml --only $(CI_FUNCTION) -j $(CI_CORES) --out $(CI_DIR)/housefly_vce

ci: cases-check ci-function part-place part-equiv check-gate check-floorplan part-early
	$(MAKE) PART_VIEW_STAGE=6_place part-views
	$(MAKE) PART_VIEW_STAGE=6_place top-early check-floorplan-top
	@echo "ci: every step passed"

.PHONY: ci ci-function
