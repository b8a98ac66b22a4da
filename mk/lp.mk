# Release 1.2: bank clock gates and spare cells, a top built again from the floorplan
# The released sources and release 1.1's patches stay as they are. The patches in lp/ are
# applied after eco/'s to a copy, from which release 1.2 synthesizes, simulates and is signed
# off.

LP_LEVEL   = gbx_top_lp
LP_DIR     = $(BUILD)/$(LP_LEVEL)
LP_SRC     = $(LP_DIR)/src
LP_PATCHES = $(sort $(wildcard lp/*.patch))
LP_RTL_FILES = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_FILES))

.PHONY: lp-src $(LP_LEVEL)-synth
lp-src: $(LP_SRC)/design.json

$(LP_SRC)/design.json: $(ECO_PATCHES) $(LP_PATCHES) design.json $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb model $(LP_SRC)/
	for patch in $(ECO_PATCHES) $(LP_PATCHES); do patch -p1 -s -d $(LP_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(LP_SRC) > $@.tmp
	mv $@.tmp $@

$(LP_RTL_FILES): $(LP_SRC)/design.json ;

$(eval $(call synth_rules,gbx_top,$(BUILD)/gbx_port/gbx_port_slow.lib,gbx_port,$(LP_LEVEL),$(LP_RTL_FILES)))

$(LP_LEVEL)-synth: $(LP_DIR)/synth.v

# Layout, built again from the floorplan with the top's scripts and the level's own hooks
SDC_$(LP_LEVEL) = $(SDC_gbx_top)
PNR_HOOKS_$(LP_LEVEL) = $(PNR_HOOKS_gbx_top)
LEFS_$(LP_LEVEL) = $(LEFS_gbx_top)
DOC_IMAGE_RESOLUTION_$(LP_LEVEL) = $(DOC_IMAGE_RESOLUTION_gbx_top)
# The floorplan check takes the level's floorplan and placement with the top's targets
CHECK_AS_$(LP_LEVEL) = gbx_top
$(eval $(call pnr_rules,$(LP_LEVEL)))
$(eval $(call check_rules,$(LP_LEVEL)))
$(LP_LEVEL)-floorplan: $(PORT_VIEWS)


# Power of a sign-off run by group, for the run record
POWER_LEVEL ?= $(LP_LEVEL)
.PHONY: power-groups power-groups-cases
power-groups:
	$(PYTHON) scripts/power_groups.py $(BUILD)/signoff/$(POWER_LEVEL) --sram-liberty $(SRAM_LIBERTY)

# The table must refuse groups that do not add up to the run's total
power-groups-cases:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/power_groups.py tests/cases/power/good --sram-liberty $(SRAM_LIBERTY)
	! $(PYTHON) scripts/power_groups.py tests/cases/power/total_off --sram-liberty $(SRAM_LIBERTY) > $(BUILD)/power_groups_off.log
	grep -q '^POWER GROUPS FAIL: the groups add to' $(BUILD)/power_groups_off.log

# Release 1.2's sign-off: layout from the floorplan on, a first sign-off run for the
# parasitics, the timing ECO on them, the full run, the project's own checks on the layout,
# its spares and bank clocks, the equivalence of its final netlist with the patched RTL, and
# the bench's bad-input cases. Each step runs even after an earlier one fails, and the target
# fails at the end.
.PHONY: $(LP_LEVEL)-signoff $(LP_LEVEL)-spares lp-checks-cases
$(LP_LEVEL)-signoff:
	@failed=""; \
	$(MAKE) $(LP_LEVEL)-final || failed="$$failed layout"; \
	signoff run signoff/$(LP_LEVEL).toml -j $(SIGNOFF_JOBS) --only parasitics || failed="$$failed parasitics"; \
	$(MAKE) $(LP_LEVEL)-eco || failed="$$failed eco"; \
	signoff run signoff/$(LP_LEVEL).toml -j $(SIGNOFF_JOBS) --record || failed="$$failed sign-off"; \
	$(MAKE) -k -f tools/checks.mk checks bank-enable-slack CHECK_TOP=$(LP_LEVEL) || failed="$$failed checks"; \
	$(MAKE) $(LP_LEVEL)-spares || failed="$$failed spares"; \
	$(MAKE) lp-checks-cases || failed="$$failed checks-cases"; \
	$(MAKE) $(LP_LEVEL)-equivalence || failed="$$failed equivalence"; \
	$(MAKE) power-groups POWER_LEVEL=$(LP_LEVEL) || failed="$$failed power-groups"; \
	$(MAKE) lp-bench-cases || failed="$$failed bench-cases"; \
	if [ -n "$$failed" ]; then echo "$(LP_LEVEL)-signoff: failed:$$failed"; exit 1; fi

# Every register of the top's own logic has a spare group within 30 um
$(LP_LEVEL)-spares:
	$(PYTHON) scripts/spare_report.py $(LP_DIR)/final.def --radius 30 > $(LP_DIR)/spares.log; \
	  status=$$?; cat $(LP_DIR)/spares.log; exit $$status

# The spare report must refuse a register far from every group, and the four-state check a
# bank clock gate whose enable is unknown
lp-checks-cases:
	mkdir -p $(BUILD)/checks/cases
	$(PYTHON) scripts/spare_report.py tests/cases/spares/good.def --radius 30
	! $(PYTHON) scripts/spare_report.py tests/cases/spares/far.def --radius 30 > $(BUILD)/checks/cases/spares_far.log
	grep -q '^FAIL u_core.far_reg: nearest free' $(BUILD)/checks/cases/spares_far.log
	perl -0777 -pe 's/(\\u_core\.u_store\.u_bank3_gate\.u_icg\s+\(\.ENA\()[^)]+\)/$${1}1'"'"'bx)/' \
	  $(BUILD)/signoff/$(LP_LEVEL)/layout/final.v > $(BUILD)/checks/cases/lp_gate_enable_unknown.v
	! cmp -s $(BUILD)/signoff/$(LP_LEVEL)/layout/final.v $(BUILD)/checks/cases/lp_gate_enable_unknown.v
	! $(MAKE) --no-print-directory -f tools/checks.mk xprop CHECK_TOP=$(LP_LEVEL) SIM_DIR=$(BUILD)/checks/cases/lp_xprop \
	  SIM_TOP=$(BUILD)/checks/cases/lp_gate_enable_unknown.v > $(BUILD)/checks/cases/lp_xprop.log 2>&1
	grep -q '^XPROP FAIL' $(BUILD)/checks/cases/lp_xprop/xprop.log
	grep -q 'unknown clock at the banks' $(BUILD)/checks/cases/lp_xprop/xprop.log

# Release 1.2's testbench and the bad cases of its bank clock check
include tools/lp_bench.mk

# The run record's picture: macros, spare groups in red, bank clock gates and buffers in green
.PHONY: $(LP_LEVEL)-doc-changes
$(LP_LEVEL)-doc-changes:
	$(PICTURE_PYTHON) scripts/eco_picture.py $(LP_DIR)/final.def \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LEFS_gbx_top))) --mark '^spare[0-9]+_' \
	  --green '^(u_core\.u_store\.u_bank[0-9]_gate|bank[0-9]_clock_buffer)' --out doc/images/$(LP_LEVEL)_changes.png
