# Release 1.1: the ALARM register, a functional ECO on release 1.0's routed top
# The released sources stay as they are. The patches in eco/ are applied to a copy of them,
# from which the ECO synthesizes, simulates and is signed off.

ECO_LEVEL   = gbx_top_eco
ECO_DIR     = $(BUILD)/$(ECO_LEVEL)
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SOURCES = $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.sv)

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# The copy and its design description, made again whenever a patch or a source changes
$(ECO_SRC)/design.json: $(ECO_PATCHES) design.json $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC) > $@.tmp
	mv $@.tmp $@

$(ECO_RTL_FILES): $(ECO_SRC)/design.json ;

# Synthesis of the patched top, as the top is synthesized, into the ECO's folder
$(eval $(call synth_rules,gbx_top,$(BUILD)/gbx_port/gbx_port_slow.lib,gbx_port,$(ECO_LEVEL),$(ECO_RTL_FILES)))

.PHONY: $(ECO_LEVEL)-synth
$(ECO_LEVEL)-synth: $(ECO_DIR)/synth.v

# Testbench of the patched register file alone
include tools/alarm_bench.mk

# Release 1.0's final layouts, byte for byte as released
# The digests were taken from a clean rebuild of the release. A rebuild that differs fails
# here before the ECO starts from it.
RELEASE_DIGESTS = runs/release-1.0.sha256

.PHONY: release-layouts release-layouts-cases
release-layouts:
	$(PYTHON) scripts/release_digests.py $(RELEASE_DIGESTS)

# The comparison must refuse a file that differs from its digest and one that is missing
release-layouts-cases:
	$(PYTHON) scripts/release_digests.py tests/cases/release/good.sha256
	! $(PYTHON) scripts/release_digests.py tests/cases/release/changed.sha256 > $(BUILD)/release_changed.log
	grep -q '^FAIL tests/cases/floorplan/gbx_port_pins_good.def: differs' $(BUILD)/release_changed.log
	! $(PYTHON) scripts/release_digests.py tests/cases/release/missing.sha256 > $(BUILD)/release_missing.log
	grep -q '^FAIL tests/cases/release/no_such.def: missing' $(BUILD)/release_missing.log

# Release 1.1's sign-off: the functional ECO on the released top, sign-off of its layout, the
# project's own checks on it and the equivalence of its final netlist with the patched RTL.
# Each step runs even after an earlier one fails, and the target fails at the end.
.PHONY: $(ECO_LEVEL)-signoff
$(ECO_LEVEL)-signoff:
	@failed=""; \
	$(MAKE) $(ECO_LEVEL)-final || failed="$$failed layout"; \
	$(MAKE) $(ECO_LEVEL)-frozen-list || failed="$$failed frozen-list"; \
	signoff run signoff/$(ECO_LEVEL).toml -j $(SIGNOFF_JOBS) --record || failed="$$failed sign-off"; \
	$(MAKE) -k -f tools/checks.mk checks CHECK_TOP=$(ECO_LEVEL) || failed="$$failed checks"; \
	$(MAKE) $(ECO_LEVEL)-equivalence || failed="$$failed equivalence"; \
	$(MAKE) alarm-bench || failed="$$failed alarm-bench"; \
	if [ -n "$$failed" ]; then echo "$(ECO_LEVEL)-signoff: failed:$$failed"; exit 1; fi
include mk/eco_layout.mk

# The frozen table's exceptions must name exactly the cells that the ECO removed
.PHONY: $(ECO_LEVEL)-frozen-list frozen-list-cases
$(ECO_LEVEL)-frozen-list:
	$(PYTHON) scripts/check_frozen_list.py signoff/$(ECO_LEVEL).toml $(ECO_DIR)/layout_removed_cells.txt \
	  --added "u_regs.alarm_reg*"

frozen-list-cases:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/check_frozen_list.py tests/cases/frozen/config.toml tests/cases/frozen/removed_good.txt \
	  --added "u_regs.alarm_reg*"
	! $(PYTHON) scripts/check_frozen_list.py tests/cases/frozen/config.toml tests/cases/frozen/removed_other.txt \
	  --added "u_regs.alarm_reg*" > $(BUILD)/frozen_list_other.log
	grep -q '^FAIL _3_: removed but not excepted' $(BUILD)/frozen_list_other.log
	grep -q '^FAIL _2_: excepted but not removed' $(BUILD)/frozen_list_other.log

# The README's and run record's picture of the change: macros, added cells and ALARM's flops
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: $(ECO_LEVEL)-doc-image
$(ECO_LEVEL)-doc-image:
	$(PICTURE_PYTHON) scripts/eco_picture.py $(ECO_DIR)/final.def --start $(BUILD)/gbx_top/final.def \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LEFS_gbx_top))) --flops "u_regs.alarm_reg" \
	  --out doc/images/$(ECO_LEVEL)_changes.png
