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

help:
	@echo "targets: see README.md"
.PHONY: help
