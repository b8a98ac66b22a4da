# Release 1.3: ALARM bit 6 as a metal-only change of release 1.2's routed top
# The patches in eco/skew_alarm/ are applied after release 1.1's and 1.2's to a copy, from
# which release 1.3 simulates and is signed off. The layout is release 1.2's final top with
# spare cells rewired (mk/meco_layout.mk).

MECO_LEVEL   = gbx_top_meco
MECO_DIR     = $(BUILD)/$(MECO_LEVEL)
MECO_PATCHES = $(sort $(wildcard eco/skew_alarm/*.patch))
FIX_PATCHES  = $(sort $(wildcard fix/*.patch))
MECO_RTL_FILES = $(patsubst rtl/%,$(MECO_SRC)/rtl/%,$(RTL_FILES))

.PHONY: meco-src
meco-src: $(MECO_SRC)/design.json

$(MECO_SRC)/design.json: $(ECO_PATCHES) $(LP_PATCHES) $(MECO_PATCHES) $(FIX_PATCHES) design.json designs/gbx_port.json \
  $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r rtl tb model $(MECO_SRC)/
	for patch in $(ECO_PATCHES) $(LP_PATCHES) $(MECO_PATCHES) $(FIX_PATCHES); do patch -p1 -s -d $(MECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py designs/gbx_port.json $(MECO_SRC) > $(MECO_SRC)/gbx_port.json.tmp
	mv $(MECO_SRC)/gbx_port.json.tmp $(MECO_SRC)/gbx_port.json
	$(PYTHON) scripts/eco_design.py design.json $(MECO_SRC) > $@.tmp
	mv $@.tmp $@

$(MECO_SRC)/gbx_port.json $(MECO_RTL_FILES): $(MECO_SRC)/design.json ;

# The patched RTL synthesized as the reference for sign-off's equivalence of the final netlist,
# and for the stages that guide the project's own; the layout itself is not built from it.
# It builds its operators and register polarities as release 1.2's synthesis did, so that
# outside the change its stages lead to release 1.2's netlist.
$(eval $(call synth_rules,gbx_top,$(BUILD)/gbx_port/gbx_port_slow.lib,gbx_port,$(MECO_LEVEL),$(MECO_RTL_FILES),$(LP_DIR)/reports/synth_choices.txt))

.PHONY: $(MECO_LEVEL)-synth
$(MECO_LEVEL)-synth: $(MECO_DIR)/synth.v

include mk/meco_layout.mk
include mk/meco_checks.mk

# Release 1.3's testbench: the timeout probe, a short run, the register file bench, bad copies
include tools/meco_bench.mk

# The spare flop that holds ALARM bit 6 (build/gbx_top_meco/plan.txt), whose data the
# four-state check's bad input makes unknown
MECO_STICKY_FLOP ?= spare1_flop

# Release 1.3's sign-off: release 1.2's layout must be as released, then the wiring change,
# sign-off of its layout, the project's own checks on it, the spares left, the checks' bad
# inputs on it, the equivalence of its final netlist with the patched RTL (two proofs, through
# the patched RTL's synthesis) and its bad input, and the bench's bad inputs. Each step runs
# even after an earlier one fails, and the target fails at the end.
.PHONY: $(MECO_LEVEL)-signoff
$(MECO_LEVEL)-signoff:
	@failed=""; \
	$(MAKE) release-layouts RELEASE_DIGESTS=runs/release-1.2.sha256 || failed="$$failed release-1.2-layouts"; \
	$(MAKE) $(MECO_LEVEL)-synth || failed="$$failed synthesis"; \
	$(MAKE) $(MECO_LEVEL)-final || failed="$$failed layout"; \
	signoff run signoff/$(MECO_LEVEL).toml -j $(SIGNOFF_JOBS) --record || failed="$$failed sign-off"; \
	$(MAKE) -k -f tools/checks.mk checks bank-enable-slack new-paths CHECK_TOP=$(MECO_LEVEL) || failed="$$failed checks"; \
	$(MAKE) $(MECO_LEVEL)-spares || failed="$$failed spares"; \
	$(MAKE) meco-checks-cases MECO_CASE_TOP=$(MECO_LEVEL) XPROP_CASE_FLOP=$(MECO_STICKY_FLOP) || failed="$$failed checks-cases"; \
	$(MAKE) $(MECO_LEVEL)-equivalence || failed="$$failed equivalence"; \
	$(MAKE) $(MECO_LEVEL)-equivalence-case || failed="$$failed equivalence-case"; \
	$(MAKE) power-groups POWER_LEVEL=$(MECO_LEVEL) || failed="$$failed power-groups"; \
	$(MAKE) meco-bench-cases || failed="$$failed bench-cases"; \
	if [ -n "$$failed" ]; then echo "$(MECO_LEVEL)-signoff: failed:$$failed"; exit 1; fi

# The run record's picture: macros, the spare cells used in green, the free ones in red and
# the rerouted nets' wires in blue
.PHONY: $(MECO_LEVEL)-doc-changes
$(MECO_LEVEL)-doc-changes:
	$(PICTURE_PYTHON) scripts/eco_picture.py $(MECO_DIR)/final.def \
	  $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LEFS_gbx_top))) --mark '^spare[0-9]+_' \
	  --green '$(shell cut -d' ' -f2 $(MECO_DIR)/plan.tcl 2>/dev/null | tr -d '{}' | grep '^spare' | sort -u | paste -sd'|')' \
	  --wires $(MECO_WORK)/changed_nets.txt --out doc/images/$(MECO_LEVEL)_changes.png
