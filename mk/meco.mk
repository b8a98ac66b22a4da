# Release 1.5 at 1.0 GHz: release 1.3's function with the partition fixes, a top built again
# The patches in eco/skew_alarm/ and fix/ are applied after release 1.1's and 1.2's to a copy,
# from which the top and its partition synthesize, simulate and are signed off. The top is laid
# out from the floorplan on with release 1.2's scripts and hooks. Release 1.3's wiring change
# on release 1.2's spares (mk/meco_layout.mk, flow/gbx_top_meco/*.tcl) is no longer built.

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
	for patch in $(ECO_PATCHES) $(LP_PATCHES) $(MECO_PATCHES) $(FIX_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(MECO_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py designs/gbx_port.json $(MECO_SRC) > $(MECO_SRC)/gbx_port.json.tmp
	mv $(MECO_SRC)/gbx_port.json.tmp $(MECO_SRC)/gbx_port.json
	$(PYTHON) scripts/eco_design.py design.json $(MECO_SRC) --config flow/$(MECO_LEVEL)/config.mk > $@.tmp
	mv $@.tmp $@

$(MECO_SRC)/gbx_port.json $(MECO_RTL_FILES): $(MECO_SRC)/design.json ;

# Synthesis and layout
$(eval $(call synth_rules,gbx_top,$(BUILD)/gbx_port/gbx_port_slow.lib,gbx_port,$(MECO_LEVEL),$(MECO_RTL_FILES)))

.PHONY: $(MECO_LEVEL)-synth
$(MECO_LEVEL)-synth: $(MECO_DIR)/synth.v

SDC_$(MECO_LEVEL) = $(SDC_gbx_top)
PNR_HOOKS_$(MECO_LEVEL) = $(PNR_HOOKS_gbx_top)
LEFS_$(MECO_LEVEL) = $(LEFS_gbx_top)
DOC_IMAGE_RESOLUTION_$(MECO_LEVEL) = $(DOC_IMAGE_RESOLUTION_gbx_top)
CHECK_AS_$(MECO_LEVEL) = gbx_top
$(eval $(call pnr_rules,$(MECO_LEVEL)))
$(eval $(call check_rules,$(MECO_LEVEL)))
$(MECO_LEVEL)-floorplan: $(PORT_VIEWS)

include mk/meco_checks.mk

# Release 1.3's testbench: the timeout probe, a short run, the register file bench, bad copies
include tools/meco_bench.mk

# The register of ALARM bit 6, whose data the four-state check's bad input makes unknown
MECO_STICKY_FLOP ?= u_regs.alarm_reg[6]

# Layout: the top from the floorplan on, a first sign-off run for the parasitics and the
# timing ECO on them
.PHONY: $(MECO_LEVEL)-layout $(MECO_LEVEL)-checks $(MECO_LEVEL)-signoff
$(MECO_LEVEL)-layout:
	$(MAKE) $(MECO_LEVEL)-final
	signoff run signoff/$(MECO_LEVEL).toml -j $(SIGNOFF_JOBS) --only parasitics
	$(MAKE) $(MECO_LEVEL)-eco

# The project's own checks on the layout, its spares and bank enables, the checks' bad inputs
# on it, the equivalence of its final netlist with the patched RTL, the power table and the
# bench's bad copies. Each step runs even after an earlier one fails, and the target fails at
# the end.
$(MECO_LEVEL)-checks:
	@failed=""; \
	$(MAKE) -k -f tools/checks.mk checks bank-enable-slack CHECK_TOP=$(MECO_LEVEL) || failed="$$failed checks"; \
	$(MAKE) $(MECO_LEVEL)-check || failed="$$failed floorplan"; \
	$(MAKE) $(MECO_LEVEL)-spares || failed="$$failed spares"; \
	$(MAKE) meco-checks-cases MECO_CASE_TOP=$(MECO_LEVEL) XPROP_CASE_FLOP=$(MECO_STICKY_FLOP) || failed="$$failed checks-cases"; \
	$(MAKE) $(MECO_LEVEL)-equivalence || failed="$$failed equivalence"; \
	$(MAKE) power-groups POWER_LEVEL=$(MECO_LEVEL) || failed="$$failed power-groups"; \
	$(MAKE) meco-bench-cases || failed="$$failed bench-cases"; \
	if [ -n "$$failed" ]; then echo "$(MECO_LEVEL)-checks: failed:$$failed"; exit 1; fi

$(MECO_LEVEL)-signoff:
	@failed=""; \
	$(MAKE) $(MECO_LEVEL)-layout || failed="$$failed layout"; \
	signoff run signoff/$(MECO_LEVEL).toml -j $(SIGNOFF_JOBS) --record || failed="$$failed sign-off"; \
	$(MAKE) $(MECO_LEVEL)-checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "$(MECO_LEVEL)-signoff: failed:$$failed"; exit 1; fi
