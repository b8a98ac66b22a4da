# Release 1.3's two proofs of its wiring change on release 1.2's spares, which make includes
# no longer: they run at commit f1c1f3d, with the layout steps in mk/meco_layout.mk

# Release 1.3 top, the final netlist with its hand-wired spares against the patched sources,
# in two proofs that must both end equivalent (an undecided point fails):
#   synthesis: the patched RTL against its own synthesis (build/gbx_top_meco/synth.v), which
#              builds its operators and register polarities as release 1.2's did, guided by
#              that synthesis's stages;
#   layout:    that netlist against the final one, without hints, so the cone of spares,
#              which no synthesis made, is related by the search alone.
# In mode replace each proof says that every power-up of its candidate after the reset acts
# as one of its golden, so the two together say it of the final netlist and the RTL.
# A single proof of the RTL against the final netlist ended undecided with release 1.2's stages
# (their first step is release 1.2's text) and with release 1.3's (the synthesis did not make
# the final netlist's cone). The bad input: the final netlist with the read term of ALARM bit 6
# taken from the bit's complement, which the layout proof must find different.
EQUIV_TOP_gbx_top_meco = gbx_top
EQUIV_INPUT_gbx_top_meco ?= $(BUILD)/gbx_top_meco/final.v
EQUIV_SYNTH_gbx_top_meco ?= $(BUILD)/gbx_top_meco/synth.v
EQUIV_RTL_gbx_top_meco ?= $(MECO_RTL_FILES)
EQUIV_LIBERTY_gbx_top_meco = $(EQUIV_LIBERTY_gbx_top_eco)
EQUIV_LEFS_gbx_top_meco = $(LEFS_gbx_top)
EQUIV_CLOCKS_gbx_top_meco = $(EQUIV_CLOCKS_gbx_top_eco)
EQUIV_RESETS_gbx_top_meco = $(EQUIV_RESETS_gbx_top_eco)
EQUIV_CONSTANTS_gbx_top_meco = $(EQUIV_CONSTANTS_gbx_top_eco)
EQUIV_HINTS_gbx_top_meco ?= $(BUILD)/gbx_top_meco/stages
EQUIV_BUDGET_S_gbx_top_meco = 900
EQUIV_CASE_CELL_gbx_top_meco = spare7_ao22x1
EQUIV_CASE_FROM_gbx_top_meco = .B2(meco_alarm6)
EQUIV_CASE_TO_gbx_top_meco = .B2(meco_alarm6_n)

# The job file of one comparison of a level, in the folder of the run
# $(1) level, $(2) the golden's file in in/, $(3) true where the golden is RTL, $(4) hints
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/$(2)', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(call equiv_top,$(1))" \
	  "verilog_design2_top: $(call equiv_top,$(1))" \
	  "liberty_files: $(call yaml_list,$(call equiv_liberty,$(1)))" \
	  "mode: replace" \
	  "golden_x: free" \
	  $(if $(3),"coarse_cells: true") \
	  "clock: $(call yaml_list,$(EQUIV_CLOCKS_$(1)))" \
	  "control_rule: off" \
	  "constants: $(call yaml_zeros,$(EQUIV_CONSTANTS_$(1)))" \
	  "reset: $(call yaml_zeros,$(EQUIV_RESETS_$(1)))" \
	  "reset_cycles: 8" \
	  "unset_registers: chosen_after_reset" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(call equiv_budget,$(1))" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" \
	  $(if $(4),"hints: $(call yaml_quoted,$(4))")
endef

# One proof in its folder; only exit 0 passes
# $(1) folder
define equiv_prove
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || (tail -20 eqcheck.out; exit 1)
	tail -1 $(1)/eqcheck.out
endef

# Release 1.3's two proofs, and the bad input of the second
MECO_EQUIV_DIR = $(call EQUIV_DIR,gbx_top_meco)
.PHONY: gbx_top_meco-equivalence gbx_top_meco-equivalence-case
gbx_top_meco-equivalence: $(EQUIV_INPUT_gbx_top_meco) $(EQUIV_SYNTH_gbx_top_meco)
	$(MAKE) -s --no-print-directory $(call equiv_rtl,gbx_top_meco)
	rm -rf $(MECO_EQUIV_DIR)
	mkdir -p $(MECO_EQUIV_DIR)/synthesis/in $(MECO_EQUIV_DIR)/layout/in
	$(SYNTH_TOOL) ref --top $(call equiv_top,gbx_top_meco) $(foreach lib,$(call equiv_liberty,gbx_top_meco),--lib $(lib)) \
	  --remove-port scan_out -o $(MECO_EQUIV_DIR)/synthesis/in/ref.v $(call equiv_rtl,gbx_top_meco) \
	  > $(MECO_EQUIV_DIR)/synthesis/ref.log 2>&1
	$(call equiv_netlist,gbx_top_meco,$(EQUIV_SYNTH_gbx_top_meco)) EQUIV_NETLIST=$(MECO_EQUIV_DIR)/synthesis/in/net.v \
	  $(PNR_TOOL) -exit tools/eqcheck_netlist.tcl > $(MECO_EQUIV_DIR)/synthesis/netlist.log 2>&1
	$(call equiv_netlist,gbx_top_meco,$(EQUIV_INPUT_gbx_top_meco)) EQUIV_NETLIST=$(MECO_EQUIV_DIR)/layout/in/net.v \
	  $(PNR_TOOL) -exit tools/eqcheck_netlist.tcl > $(MECO_EQUIV_DIR)/layout/netlist.log 2>&1
	cp $(MECO_EQUIV_DIR)/synthesis/in/net.v $(MECO_EQUIV_DIR)/layout/in/golden.v
	cp $(MECO_EQUIV_DIR)/synthesis/in/ref.v.boxes $(MECO_EQUIV_DIR)/layout/in/ref.v.boxes
	$(call equiv_job,gbx_top_meco,ref.v,true,$(call equiv_hints,gbx_top_meco)) > $(MECO_EQUIV_DIR)/synthesis/job.yaml
	$(call equiv_job,gbx_top_meco,golden.v,,) > $(MECO_EQUIV_DIR)/layout/job.yaml
	$(call equiv_prove,$(MECO_EQUIV_DIR)/synthesis)
	$(call equiv_prove,$(MECO_EQUIV_DIR)/layout)

# The layout proof on a bad copy of the final netlist must end not equivalent (exit 1)
gbx_top_meco-equivalence-case:
	test -s $(MECO_EQUIV_DIR)/layout/job.yaml || { echo "gbx_top_meco-equivalence-case: run gbx_top_meco-equivalence first"; exit 1; }
	rm -rf $(MECO_EQUIV_DIR)-case
	mkdir -p $(MECO_EQUIV_DIR)-case/in
	cp $(MECO_EQUIV_DIR)/layout/job.yaml $(MECO_EQUIV_DIR)-case/
	cp $(MECO_EQUIV_DIR)/layout/in/golden.v $(MECO_EQUIV_DIR)/layout/in/ref.v.boxes $(MECO_EQUIV_DIR)-case/in/
	$(PYTHON) scripts/netlist_pin_case.py $(MECO_EQUIV_DIR)/layout/in/net.v --cell $(EQUIV_CASE_CELL_gbx_top_meco) \
	  --from '$(EQUIV_CASE_FROM_gbx_top_meco)' --to '$(EQUIV_CASE_TO_gbx_top_meco)' > $(MECO_EQUIV_DIR)-case/in/net.v
	cd $(MECO_EQUIV_DIR)-case && { $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
	tail -1 $(MECO_EQUIV_DIR)-case/eqcheck.out
	test "$$(cat $(MECO_EQUIV_DIR)-case/exit_code)" = 1 || { echo "gbx_top_meco-equivalence-case: the bad copy ended with exit $$(cat $(MECO_EQUIV_DIR)-case/exit_code), not 1"; exit 1; }
	grep -q 'Verdict: NOT-EQUIVALENT' $(MECO_EQUIV_DIR)-case/eqcheck.out
