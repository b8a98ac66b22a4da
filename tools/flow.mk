# House tools: synthesis (gatesyn), place and route (laypnr), equivalence (eqcheck)

SYNTH_TOOL  = gatesyn
PNR_TOOL    = /usr/local/bin/laypnr
EQUIV_TOOL  = eqcheck
THREADS    ?= 4
KLAYOUT    ?= klayout

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBERTY = $(foreach vt,R L SL, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
SRAM_LIBERTY = $(ASAP7_LIB_DIR)/fakeram7_256x34.lib

# Synthesis of one level
# $(1) level, $(2) liberty of its black boxes, $(3) black boxes; optional: $(4) the folder under
# build (default: the level's), $(5) the RTL files (default: the released ones), $(6) the
# choices of an earlier synthesis whose operators and polarities this one follows; the
# constraints are SDC_<folder> where that is set, else the level's
define synth_rules
$(BUILD)/$(or $(4),$(1))/synth.v: $(or $(5),$(RTL_FILES)) $(or $(SDC_$(4)),$(SDC_$(1))) $(2) tools/synth.tcl $(6)
	mkdir -p $(BUILD)/$(or $(4),$(1))
	SYNTH_TOP=$(1) SYNTH_OUT=$(abspath $(BUILD))/$(or $(4),$(1)) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=medium \
	SYNTH_LIKE="$(if $(6),$(abspath $(6)))" \
	SYNTH_LIBERTY="$(SS_LIBERTY) $(SRAM_LIBERTY) $(2)" SYNTH_BLACKBOX="$(3)" \
	SYNTH_RTL="$(or $(5),$(RTL_FILES))" SYNTH_SDC=$(or $(SDC_$(4)),$(SDC_$(1))) SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(or $(4),$(1))/synth.log 2>&1 || (tail -20 $(BUILD)/$(or $(4),$(1))/synth.log; exit 1)
	grep -h "FLOW-040\|PROOF-001$(if $(6),\|FLOW-063)" $(BUILD)/$(or $(4),$(1))/synth.log

# The choices are written beside the netlist
$(BUILD)/$(or $(4),$(1))/reports/synth_choices.txt: $(BUILD)/$(or $(4),$(1))/synth.v ;
endef

# Place and route of one level through the stock flow, from our netlist
ORFS_RESULTS = $(abspath $(BUILD))/$(1)/orfs/results/asap7/$(1)/$(or $(2),base)
PNR_HOOKS_gbx_top = PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/pnr_parts.tcl
PNR_HOOKS_gbx_port = POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/pnr_routed_repair.tcl ROUTED_HOLD_MARGIN=10 ROUTED_SETUP_MARGIN=20
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(BUILD))/$(1)/orfs \
  REPO_DIR=$(CURDIR) SDC_FILE=$(SDC_$(1)) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) \
  $(PNR_HOOKS_$(1)) $(ORFS_ARGS) \
  -o $(call ORFS_RESULTS,$(1))/1_1_yosys_canonicalize.rtlil

write_def = ODB_FILE=$(call ORFS_RESULTS,$(1))/$(2).odb DEF_FILE=$(BUILD)/$(1)/$(3).def \
  $(PNR_TOOL) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(BUILD)/$(1)/write_$(3).log

write_netlist = ODB_FILE=$(call ORFS_RESULTS,$(1))/$(2).odb VERILOG_FILE=$(BUILD)/$(1)/$(3).v \
  $(PNR_TOOL) -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(BUILD)/$(1)/write_$(3)_netlist.log

# The hand-off files of a finished layout, with the pin shapes drawn on their metal
# $(1) level, $(2) results folder
define hand_off
	cp $(2)/6_final.odb $(BUILD)/$(1)/final.odb
	cp $(2)/6_final.def $(BUILD)/$(1)/final.def
	cp $(2)/6_final.v $(BUILD)/$(1)/final.v
	cp $(2)/6_final.sdc $(BUILD)/$(1)/final.sdc
	cp $(2)/6_final.spef $(BUILD)/$(1)/final.spef
	$(KLAYOUT) -zz -rd input=$(2)/6_final.gds -rd output=$(BUILD)/$(1)/final.gds \
	  -r flow/common/pin_metal.py > $(BUILD)/$(1)/pin_metal.log 2>&1
endef

define pnr_rules
$(call ORFS_RESULTS,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth.v $(SDC_$(1))
	mkdir -p $(call ORFS_RESULTS,$(1))
	cp $(BUILD)/$(1)/synth.v $(call ORFS_RESULTS,$(1))/1_2_yosys.v
	cp $(SDC_$(1)) $(call ORFS_RESULTS,$(1))/1_2_yosys.sdc

.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-eco $(1)-congestion \
  $(1)-clean-floorplan $(1)-clean-place $(1)-clean-cts $(1)-clean-route
$(1)-clean-floorplan: $(1)-clean-place
	$(call ORFS,$(1)) clean_floorplan
$(1)-clean-place: $(1)-clean-cts
	$(call ORFS,$(1)) clean_place
$(1)-clean-cts: $(1)-clean-route
	$(call ORFS,$(1)) clean_cts
$(1)-clean-route:
	$(call ORFS,$(1)) clean_route clean_finish

$(1)-floorplan: $(call ORFS_RESULTS,$(1))/1_2_yosys.v
	$(call ORFS,$(1)) floorplan
	$(call write_def,$(1),2_floorplan,floorplan)

$(1)-place: $(1)-floorplan
	$(call ORFS,$(1)) place
	$(call write_def,$(1),3_place,placed)
	$(call write_netlist,$(1),3_place,placed)

$(1)-cts: $(1)-place
	$(call ORFS,$(1)) cts
	$(call write_def,$(1),4_cts,cts)

$(1)-grt: $(1)-cts
	$(call ORFS,$(1)) grt

$(1)-route: $(1)-grt
	$(call ORFS,$(1)) route
	$(call write_def,$(1),5_route,routed)

$(1)-final: $(1)-route
	$(call ORFS,$(1)) finish
	$(call hand_off,$(1),$(call ORFS_RESULTS,$(1)))

# The ECO starts from the routed database and sign-off's parasitics of it, and finishes in a
# flow variant of its own, so that the routed database stays as it was
$(1)-eco:
	mkdir -p $(call ORFS_RESULTS,$(1),eco)
	$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SPEF_DIR=$(abspath $(or $(ECO_SPEF_DIR),$(BUILD)/signoff/$(1)/parasitics)) ECO_RESULTS=$(call ORFS_RESULTS,$(1),eco) \
	  ECO_HOLD_REPAIR_ARGS=-hold_missed_only \
	  > $(BUILD)/$(1)/eco.log 2>&1 || (tail -20 $(BUILD)/$(1)/eco.log; exit 1)
	$(call ORFS,$(1)) FLOW_VARIANT=eco do-6_report do-gds
	cp $(call ORFS_RESULTS,$(1),eco)/6_1_fill.sdc $(call ORFS_RESULTS,$(1),eco)/6_final.sdc
	$(call hand_off,$(1),$(call ORFS_RESULTS,$(1),eco))

$(1)-congestion: $(1)-place
	$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/congestion.tcl RUN_LOG_NAME_STEM=congestion \
	  > $(BUILD)/$(1)/congestion.log
	grep -h "GRT-9010\|GRT-0096\|overflow" $(BUILD)/$(1)/congestion.log | tail -4
endef

# Views of a hardened level, one corner a session
# $(1) level, $(2) corner name of the view, $(3) the platform's corner
define abstract_view
	$(call ORFS,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(2) \
	  ABSTRACT_STAGE=6_final ABSTRACT_CORNER=$(2) ABSTRACT_DIR=$(abspath $(BUILD))/$(1) CORNERS= CORNER=$(3) \
	  > $(BUILD)/$(1)/abstract_$(2).log
endef

define abstract_rules
.PHONY: $(1)-views
$(1)-views: $(1)-final
	$(call abstract_view,$(1),slow,WC)
	$(call abstract_view,$(1),typical,TC)
	$(call abstract_view,$(1),fast,BC)
endef

# Equivalence of the placed partition with its RTL
include tools/eqcheck.mk

# Hand-off views of a finished level, one corner a session, then read back together
# $(1) cell, $(2) corner, $(3) final database, $(4) folder, $(5) Liberty of its macros,
# $(6) the level's sign-off run
corner_liberty = $(subst _SS_,_$(1)_,$(SS_LIBERTY))

define handoff_view
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$(3) HANDOFF_DIR=$(4) \
	  HANDOFF_LIBERTY="$(call corner_liberty,$(2)) $(5)" HANDOFF_SDC=$(4)/$(1).func.sdc \
	  HANDOFF_SIGNOFF_DEF=$(6)/layout/final.def HANDOFF_LEF=$(if $(filter SS,$(2)),$(4)/$(1).lef) \
	  $(PNR_TOOL) -threads $(THREADS) -exit flow/common/handoff_views.tcl > $(4)/logs/views_$(2).log 2>&1 \
	  || { tail -20 $(4)/logs/views_$(2).log; exit 1; }
endef

# $(1) cell, $(2) folder, $(3) corners, $(4) LEFs under the abstract, $(5) Liberty of its macros at SS
define handoff_check
	HANDOFF_LEVEL=$(1) HANDOFF_DIR=$(2) HANDOFF_CORNERS="$(3)" HANDOFF_LEFS="$(4)" \
	  HANDOFF_LIBERTY="$(SS_LIBERTY) $(5)" \
	  $(PNR_TOOL) -threads $(THREADS) -exit flow/common/handoff_check.tcl > $(2)/logs/check.log 2>&1; \
	  status=$$?; grep -v '^read \|^\[\|^generated-by' $(2)/logs/check.log; \
	  test $$status -eq 0 && tail -n 1 $(2)/logs/check.log | grep -q '^HANDOFF VIEWS PASS'
endef
