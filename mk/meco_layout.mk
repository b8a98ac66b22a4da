# Release 1.3's layout: ALARM bit 6 wired from release 1.2's spare cells on its final top
# Every cell keeps its type and place. The nets that the change needs are found by function,
# the cone is mapped onto the free spares of each channel, and only the changed nets are
# routed, with every other net held as it is.

MECO_RESULTS = $(call ORFS_RESULTS,$(LP_LEVEL),metal_eco)
MECO_START   = $(call ORFS_RESULTS,$(LP_LEVEL),eco)
MECO_WORK    = $(MECO_DIR)/layout
MECO_ATTEMPTS ?= 3
MECO_ENV = MECO_LEFS="$(abspath $(LEFS_gbx_top))" MECO_THREADS=$(THREADS)

.PHONY: $(MECO_LEVEL)-nets $(MECO_LEVEL)-proof $(MECO_LEVEL)-plan $(MECO_LEVEL)-route $(MECO_LEVEL)-final

# Nets by function on release 1.2's final netlist
$(MECO_DIR)/nets.json: $(LP_DIR)/final.v $(LP_DIR)/final.def scripts/meco_nets.py
	mkdir -p $(MECO_DIR)
	$(PYTHON) scripts/meco_nets.py $(LP_DIR)/final.v --def $(LP_DIR)/final.def --liberty $(SS_LIBERTY) \
	  --json $@.tmp > $(MECO_DIR)/nets.log
	mv $@.tmp $@

# Each candidate proved equal to its function over the flops; refuted ones are dropped
include tools/meco_proof.mk

# The cone on the spares, the scan stitches and the nets whose wiring changes, on proved nets only
$(MECO_DIR)/plan.tcl: $(MECO_DIR)/proved.json flow/gbx_top_meco/cone.txt scripts/meco_plan.py
	$(PYTHON) scripts/meco_plan.py --def $(LP_DIR)/final.def --nets $< --cone flow/gbx_top_meco/cone.txt \
	  --tcl $@.tmp --changed $(MECO_DIR)/changed_nets.txt --table $(MECO_DIR)/plan.txt --endpoints $(MECO_DIR)/endpoints.txt > $(MECO_DIR)/plan.log \
	  || { cat $(MECO_DIR)/plan.log; exit 1; }
	mv $@.tmp $@

# Edit and route, freeing the held nets beside any marker that is left, up to MECO_ATTEMPTS times
$(MECO_RESULTS)/6_1_fill.odb: $(MECO_DIR)/plan.tcl $(MECO_START)/6_final.odb flow/gbx_top_meco/edit.tcl \
  flow/gbx_top_meco/route.tcl flow/gbx_top_meco/load.tcl scripts/meco_splice.py
	rm -rf $(MECO_WORK)
	mkdir -p $(MECO_WORK) $(MECO_RESULTS)
	cp $(MECO_DIR)/changed_nets.txt $(MECO_WORK)/changed_nets.txt
	for attempt in $$(seq 1 $(MECO_ATTEMPTS)); do \
	  MECO_START_ODB=$(MECO_START)/6_final.odb MECO_PLAN=$(abspath $(MECO_DIR))/plan.tcl \
	    MECO_CHANGED_NETS=$(MECO_WORK)/changed_nets.txt MECO_EDIT_DEF=$(MECO_WORK)/edit.def \
	    $(PNR_TOOL) -exit flow/gbx_top_meco/edit.tcl > $(MECO_WORK)/edit.log 2>&1 || { tail -5 $(MECO_WORK)/edit.log; exit 1; }; \
	  if $(MECO_ENV) MECO_EDIT_DEF=$(MECO_WORK)/edit.def MECO_CHANGED_NETS=$(MECO_WORK)/changed_nets.txt \
	    MECO_DRC_REPORT=$(MECO_WORK)/route_drc.rpt MECO_NEIGHBOURS=$(MECO_WORK)/neighbours.txt \
	    MECO_ROUTED_DEF=$(MECO_WORK)/scratch_routed.def \
	    $(PNR_TOOL) -exit flow/gbx_top_meco/route.tcl > $(MECO_WORK)/route_$$attempt.log 2>&1; then break; fi; \
	  grep -h "FLW-1303" $(MECO_WORK)/route_$$attempt.log || { tail -5 $(MECO_WORK)/route_$$attempt.log; exit 1; }; \
	  test $$attempt -lt $(MECO_ATTEMPTS) || exit 1; \
	  cat $(MECO_WORK)/neighbours.txt >> $(MECO_WORK)/changed_nets.txt; \
	done
	grep -h "FLW-13" $(MECO_WORK)/edit.log $(MECO_WORK)/route_*.log
	$(PYTHON) scripts/meco_splice.py $(MECO_WORK)/edit.def $(MECO_WORK)/scratch_routed.def \
	  --nets $(MECO_WORK)/changed_nets.txt --out $(MECO_WORK)/routed.def
	$(MECO_ENV) MECO_ROUTED_DEF=$(MECO_WORK)/routed.def MECO_ODB=$@ \
	  $(PNR_TOOL) -exit flow/gbx_top_meco/load.tcl > $(MECO_WORK)/load.log 2>&1 || { tail -5 $(MECO_WORK)/load.log; exit 1; }
	cp $(MECO_START)/6_final.sdc $(MECO_RESULTS)/6_1_fill.sdc

$(MECO_LEVEL)-nets: $(MECO_DIR)/nets.json
$(MECO_LEVEL)-proof: $(MECO_DIR)/proved.json
$(MECO_LEVEL)-plan: $(MECO_DIR)/plan.tcl
$(MECO_LEVEL)-route: $(MECO_RESULTS)/6_1_fill.odb

# Report and stream as for the other tops, then the hand-off files
$(MECO_LEVEL)-final: $(MECO_RESULTS)/6_1_fill.odb
	$(call ORFS,$(LP_LEVEL)) FLOW_VARIANT=metal_eco do-6_report do-gds > $(MECO_DIR)/layout_report.log 2>&1 \
	  || { tail -20 $(MECO_DIR)/layout_report.log; exit 1; }
	cp $(MECO_RESULTS)/6_1_fill.sdc $(MECO_RESULTS)/6_final.sdc
	$(call hand_off,$(MECO_LEVEL),$(MECO_RESULTS))
