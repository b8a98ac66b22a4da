# Functional ECO of release 1.1 on release 1.0's routed top

include tools/eco_layout.mk

FE_VARIANT = functional_eco
FE_RESULTS = $(call ORFS_RESULTS,gbx_top,$(FE_VARIANT))
FE_OBJECTS = $(abspath $(BUILD))/gbx_top/orfs/objects/asap7/gbx_top/$(FE_VARIANT)
FE_START   = $(call ORFS_RESULTS,gbx_top,eco)
FE_SCRIPTS = flow/gbx_top_eco

# Registers whose next state the patch changes: ALARM itself, the read data bits that the
# read mux now fills at index 6, and the error flag, which index 6 no longer raises. The
# other registers written by write_now see no index-6 write, so they keep their logic.
FE_REGISTERS = u_regs.alarm_reg[*] u_regs.error \
  $(foreach bit,0 1 2 3 4 5,u_regs.read_data[$(bit)])
FE_PREFIX = alarm_eco_

# Fillers within 5 um of a new cell's first place make room for it, and are laid again at the end
FE_ARGS = FLOW_VARIANT=$(FE_VARIANT) ECO_PREFIX=$(FE_PREFIX) ECO_CONES=$(FE_OBJECTS)/cones.tcl \
  ECO_SPEF_DIR=$(abspath $(or $(ECO_SPEF_DIR),$(BUILD)/signoff/gbx_top/parasitics)) \
  ECO_RELEASE_CELLS=$(FE_OBJECTS)/release_cells.txt ECO_REMOVED_CELLS=$(FE_OBJECTS)/removed_cells.txt \
  ECO_REROUTED_NETS=$(FE_OBJECTS)/rerouted_nets.txt ECO_FILLER_WINDOW=5.0 $(FUNCTIONAL_ECO_TOOL_ARGS)

fe_step = $(call ORFS,gbx_top) run RUN_SCRIPT=$(CURDIR)/$(FE_SCRIPTS)/$(1).tcl \
  RUN_LOG_NAME_STEM=functional_eco_$(1) $(FE_ARGS) > $(ECO_DIR)/layout_$(1).log 2>&1 \
  || { tail -20 $(ECO_DIR)/layout_$(1).log; exit 1; }

.PHONY: $(ECO_LEVEL)-cones $(ECO_LEVEL)-edit $(ECO_LEVEL)-route $(ECO_LEVEL)-finish $(ECO_LEVEL)-final $(ECO_LEVEL)-scan

$(FE_OBJECTS)/cones.tcl: $(ECO_DIR)/synth.v scripts/eco_cones.py
	mkdir -p $(FE_OBJECTS)
	$(PYTHON) scripts/eco_cones.py --netlist $< --top gbx_top $(addprefix --lef ,$(LEFS_gbx_top)) \
	  --registers "$(FE_REGISTERS)" --prefix $(FE_PREFIX) --out $@

$(FE_RESULTS)/6_0_release.odb: $(FE_START)/6_final.odb
	mkdir -p $(FE_RESULTS)
	cp $(FE_START)/6_final.sdc $(FE_RESULTS)/6_0_release.sdc
	cp $< $@

$(FE_RESULTS)/6_1_edit.odb: $(FE_RESULTS)/6_0_release.odb $(FE_OBJECTS)/cones.tcl \
  $(FE_SCRIPTS)/edit.tcl $(FE_SCRIPTS)/common.tcl
	$(call fe_step,edit)
	grep -h "FLW-110" $(ECO_DIR)/layout_edit.log

$(FE_RESULTS)/6_2_route.odb: $(FE_RESULTS)/6_1_edit.odb $(FE_SCRIPTS)/route.tcl
	$(call fe_step,route)

$(FE_RESULTS)/6_1_fill.odb: $(FE_RESULTS)/6_2_route.odb $(FE_SCRIPTS)/finish.tcl $(FE_SCRIPTS)/common.tcl
	$(call fe_step,finish)

$(ECO_LEVEL)-cones: $(FE_OBJECTS)/cones.tcl
$(ECO_LEVEL)-edit: $(FE_RESULTS)/6_1_edit.odb
$(ECO_LEVEL)-route: $(FE_RESULTS)/6_2_route.odb
$(ECO_LEVEL)-finish: $(FE_RESULTS)/6_1_fill.odb

# Report, stream and hand-off as for the timing ECO, then the figures
$(ECO_LEVEL)-final: $(FE_RESULTS)/6_1_fill.odb
	$(call ORFS,gbx_top) FLOW_VARIANT=$(FE_VARIANT) do-6_report do-gds > $(ECO_DIR)/layout_report.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/layout_report.log; exit 1; }
	cp $(FE_RESULTS)/6_1_fill.sdc $(FE_RESULTS)/6_final.sdc
	$(call hand_off,$(ECO_LEVEL),$(FE_RESULTS))
	cp $(FE_OBJECTS)/removed_cells.txt $(ECO_DIR)/layout_removed_cells.txt
	$(MAKE) --no-print-directory $(ECO_LEVEL)-scan
	grep -h "FLW-11" $(ECO_DIR)/layout_edit.log $(ECO_DIR)/layout_finish.log

$(ECO_LEVEL)-scan:
	$(PYTHON) scripts/scan_chains.py --top $(BUILD)/gbx_top/final.v --port $(BUILD)/gbx_port/final.v \
	  --out $(ECO_DIR)/release_scan_chains.svh > $(ECO_DIR)/release_scan_chains.log
	$(PYTHON) scripts/scan_chains.py --top $(ECO_DIR)/final.v --port $(BUILD)/gbx_port/final.v \
	  --out $(ECO_DIR)/scan_chains.svh > $(ECO_DIR)/scan_chains.log || { cat $(ECO_DIR)/scan_chains.log; exit 1; }
	diff $(ECO_DIR)/release_scan_chains.log $(ECO_DIR)/scan_chains.log | grep '^>' || true
