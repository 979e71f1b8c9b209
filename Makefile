# Birdwing-LTM

.DEFAULT_GOAL := place

# ---------------------------------------------------------------------------
# Flow
#
# One script and one database a stage. A stage reruns when the content of its
# inputs changes: each has a stamp that flow/stamp.py rewrites only when the
# hash of its input files and settings sections differs.
# ---------------------------------------------------------------------------

include flow/settings.mk
FLOW_SETTINGS := $(shell sed -n 's/^\([A-Z][A-Z0-9_]*\) *=.*/\1/p' flow/settings.mk)
export $(FLOW_SETTINGS)
export PDK_ROOT ?= /opt/pdk
export FLOW_DIR := flow
INSTALLED_BUILD := build/birdwing_ltm
export BUILD_DIR := $(INSTALLED_BUILD)
export SDC_FUNC := constraints/func.sdc
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Long temporary paths can hang ABC.
export TMPDIR := /tmp

FLOW_BUILD := $(BUILD_DIR)
KIT_BUILD := build/kit
OPENROAD := openroad -no_init -no_splash -exit
STAMP := python3 flow/stamp.py
CHECK_DB ?= $(FLOW_BUILD)/4_place.odb
# A start database, when given, holds every macro to its place there.
CHECK_START ?=
CHECK_FAULT_DIR ?= $(FLOW_BUILD)/fault

.PHONY: kit synth floorplan pdn global-place place ci-flow check-floorplan \
	check-floorplan-fault check-floorplan-start-fault clean-flow
.PHONY: FORCE
FORCE:

kit: $(SRAM_LIB) $(SRAM_LEF)
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
global-place: $(FLOW_BUILD)/4_1_global_place.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/4_place.png

# Kit copies
$(KIT_BUILD)/kit.stamp: FORCE
	@$(STAMP) $@ --sections Kit -- flow/make_kit.py $(SRAM_LIB_SOURCE) $(SRAM_LEF_SOURCE)

$(SRAM_LIB) $(SRAM_LEF) &: $(KIT_BUILD)/kit.stamp
	python3 flow/make_kit.py --lib $(SRAM_LIB_SOURCE) --lef $(SRAM_LEF_SOURCE) \
		--out $(KIT_BUILD) --gate-area $(SRAM_GATE_AREA)

# 1 Synthesis
$(FLOW_BUILD)/1_synth.stamp: $(SRAM_LIB) FORCE
	@$(STAMP) $@ --sections Run Kit Synthesis -- flow/synth.tcl design.json $(RTL_FILES) $(SRAM_LIB)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.stamp
	yosys -q -l $(FLOW_BUILD)/1_synth.log -c flow/synth.tcl

# 2 Floorplan and scan replacement
$(FLOW_BUILD)/2_floorplan.stamp: $(FLOW_BUILD)/1_synth.v $(SRAM_LEF) FORCE
	@$(STAMP) $@ --sections Run Kit Floorplan -- flow/floorplan.tcl flow/scan_replace.tcl \
		flow/common.tcl $(SDC_FUNC) $(SRAM_LEF) $(SRAM_LIB) $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.stamp
	$(OPENROAD) -log $(FLOW_BUILD)/2_floorplan.log flow/floorplan.tcl

# 3 Power grid
$(FLOW_BUILD)/3_pdn.stamp: $(FLOW_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ --sections Run Kit "Power grid" -- flow/pdn.tcl flow/common.tcl \
		$(FLOW_BUILD)/2_floorplan.odb

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.stamp
	$(OPENROAD) -log $(FLOW_BUILD)/3_pdn.log flow/pdn.tcl

# 4 Placement: global placement and scan stitching, then repair and legalization
$(FLOW_BUILD)/4_1_global_place.stamp: $(FLOW_BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ --sections Run Kit Floorplan Placement -- flow/global_place.tcl \
		flow/scan_stitch.tcl flow/common.tcl $(SDC_FUNC) $(FLOW_BUILD)/3_pdn.odb

$(FLOW_BUILD)/4_1_global_place.odb: $(FLOW_BUILD)/4_1_global_place.stamp
	$(OPENROAD) -log $(FLOW_BUILD)/4_1_global_place.log flow/global_place.tcl

$(FLOW_BUILD)/4_place.stamp: $(FLOW_BUILD)/4_1_global_place.odb FORCE
	@$(STAMP) $@ --sections Run Kit Placement -- flow/place.tcl flow/common.tcl \
		$(SDC_FUNC) $(FLOW_BUILD)/4_1_global_place.odb

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_place.stamp
	$(OPENROAD) -log $(FLOW_BUILD)/4_place.log flow/place.tcl

$(FLOW_BUILD)/4_place.png: $(FLOW_BUILD)/4_place.odb flow/image.py
	openroad -python flow/image.py $(FLOW_BUILD)/4_place.odb $@ $(IMAGE_WIDTH)

# Checks
check-floorplan: $(CHECK_DB) $(CHECK_START)
	openroad -python scripts/check_floorplan.py $(CHECK_DB) flow/settings.mk $(CHECK_START)

# The check must fail on a database with a rotated macro and a pin moved to
# the wrong edge.
check-floorplan-fault: $(CHECK_DB)
	mkdir -p $(FLOW_BUILD)/fault
	CHECK_DB=$(CHECK_DB) FAULT_DB=$(FLOW_BUILD)/fault/fault.odb \
		$(OPENROAD) -log $(FLOW_BUILD)/fault/make_fault.log scripts/check_floorplan_fault.tcl
	if openroad -python scripts/check_floorplan.py $(FLOW_BUILD)/fault/fault.odb flow/settings.mk \
		> $(FLOW_BUILD)/fault/check.log 2>&1; then \
		echo "check_floorplan passed a faulty database"; exit 1; \
	fi
	grep "^FAIL" $(FLOW_BUILD)/fault/check.log
	grep -q "^FAIL  pass . orientation" $(FLOW_BUILD)/fault/check.log
	grep -q "^FAIL  pixel input pins" $(FLOW_BUILD)/fault/check.log

# Against its start, the check must fail on a copy with one macro moved by
# two sites.
check-floorplan-start-fault: $(CHECK_DB) $(CHECK_START)
	test -n "$(CHECK_START)"
	mkdir -p $(CHECK_FAULT_DIR)
	CHECK_DB=$(CHECK_DB) FAULT_DB=$(CHECK_FAULT_DIR)/moved.odb \
		$(OPENROAD) -log $(CHECK_FAULT_DIR)/make_moved.log scripts/check_floorplan_moved.tcl
	if openroad -python scripts/check_floorplan.py $(CHECK_FAULT_DIR)/moved.odb flow/settings.mk \
		$(CHECK_START) > $(CHECK_FAULT_DIR)/check_moved.log 2>&1; then \
		echo "check_floorplan passed a database with a moved macro"; exit 1; \
	fi
	grep "^FAIL" $(CHECK_FAULT_DIR)/check_moved.log
	grep -q "^FAIL  .* as at the start" $(CHECK_FAULT_DIR)/check_moved.log

ci-flow:
	$(MAKE) global-place
	$(MAKE) check-floorplan check-floorplan-fault CHECK_DB=$(FLOW_BUILD)/4_1_global_place.odb

clean-flow:
	rm -rf $(FLOW_BUILD) $(KIT_BUILD)

# ---------------------------------------------------------------------------

include scripts/checks.mk
include flow/backend.mk
include flow/update.mk
include flow/reset.mk
include flow/ir.mk
