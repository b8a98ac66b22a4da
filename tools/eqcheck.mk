# Equivalence of a level's netlist with its RTL (eqcheck)

# eqcheck refuses a path through a link and inputs in its working folder
EQUIV_RUN ?= equivalence
EQUIV_DIR = $(realpath $(BUILD))/$(1)/$(EQUIV_RUN)
EQUIV_BUDGET_S ?= 300

# Placed partition, against the fixed sources in the 1.0 GHz top's copy
EQUIV_RTL_gbx_port ?= $(PORT_RTL_FILES)
EQUIV_CLOCKS_gbx_port = rx_clk core_clk
EQUIV_RESETS_gbx_port = core_rst_n rx_rst_n
EQUIV_CONSTANTS_gbx_port = scan_en

# Release 1.1 top, final netlist against the patched sources
# The netlist can be a database (.odb) or a Verilog netlist, which is linked on the LEF views.
# The partitions and SRAMs are compared at their pins, from their Liberty. The hints must be
# the stages of the synthesis that the netlist came from, and one folder only: the ladders of
# two folders clash, and the search then found no relation in the ECO netlist within 450 s.
# Another netlist, RTL list or stages folder can be given on the command line, with EQUIV_RUN
# naming the folder of the run.
EQUIV_TOP_gbx_top_eco = gbx_top
EQUIV_INPUT_gbx_top_eco ?= $(BUILD)/gbx_top_eco/final.v
EQUIV_RTL_gbx_top_eco ?= $(ECO_RTL_FILES)
EQUIV_LIBERTY_gbx_top_eco = $(SS_LIBERTY) $(SRAM_LIBERTY) $(realpath $(BUILD))/gbx_port/gbx_port_slow.lib
EQUIV_LEFS_gbx_top_eco = $(LEFS_gbx_top)
EQUIV_CLOCKS_gbx_top_eco = core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 apb_clk
EQUIV_RESETS_gbx_top_eco = core_rst_n rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3 apb_rst_n
EQUIV_CONSTANTS_gbx_top_eco = scan_en test_mode
EQUIV_HINTS_gbx_top_eco ?= $(BUILD)/gbx_top_eco/stages
EQUIV_BUDGET_S_gbx_top_eco = 900

# Release 1.2 top, final netlist against its patched sources, as release 1.1's. The spare
# cells drive nothing and stand outside every compared cone.
EQUIV_TOP_gbx_top_lp = gbx_top
EQUIV_INPUT_gbx_top_lp ?= $(BUILD)/gbx_top_lp/final.v
EQUIV_RTL_gbx_top_lp ?= $(LP_RTL_FILES)
EQUIV_LIBERTY_gbx_top_lp = $(EQUIV_LIBERTY_gbx_top_eco)
EQUIV_LEFS_gbx_top_lp = $(LEFS_gbx_top)
EQUIV_CLOCKS_gbx_top_lp = $(EQUIV_CLOCKS_gbx_top_eco)
EQUIV_RESETS_gbx_top_lp = $(EQUIV_RESETS_gbx_top_eco)
EQUIV_CONSTANTS_gbx_top_lp = $(EQUIV_CONSTANTS_gbx_top_eco)
EQUIV_HINTS_gbx_top_lp ?= $(BUILD)/gbx_top_lp/stages
EQUIV_BUDGET_S_gbx_top_lp = 900

# Release 1.4 top, the 1.2 GHz grade built again from the floorplan, as release 1.2's
EQUIV_TOP_gbx_top_fast = gbx_top
EQUIV_INPUT_gbx_top_fast ?= $(BUILD)/gbx_top_fast/final.v
EQUIV_RTL_gbx_top_fast ?= $(FAST_RTL_FILES)
EQUIV_LIBERTY_gbx_top_fast = $(EQUIV_LIBERTY_gbx_top_eco)
EQUIV_LEFS_gbx_top_fast = $(LEFS_gbx_top)
EQUIV_CLOCKS_gbx_top_fast = $(EQUIV_CLOCKS_gbx_top_eco)
EQUIV_RESETS_gbx_top_fast = $(EQUIV_RESETS_gbx_top_eco)
EQUIV_CONSTANTS_gbx_top_fast = $(EQUIV_CONSTANTS_gbx_top_eco)
EQUIV_HINTS_gbx_top_fast ?= $(BUILD)/gbx_top_fast/stages
EQUIV_BUDGET_S_gbx_top_fast = 900
# The tree step copies the write window entries' clock gates (flow/gbx_top_lp/gate_copies.tcl)
EQUIV_GATE_COPIES_gbx_top_fast = *u_gate.u_icg_part*

# Release 1.5's 1.0 GHz top, built again from the floorplan, as release 1.2's
EQUIV_TOP_gbx_top_meco = gbx_top
EQUIV_INPUT_gbx_top_meco ?= $(BUILD)/gbx_top_meco/final.v
EQUIV_RTL_gbx_top_meco ?= $(MECO_RTL_FILES)
EQUIV_LIBERTY_gbx_top_meco = $(EQUIV_LIBERTY_gbx_top_eco)
EQUIV_LEFS_gbx_top_meco = $(LEFS_gbx_top)
EQUIV_CLOCKS_gbx_top_meco = $(EQUIV_CLOCKS_gbx_top_eco)
EQUIV_RESETS_gbx_top_meco = $(EQUIV_RESETS_gbx_top_eco)
EQUIV_CONSTANTS_gbx_top_meco = $(EQUIV_CONSTANTS_gbx_top_eco)
EQUIV_HINTS_gbx_top_meco ?= $(BUILD)/gbx_top_meco/stages
EQUIV_BUDGET_S_gbx_top_meco = 900
EQUIV_GATE_COPIES_gbx_top_meco = $(EQUIV_GATE_COPIES_gbx_top_fast)

# Defaults for a level that sets none of its own
equiv_top = $(or $(EQUIV_TOP_$(1)),$(1))
equiv_input = $(or $(EQUIV_INPUT_$(1)),$(call ORFS_RESULTS,$(1))/3_place.odb)
equiv_rtl = $(or $(EQUIV_RTL_$(1)),$(RTL_FILES))
equiv_liberty = $(or $(EQUIV_LIBERTY_$(1)),$(SS_LIBERTY))
equiv_hints = $(foreach dir,$(or $(EQUIV_HINTS_$(1)),$(wildcard $(BUILD)/$(1)/stages)),$(realpath $(dir)))
equiv_budget = $(or $(EQUIV_BUDGET_S_$(1)),$(EQUIV_BUDGET_S))

comma := ,
space := $(subst ,, )
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]
yaml_quoted = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))]
yaml_zeros = {$(subst :0,: 0,$(subst $(space),$(comma)$(space),$(patsubst %,%:0,$(strip $(1)))))}

# A database is read as it is, a netlist is linked on the level's LEF views first
equiv_netlist = $(if $(filter %.odb,$(2)),EQUIV_ODB=$(2),EQUIV_LEFS="$(EQUIV_LEFS_$(1))" EQUIV_SOURCE=$(2) \
  EQUIV_TOP=$(call equiv_top,$(1))) EQUIV_GATE_COPIES='$(EQUIV_GATE_COPIES_$(1))'

# Scan is compared in functional mode: the constants hold scan_en (and test_mode) low, and
# scan_out is taken off both sides. Both start from the resets, since data registers have
# none, and the stages of synthesis guide the search, which found no relation without them.
# The patched sources are a generated copy, so a level with an RTL list of its own brings it
# up to date first.
define equiv_rules
.PHONY: $(1)-equivalence
$(1)-equivalence: $(call equiv_input,$(1))
	$$(if $$(EQUIV_RTL_$(1)),$$(MAKE) -s --no-print-directory $$(call equiv_rtl,$(1)))
	rm -rf $$(call EQUIV_DIR,$(1))
	mkdir -p $$(call EQUIV_DIR,$(1))/in
	$$(SYNTH_TOOL) ref --top $$(call equiv_top,$(1)) $$(foreach lib,$$(call equiv_liberty,$(1)),--lib $$(lib)) --remove-port scan_out \
	  -o $$(call EQUIV_DIR,$(1))/in/ref.v $$(call equiv_rtl,$(1)) > $$(call EQUIV_DIR,$(1))/ref.log 2>&1
	$$(call equiv_netlist,$(1),$$(call equiv_input,$(1))) EQUIV_NETLIST=$$(call EQUIV_DIR,$(1))/in/net.v \
	  $$(PNR_TOOL) -exit tools/eqcheck_netlist.tcl > $$(call EQUIV_DIR,$(1))/netlist.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $$(call equiv_top,$(1))" \
	  "verilog_design2_top: $$(call equiv_top,$(1))" \
	  "liberty_files: $$(call yaml_list,$$(call equiv_liberty,$(1)))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $$(call yaml_list,$$(EQUIV_CLOCKS_$(1)))" \
	  "control_rule: off" \
	  "constants: $$(call yaml_zeros,$$(EQUIV_CONSTANTS_$(1)))" \
	  "reset: $$(call yaml_zeros,$$(EQUIV_RESETS_$(1)))" \
	  "reset_cycles: 8" \
	  "unset_registers: chosen_after_reset" \
	  "threads: $$(THREADS)" \
	  "budget_wall_s: $$(call equiv_budget,$(1))" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  $$(if $$(call equiv_hints,$(1)),"hints: $$(call yaml_quoted,$$(call equiv_hints,$(1)))") \
	  > $$(call EQUIV_DIR,$(1))/job.yaml
	cd $$(call EQUIV_DIR,$(1)) && $$(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	tail -3 $$(call EQUIV_DIR,$(1))/eqcheck.out
endef

$(eval $(call equiv_rules,gbx_port))
$(eval $(call equiv_rules,gbx_top_eco))
$(eval $(call equiv_rules,gbx_top_lp))
$(eval $(call equiv_rules,gbx_top_fast))
$(eval $(call equiv_rules,gbx_top_meco))

# The merge of clock gate copies on a bad input: the enable of one copy of the 1.2 GHz top's
# final netlist moved to the test enable's net, which the merge must refuse
GATE_COPY_CASE_DIR = $(BUILD)/gbx_top_fast/gate_copy_case
.PHONY: gate-copy-case
gate-copy-case: $(EQUIV_INPUT_gbx_top_fast)
	rm -rf $(GATE_COPY_CASE_DIR)
	mkdir -p $(GATE_COPY_CASE_DIR)
	EQUIV_LEFS="$(EQUIV_LEFS_gbx_top_fast)" EQUIV_SOURCE=$(EQUIV_INPUT_gbx_top_fast) EQUIV_TOP=gbx_top \
	  EQUIV_GATE_COPIES='$(EQUIV_GATE_COPIES_gbx_top_fast)' CASE_NETLIST=$(GATE_COPY_CASE_DIR)/bad.v \
	  $(PNR_TOOL) -exit tools/gate_copy_case.tcl > $(GATE_COPY_CASE_DIR)/bad.log 2>&1
	if EQUIV_LEFS="$(EQUIV_LEFS_gbx_top_fast)" EQUIV_SOURCE=$(GATE_COPY_CASE_DIR)/bad.v EQUIV_TOP=gbx_top \
	  EQUIV_GATE_COPIES='$(EQUIV_GATE_COPIES_gbx_top_fast)' EQUIV_NETLIST=$(GATE_COPY_CASE_DIR)/net.v \
	  $(PNR_TOOL) -exit tools/eqcheck_netlist.tcl > $(GATE_COPY_CASE_DIR)/netlist.log 2>&1; then \
	  echo "gate-copy-case: the merge took a copy with another enable"; exit 1; fi
	grep -q "ENA differs from its original" $(GATE_COPY_CASE_DIR)/netlist.log || \
	  { echo "gate-copy-case: the merge failed for another reason, see $(GATE_COPY_CASE_DIR)/netlist.log"; exit 1; }
	@echo "gate-copy-case: refused as expected"
