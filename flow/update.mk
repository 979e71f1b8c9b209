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
