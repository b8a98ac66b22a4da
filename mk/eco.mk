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
