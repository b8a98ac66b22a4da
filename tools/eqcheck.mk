# Equivalence of a placed level with its RTL (eqcheck)

# eqcheck refuses a path through a link and inputs in its working folder
EQUIV_DIR = $(realpath $(BUILD))/$(1)/equivalence
EQUIV_BUDGET_S ?= 300
EQUIV_CLOCKS_gbx_port = rx_clk core_clk
EQUIV_RESETS_gbx_port = core_rst_n rx_rst_n

comma := ,
space := $(subst ,, )
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(1)))]
yaml_zeros = {$(subst :0,: 0,$(subst $(space),$(comma)$(space),$(patsubst %,%:0,$(strip $(1)))))}

# Scan is compared in functional mode: scan_en held low and scan_out taken off both sides.
# Both start from the resets, since data registers have none, and the stages of synthesis
# guide the search, which found no relation without them.
define equiv_rules
.PHONY: $(1)-equivalence
$(1)-equivalence: $(call ORFS_RESULTS,$(1))/3_place.odb
	rm -rf $(call EQUIV_DIR,$(1))
	mkdir -p $(call EQUIV_DIR,$(1))/in
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SS_LIBERTY),--lib $(lib)) --remove-port scan_out \
	  -o $(call EQUIV_DIR,$(1))/in/ref.v $(RTL_FILES) > $(call EQUIV_DIR,$(1))/ref.log 2>&1
	EQUIV_ODB=$(call ORFS_RESULTS,$(1))/3_place.odb EQUIV_NETLIST=$(call EQUIV_DIR,$(1))/in/net.v \
	  $(PNR_TOOL) -exit tools/eqcheck_netlist.tcl > $(call EQUIV_DIR,$(1))/netlist.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: $(call yaml_list,$(SS_LIBERTY))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call yaml_list,$(EQUIV_CLOCKS_$(1)))" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: $(call yaml_zeros,$(EQUIV_RESETS_$(1)))" \
	  "reset_cycles: 8" \
	  "unset_registers: chosen_after_reset" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  $(if $(wildcard $(BUILD)/$(1)/stages),"hints: ['$(realpath $(BUILD))/$(1)/stages']") \
	  > $(call EQUIV_DIR,$(1))/job.yaml
	cd $(call EQUIV_DIR,$(1)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	tail -3 $(call EQUIV_DIR,$(1))/eqcheck.out
endef

$(eval $(call equiv_rules,gbx_port))
