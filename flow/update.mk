# ---------------------------------------------------------------------------
# Kit update: the updated technology, its checks and the capacitance what-if
# ---------------------------------------------------------------------------

KIT_UPDATE := build/kit_update
KIT_UPDATE_FAULT := build/kit_update_fault
WHATIF_BUILD := build/kit_whatif
WHATIF_DB ?= $(FLOW_BUILD)/6_final.odb
WITHDRAWN_FILES ?= $(FLOW_BUILD)/1_synth.v $(VIEWS_BUILD)/$(SYNTH_TOP).v $(FLOW_BUILD)/6_final.def
WITHDRAWN_NETLIST ?= $(VIEWS_BUILD)/$(SYNTH_TOP).v

.PHONY: kit-update kit-update-fault check-withdrawn check-withdrawn-fault kit-whatif

kit-update:
	python3 flow/update_kit.py $(KIT_UPDATE)

# The build must fail, and write nothing, on a kit whose max extraction rules
# end inside a table.
kit-update-fault:
	rm -rf $(KIT_UPDATE_FAULT)
	mkdir -p $(KIT_UPDATE_FAULT)/sky130A/libs.ref $(KIT_UPDATE_FAULT)/sky130A/libs.tech/openlane
	ln -s $(KIT_CELLS) $(KIT_UPDATE_FAULT)/sky130A/libs.ref/
	ln -s $(RCX_RULES_MIN) $(KIT_UPDATE_FAULT)/sky130A/libs.tech/openlane/
	ln -s $(subst .max.,.nom.,$(RCX_RULES_MAX)) $(KIT_UPDATE_FAULT)/sky130A/libs.tech/openlane/
	head -n 700 $(RCX_RULES_MAX) > $(KIT_UPDATE_FAULT)/sky130A/libs.tech/openlane/$(notdir $(RCX_RULES_MAX))
	if python3 flow/update_kit.py $(KIT_UPDATE_FAULT)/out --pdk $(KIT_UPDATE_FAULT)/sky130A \
		> $(KIT_UPDATE_FAULT)/run.log 2>&1; then \
		echo "update_kit passed truncated extraction rules"; exit 1; \
	fi
	grep "FAIL" $(KIT_UPDATE_FAULT)/run.log
	grep -q "$(notdir $(RCX_RULES_MAX)):700: file ends" $(KIT_UPDATE_FAULT)/run.log
	test ! -e $(KIT_UPDATE_FAULT)/out

check-withdrawn: $(WITHDRAWN_FILES)
	$(PYTHON) scripts/check_withdrawn.py $(WITHDRAWN_FILES)

# The check must fail on the final netlist with one inverter taken back to
# the withdrawn clkinv_1.
check-withdrawn-fault: $(WITHDRAWN_NETLIST)
	mkdir -p $(CHECK_BUILD)/withdrawn_fault
	sed '0,/sky130_fd_sc_hd__inv_1 /s//sky130_fd_sc_hd__clkinv_1 /' $(WITHDRAWN_NETLIST) \
		> $(CHECK_BUILD)/withdrawn_fault/fault.v
	if $(PYTHON) scripts/check_withdrawn.py $(CHECK_BUILD)/withdrawn_fault/fault.v \
		> $(CHECK_BUILD)/withdrawn_fault/check.log 2>&1; then \
		echo "check_withdrawn passed a netlist with clkinv_1"; exit 1; \
	fi
	grep -A1 "^FAIL" $(CHECK_BUILD)/withdrawn_fault/check.log
	grep -q " sky130_fd_sc_hd__clkinv_1$$" $(CHECK_BUILD)/withdrawn_fault/check.log

# Both rule sets at both corners, one session each
kit-whatif: $(WHATIF_DB) kit-update
	mkdir -p $(WHATIF_BUILD)
	for corner in ss ff; do \
		WHATIF_CORNER=$$corner WHATIF_DB=$(WHATIF_DB) \
			WHATIF_RULES_MAX=$(RCX_RULES_MAX) WHATIF_RULES_MIN=$(RCX_RULES_MIN) \
			WHATIF_SPEF=$(WHATIF_BUILD)/installed_$$corner.spef \
			$(OPENROAD) -log $(WHATIF_BUILD)/installed_$$corner.log scripts/kit_whatif.tcl || exit 1; \
		WHATIF_CORNER=$$corner WHATIF_DB=$(WHATIF_DB) \
			WHATIF_RULES_MAX=$(KIT_UPDATE)/rules/$(notdir $(RCX_RULES_MAX)) \
			WHATIF_RULES_MIN=$(KIT_UPDATE)/rules/$(notdir $(RCX_RULES_MIN)) \
			WHATIF_SPEF=$(WHATIF_BUILD)/updated_$$corner.spef \
			$(OPENROAD) -log $(WHATIF_BUILD)/updated_$$corner.log scripts/kit_whatif.tcl || exit 1; \
	done
	grep -H "^WHATIF" $(WHATIF_BUILD)/installed_*.log $(WHATIF_BUILD)/updated_*.log

# ---------------------------------------------------------------------------
# ECO onto the updated kit
#
# The ECO build starts from the installed build's netlist and signed-off
# database, and runs the back-end rules from the ECO on through a make of its
# own, with BUILD_DIR and the kit pointed at the update.
# ---------------------------------------------------------------------------

UPDATE_INSTALLED ?= $(FLOW_BUILD)
UPDATE_BUILD ?= build/birdwing_ltm_update
UPDATE_SIGNOFF_CONFIG := signoff/birdwing_ltm_update.toml
UPDATE_FILES := $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,\
	$(KIT_UPDATE)/lib/sky130_fd_sc_hd__$(corner).lib) \
	$(foreach set,min nom max,$(KIT_UPDATE)/rules/rules.openrcx.sky130A.$(set).calibre) \
	$(KIT_UPDATE)/techlef/$(notdir $(TECH_LEF)) $(KIT_UPDATE)/layer_rc.tcl $(KIT_UPDATE)/changes.txt
UPDATE_WITHDRAWN = $(shell $(PYTHON) -c 'import sys; sys.path.insert(0, "flow"); \
	from update_kit import CELL_PREFIX, WITHDRAWN; print(" ".join(CELL_PREFIX + p for p in WITHDRAWN))')

# The updated technology, for every build on the kit update
KIT_UPDATE_ARGS = LIB_SLOW=$(KIT_UPDATE)/lib/$(notdir $(LIB_SLOW)) LIB_FAST=$(KIT_UPDATE)/lib/$(notdir $(LIB_FAST)) \
	RCX_RULES_MAX=$(KIT_UPDATE)/rules/$(notdir $(RCX_RULES_MAX)) \
	RCX_RULES_MIN=$(KIT_UPDATE)/rules/$(notdir $(RCX_RULES_MIN)) \
	TECH_LEF=$(KIT_UPDATE)/techlef/$(notdir $(TECH_LEF)) LAYER_RC_TCL=$(KIT_UPDATE)/layer_rc.tcl \
	CLOCK_LIB_TYPICAL=$(KIT_UPDATE)/lib/$(notdir $(CLOCK_LIB_TYPICAL)) \
	CLOCK_RULES_NOM=$(KIT_UPDATE)/rules/$(notdir $(CLOCK_RULES_NOM))

# The CLOCK_DB of this make is in the environment, so it is given again.
# The buffer that takes over-limit load pins stands beside them, so its
# input is a load on the old driver's wire: a buf_8 there (6.9 fF) took an
# a222oi_1 from 0.77 to 0.92 ns of slew, where a buf_4 (2.4 fF) is no
# heavier than the pin it replaces. The worst path is sized on its
# extracted wires before repair, since repair's estimate of it was 0.2 ns
# off on full-6's kit update.
UPDATE_ARGS = -o $(UPDATE_BUILD)/6_route.odb BUILD_DIR=$(UPDATE_BUILD) UPDATE_BUILD=$(UPDATE_BUILD) \
	$(KIT_UPDATE_ARGS) ECO_WITHDRAWN="$(UPDATE_WITHDRAWN)" ECO_KEEP_TREE=1 ECO_OVER_LIMIT_AT_LOADS=1 \
	ECO_DETOUR_BUFFER=sky130_fd_sc_hd__buf_4 ECO_EXTRACTED_SIZING=1 CLOCK_DB=$(UPDATE_BUILD)/6_final.odb

.PHONY: eco-update signoff-update signoff-update-run check-clocks-update check-clocks-fault-update \
	check-views-update check-views-fault-update \
	check-floorplan-update check-floorplan-start-fault-update check-withdrawn-update \
	check-withdrawn-fault-update scan-shift-update xcheck-final-update gate-window-final-update \
	check-antenna-update

# Only the first make has these rules, since in the ECO build's own make
# the two folders are one.
ifneq ($(abspath $(UPDATE_BUILD)),$(abspath $(FLOW_BUILD)))

$(UPDATE_BUILD)/kit.stamp: FORCE
	@$(STAMP) $@ -- flow/update_kit.py

$(UPDATE_FILES) &: $(UPDATE_BUILD)/kit.stamp
	$(PYTHON) flow/update_kit.py $(KIT_UPDATE)

$(UPDATE_BUILD)/start.stamp: $(UPDATE_FILES) FORCE
	@$(STAMP) $@ -- $(UPDATE_INSTALLED)/1_synth.v $(UPDATE_INSTALLED)/6_final.odb $(UPDATE_FILES)

# The signed-off database, fill and all, is the ECO's routed start. A new
# start or kit drops the ECO's stamp, so that the ECO runs again.
$(UPDATE_BUILD)/1_synth.v $(UPDATE_BUILD)/6_route.odb &: $(UPDATE_BUILD)/start.stamp
	mkdir -p $(UPDATE_BUILD)
	cp $(UPDATE_INSTALLED)/1_synth.v $(UPDATE_INSTALLED)/4_1_scan_chains.rpt $(UPDATE_BUILD)/
	cp $(UPDATE_INSTALLED)/6_final.odb $(UPDATE_BUILD)/6_route.odb
	rm -f $(UPDATE_BUILD)/6_eco.stamp

eco-update: $(UPDATE_BUILD)/1_synth.v $(UPDATE_BUILD)/6_route.odb
	$(MAKE) $(UPDATE_ARGS) gds views

# The kit-update build's views come with the installed build's.
views: eco-update

# Own checks on the ECO build
check-clocks-update:
	$(MAKE) $(UPDATE_ARGS) check-clocks

check-clocks-fault-update:
	$(MAKE) $(UPDATE_ARGS) check-clocks-fault

check-views-update:
	$(MAKE) $(UPDATE_ARGS) check-views

check-views-fault-update:
	$(MAKE) $(UPDATE_ARGS) check-views-fault

check-floorplan-update:
	$(MAKE) check-floorplan CHECK_DB=$(UPDATE_BUILD)/6_final.odb CHECK_START=$(UPDATE_INSTALLED)/6_final.odb

check-floorplan-start-fault-update:
	$(MAKE) check-floorplan-start-fault CHECK_DB=$(UPDATE_BUILD)/6_final.odb \
		CHECK_START=$(UPDATE_INSTALLED)/6_final.odb CHECK_FAULT_DIR=$(UPDATE_BUILD)/fault

check-withdrawn-update:
	$(MAKE) check-withdrawn WITHDRAWN_FILES="$(UPDATE_BUILD)/1_synth.v $(UPDATE_BUILD)/6_final.def \
		$(UPDATE_BUILD)/views/$(SYNTH_TOP).v"

check-withdrawn-fault-update:
	$(MAKE) check-withdrawn-fault WITHDRAWN_NETLIST=$(UPDATE_BUILD)/views/$(SYNTH_TOP).v

# Scan shift, four-state reset and the clock-gate window on the ECO netlist
scan-shift-update xcheck-final-update gate-window-final-update:
	$(MAKE) $(UPDATE_ARGS) CHECK_BUILD=$(UPDATE_BUILD)/checks $(@:-update=)

# Antenna ratios on the ECO build's GDS, by the updated technology LEF
check-antenna-update:
	$(MAKE) $(UPDATE_ARGS) check-antenna

# Every own check and the sign-off command run, side by side and even after
# a failure, and the target fails at the end if any of them did.
UPDATE_CHECKS := check-clocks-update check-clocks-fault-update check-views-update \
	check-views-fault-update check-floorplan-update check-floorplan-start-fault-update \
	check-withdrawn-update check-withdrawn-fault-update scan-shift-update xcheck-final-update \
	gate-window-final-update check-antenna-update

signoff-update-run:
	@failed=""; \
	signoff run $(UPDATE_SIGNOFF_CONFIG) -D build=$(UPDATE_BUILD) -D kit=$(KIT_UPDATE) -D installed=$(UPDATE_INSTALLED) \
		-j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) & signoff=$$!; \
	for check in $(UPDATE_CHECKS); do \
		$(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	wait $$signoff || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF-UPDATE TARGET FAILED:$$failed"; exit 1; fi

signoff-update: eco-update
	$(MAKE) signoff-update-run

endif
