# Release 1.2's testbench in Poppy: the gated copy's traffic run and the bad cases of its clock gate check

LP_SRC ?= build/gbx_top_lp/src
RTL_FILES ?= rtl/gbx_pkg.sv $(filter-out rtl/gbx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LP_BENCH_DIR ?= build/lp_tb_bench
LP_CASES_DIR ?= build/lp_bench_cases
LP_CASES = $(basename $(notdir $(wildcard tests/cases/lp/*.patch)))
LP_BENCH_TEST ?= traffic
LP_BENCH_THREADS ?= 4
LP_SIM_CELLS = $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)

# Sources of the copy in $(1)
lp_sources = $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES)) $(1)/model/gbx_model_pkg.sv $(1)/tb/gbx_bench_pkg.sv \
	$(1)/tb/gbx_tb.sv $(1)/tb/models/fakeram7_256x34.sv

# One run of the copy in $(1), logged to $(2)
# Poppy exits 0 on a failing bench, so the verdict is read from the log.
lp_poppy = poppy sim --timescale 1ns/1ps --threads $(LP_BENCH_THREADS) --top gbx_tb $(call lp_sources,$(1)) \
	$(addprefix -v ,$(LP_SIM_CELLS)) +test=$(LP_BENCH_TEST) +period_ns=1 > $(2) 2>&1

.PHONY: lp-bench lp-bench-cases $(addprefix lp-bench-case-,$(LP_CASES))

lp-bench: $(LP_SRC)/design.json
	@mkdir -p $(LP_BENCH_DIR)
	@echo "lp-bench: $(LP_BENCH_TEST) on $(LP_SRC)"
	@$(call lp_poppy,$(LP_SRC),$(LP_BENCH_DIR)/$(LP_BENCH_TEST).log); status=$$?; \
	  grep -qx 'BENCH PASS' $(LP_BENCH_DIR)/$(LP_BENCH_TEST).log && ! grep -q 'BENCH FAIL' $(LP_BENCH_DIR)/$(LP_BENCH_TEST).log && \
	  test $$status -eq 0 || { echo "lp-bench: failed, see $(LP_BENCH_DIR)/$(LP_BENCH_TEST).log"; exit 1; }

lp-bench-cases: $(addprefix lp-bench-case-,$(LP_CASES))
	@test -n "$(LP_CASES)" || { echo "lp-bench-cases: no case in tests/cases/lp"; exit 1; }

# A bad case passes only when its run ends in BENCH FAIL with the clock gate check among the failures
define lp_case_rules
lp-bench-case-$(1): $(LP_SRC)/design.json tests/cases/lp/$(1).patch
	@rm -rf $(LP_CASES_DIR)/$(1)
	@mkdir -p $(LP_CASES_DIR)/$(1)
	@cp -r $(LP_SRC) $(LP_CASES_DIR)/$(1)/src
	@patch -p1 -s -d $(LP_CASES_DIR)/$(1)/src < tests/cases/lp/$(1).patch
	@echo "lp-bench-cases: $(LP_BENCH_TEST) on $(1)"
	@$(call lp_poppy,$(LP_CASES_DIR)/$(1)/src,$(LP_CASES_DIR)/$(1)/$(LP_BENCH_TEST).log); \
	  grep -q '^BENCH FAIL' $(LP_CASES_DIR)/$(1)/$(LP_BENCH_TEST).log && \
	  grep '^FAIL [0-9]* clock gate violations' $(LP_CASES_DIR)/$(1)/$(LP_BENCH_TEST).log || \
	  { echo "$(1): the clock gate check did not fail, see $(LP_CASES_DIR)/$(1)/$(LP_BENCH_TEST).log"; exit 1; }
endef
$(foreach case,$(LP_CASES),$(eval $(call lp_case_rules,$(case))))
