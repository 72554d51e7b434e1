# Whole-design power with the SRAMs' clock-pin power counted from their reads and writes

# The power check weighs each enable state of an SRAM's clock pin as if MEN, WEN
# and REN switched on their own. Our read enable is MEN and not WEN, so that
# weighting drops most of the real reads and writes. The script counts them from
# the same activity and holds the corrected whole against the goal.
POWER_PART_OUT ?= $(SIGNOFF_DIR)/vce_partition
POWER_TOP_OUT ?= $(SIGNOFF_DIR)/housefly_vce
POWER_GOAL_MW = $(shell python3 -c 'import tomllib; print(*[goal["max"] for goal in tomllib.load(open("signoff/housefly_vce.limits.toml", "rb"))["goal"] if goal["figure"] == "power_mw"])')
POWER_SRAM_LIBS := $(PART_VIEWS)/lib/$(PART_SRAM)_typ_1p20V_25C.lib $(PART_VIEWS)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib

check-macro-power:
	python3 checks/macro_power.py --top-dir $(POWER_TOP_OUT) --partition-dir $(POWER_PART_OUT) \
	  --partitions 4 --goal-mw $(POWER_GOAL_MW) $(addprefix --liberty ,$(POWER_SRAM_LIBS))

.PHONY: check-macro-power
