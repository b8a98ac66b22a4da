# Release 1.4: release 1.3's function at the 1.2 GHz grade
# The patches in fast/ are applied after those of releases 1.1, 1.2 and 1.3 to a copy, from
# which the grade synthesizes, simulates and is signed off.

FAST_LEVEL      = gbx_top_fast
FAST_PORT_LEVEL = gbx_port_fast
FAST_DIR        = $(BUILD)/$(FAST_LEVEL)
FAST_SRC        = $(FAST_DIR)/src
FAST_PATCHES    = $(sort $(wildcard fast/*.patch))
FAST_RTL_FILES  = $(patsubst rtl/%,$(FAST_SRC)/rtl/%,$(RTL_FILES))
FAST_PERIOD     = 0.833

.PHONY: fast-src
fast-src: $(FAST_SRC)/design.json

# The copy's design descriptions carry the grade's core period, constraints and figure
$(FAST_SRC)/design.json: $(ECO_PATCHES) $(LP_PATCHES) $(MECO_PATCHES) $(FAST_PATCHES) $(FIX_PATCHES) design.json \
  designs/gbx_port.json $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r rtl tb model $(FAST_SRC)/
	for patch in $(ECO_PATCHES) $(LP_PATCHES) $(MECO_PATCHES) $(FAST_PATCHES) $(FIX_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(FAST_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py designs/gbx_port.json $(FAST_SRC) --period core_clk=$(FAST_PERIOD) \
	  --sdc constraints/gbx_port_fast.func.sdc --unchanged > $(FAST_SRC)/gbx_port.json.tmp
	mv $(FAST_SRC)/gbx_port.json.tmp $(FAST_SRC)/gbx_port.json
	$(PYTHON) scripts/eco_design.py design.json $(FAST_SRC) --period core_clk=$(FAST_PERIOD) \
	  --sdc constraints/gbx_top_fast.func.sdc --config flow/$(FAST_LEVEL)/config.mk \
	  --figure bench_blocks_per_us > $@.tmp
	mv $@.tmp $@

$(FAST_SRC)/gbx_port.json $(FAST_RTL_FILES): $(FAST_SRC)/design.json ;

# Synthesis and layout of the top, from the floorplan on with release 1.2's scripts and hooks
SDC_$(FAST_LEVEL) = constraints/$(FAST_LEVEL).func.sdc
$(eval $(call synth_rules,gbx_top,$(BUILD)/gbx_port/gbx_port_slow.lib,gbx_port,$(FAST_LEVEL),$(FAST_RTL_FILES)))

.PHONY: $(FAST_LEVEL)-synth
$(FAST_LEVEL)-synth: $(FAST_DIR)/synth.v

PNR_HOOKS_$(FAST_LEVEL) = $(PNR_HOOKS_gbx_top)
LEFS_$(FAST_LEVEL) = $(LEFS_gbx_top)
DOC_IMAGE_RESOLUTION_$(FAST_LEVEL) = $(DOC_IMAGE_RESOLUTION_gbx_top)
CHECK_AS_$(FAST_LEVEL) = gbx_top
# The outline is frozen, so the registered buffer words and the synthesis at 0.833 ns start
# the grade's top at 57% in place of 53%
CHECK_UTILIZATION_$(FAST_LEVEL) = 57
$(eval $(call pnr_rules,$(FAST_LEVEL)))
$(eval $(call check_rules,$(FAST_LEVEL)))
$(FAST_LEVEL)-floorplan: $(PORT_VIEWS)

# The path classes must refuse a path that no class takes and a log cut short
.PHONY: path-classes-cases
path-classes-cases:
	mkdir -p $(BUILD)/checks/cases
	$(PYTHON) scripts/path_classes.py tests/cases/classes/good.log
	! $(PYTHON) scripts/path_classes.py tests/cases/classes/unsorted.log > $(BUILD)/checks/cases/classes_unsorted.log
	grep -q '^PATH CLASSES FAIL: 1 paths in no class' $(BUILD)/checks/cases/classes_unsorted.log
	! $(PYTHON) scripts/path_classes.py tests/cases/classes/cut.log 2> $(BUILD)/checks/cases/classes_cut.log
	grep -q 'is not a finished timing_endpoints log' $(BUILD)/checks/cases/classes_cut.log

# Every register of the top's own logic has a spare group within 30 um
.PHONY: $(FAST_LEVEL)-spares
$(FAST_LEVEL)-spares:
	$(PYTHON) scripts/spare_report.py $(FAST_DIR)/final.def --radius 30 > $(FAST_DIR)/spares.log; \
	  status=$$?; cat $(FAST_DIR)/spares.log; exit $$status

# Release 1.4's layout: the top from the floorplan on, a first sign-off run for the parasitics
# and the timing ECO on them. It needs only the partition's views, so make signoff runs it
# beside the earlier releases.
.PHONY: $(FAST_LEVEL)-layout
$(FAST_LEVEL)-layout:
	$(MAKE) $(FAST_LEVEL)-final
	signoff run signoff/$(FAST_LEVEL).toml -j $(SIGNOFF_JOBS) --only parasitics
	$(MAKE) $(FAST_LEVEL)-eco

# Release 1.4's sign-off on that layout: the full run of the top (its frozen table reads
# release 1.3's final top), the project's own checks on the layout at the grade's period, its
# spares and bank enables, the equivalence of its final netlist with the patched RTL (with
# the merge of its clock gate copies and that merge's bad input), the
# power table, the take probe and the bench's bad copies, and then the partition, which is
# release 1.0's routed partition under the grade's configuration. The own checks run beside
# the partition's sign-off. Each step runs even after an earlier one fails, and the target
# fails at the end.
FAST_CHECKS = CHECK_TOP=$(FAST_LEVEL) CHECK_SDC_STEM=constraints/$(FAST_LEVEL) CORNERS="SS TT FF"
.PHONY: $(FAST_LEVEL)-signoff $(FAST_LEVEL)-checks $(FAST_PORT_LEVEL)-signoff fast-signoff
$(FAST_PORT_LEVEL)-signoff: $(FAST_SRC)/design.json
	signoff run signoff/$(FAST_PORT_LEVEL).toml -j $(SIGNOFF_JOBS) --record

$(FAST_LEVEL)-checks:
	@failed=""; \
	$(MAKE) -k -f tools/checks.mk checks bank-enable-slack $(FAST_CHECKS) || failed="$$failed checks"; \
	$(MAKE) $(FAST_LEVEL)-check || failed="$$failed floorplan"; \
	$(MAKE) $(FAST_LEVEL)-spares || failed="$$failed spares"; \
	$(MAKE) $(FAST_LEVEL)-equivalence || failed="$$failed equivalence"; \
	$(MAKE) gate-copy-case || failed="$$failed gate-copy-case"; \
	$(MAKE) power-groups POWER_LEVEL=$(FAST_LEVEL) || failed="$$failed power-groups"; \
	$(MAKE) fast-take-probe fast-take-probe-case || failed="$$failed take-probe"; \
	$(MAKE) fast-bench-cases || failed="$$failed bench-cases"; \
	if [ -n "$$failed" ]; then echo "$(FAST_LEVEL)-checks: failed:$$failed"; exit 1; fi

fast-signoff:
	@failed=""; \
	signoff run signoff/$(FAST_LEVEL).toml -j $(SIGNOFF_JOBS) --record || failed="$$failed $(FAST_LEVEL)"; \
	$(MAKE) $(FAST_LEVEL)-checks THREADS=4 > $(FAST_DIR)/checks.log 2>&1 & checks=$$!; \
	$(MAKE) $(FAST_PORT_LEVEL)-signoff || failed="$$failed $(FAST_PORT_LEVEL)"; \
	wait $$checks || failed="$$failed $(FAST_LEVEL)-checks"; \
	cat $(FAST_DIR)/checks.log; \
	if [ -n "$$failed" ]; then echo "fast-signoff: failed:$$failed"; exit 1; fi

$(FAST_LEVEL)-signoff:
	@failed=""; \
	$(MAKE) $(FAST_LEVEL)-layout || failed="$$failed layout"; \
	$(MAKE) fast-signoff || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "$(FAST_LEVEL)-signoff: failed:$$failed"; exit 1; fi

# Release 1.4's bench, its take probe and its bad copies
include tools/fast_bench.mk

# The run record's picture: macros, the registered buffer words in green and the hold buffers
# in red
.PHONY: $(FAST_LEVEL)-doc-changes
$(FAST_LEVEL)-doc-changes:
	$(PICTURE_PYTHON) scripts/eco_picture.py $(FAST_DIR)/final.def \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LEFS_gbx_top))) --mark '^hold' \
	  --green '^u_core\.u_window[0-9]\.word' --out doc/images/$(FAST_LEVEL)_changes.png
