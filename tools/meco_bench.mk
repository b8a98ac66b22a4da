# Release 1.3's skew alarm in Poppy and Verilator: the timeout probe on release 1.2's bench, a
# short run and the register file bench on the patched copy, and the bench's bad cases

MECO_SRC ?= build/gbx_top_meco/src
LP_SRC ?= build/gbx_top_lp/src
RTL_FILES ?= rtl/gbx_pkg.sv $(filter-out rtl/gbx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MECO_BENCH_THREADS ?= 4
MECO_SIM_CELLS = $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
MECO_TESTS = traffic workload skew_fast skew_slow skew_split rx_reset core_reset apb_reset calendar errors \
	lock_loss clock_stop

# Sources of the copy in $(1)
meco_sources = $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES)) $(1)/model/gbx_model_pkg.sv $(1)/tb/gbx_bench_pkg.sv \
	$(1)/tb/gbx_tb.sv $(1)/tb/models/fakeram7_256x34.sv

# Run $(3) of the copy in $(1) with the extra files $(4), logged to $(2)
meco_poppy = poppy sim --timescale 1ns/1ps --threads $(MECO_BENCH_THREADS) --top gbx_tb $(call meco_sources,$(1)) $(4) \
	$(addprefix -v ,$(MECO_SIM_CELLS)) +test=$(3) +period_ns=1 > $(2) 2>&1

# Poppy exits 0 on a failing bench, so the verdict is read from the log
meco_verdict = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

# Skew timeouts in each run of release 1.2's bench
MECO_PROBE_DIR ?= build/meco_probe
MECO_PROBE = tests/probes/skew_timeout_probe.sv
MECO_PROBE_EXPECTED = lock_loss errors clock_stop

.PHONY: meco-probe
meco-probe: $(LP_SRC)/design.json $(MECO_PROBE)
	@mkdir -p $(MECO_PROBE_DIR)
	@failed=""; \
	for test in $(MECO_TESTS); do \
	  log=$(MECO_PROBE_DIR)/$$test.log; \
	  $(call meco_poppy,$(LP_SRC),$$log,$$test,$(MECO_PROBE)); \
	  $(call meco_verdict,$$log) || failed="$$failed $$test"; \
	  grep "^probe: $$test," $$log || { echo "$$test: no probe line in $$log"; failed="$$failed $$test"; }; \
	done; \
	for test in $(MECO_PROBE_EXPECTED); do \
	  grep -q "^probe: $$test, [1-9]" $(MECO_PROBE_DIR)/$$test.log || \
	    { echo "$$test: no skew timeout counted"; failed="$$failed $$test"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "meco-probe: failed:$$failed, see $(MECO_PROBE_DIR)"; exit 1; fi

# One run of the patched copy, and the register file bench in both simulators
MECO_BENCH_DIR ?= build/meco_bench
MECO_BENCH_TEST ?= lock_loss
MECO_UNIT_FILES = $(MECO_SRC)/rtl/synchronizer.sv $(MECO_SRC)/rtl/gbx_regfile.sv $(MECO_SRC)/tb/gbx_regfile_tb.sv

.PHONY: meco-bench meco-bench-top meco-bench-unit-poppy meco-bench-unit-verilator

meco-bench: meco-bench-top meco-bench-unit-poppy meco-bench-unit-verilator

meco-bench-top: $(MECO_SRC)/design.json
	@mkdir -p $(MECO_BENCH_DIR)
	@echo "meco-bench: $(MECO_BENCH_TEST) on $(MECO_SRC)"
	@$(call meco_poppy,$(MECO_SRC),$(MECO_BENCH_DIR)/$(MECO_BENCH_TEST).log,$(MECO_BENCH_TEST),); status=$$?; \
	  $(call meco_verdict,$(MECO_BENCH_DIR)/$(MECO_BENCH_TEST).log) && test $$status -eq 0 || \
	  { echo "meco-bench: failed, see $(MECO_BENCH_DIR)/$(MECO_BENCH_TEST).log"; exit 1; }

meco-bench-unit-poppy: $(MECO_SRC)/design.json
	@mkdir -p $(MECO_BENCH_DIR)
	poppy sim --timescale 1ns/1ps --threads 1 --top gbx_regfile_tb $(MECO_UNIT_FILES) > $(MECO_BENCH_DIR)/unit_poppy.log 2>&1; \
	  status=$$?; $(call meco_verdict,$(MECO_BENCH_DIR)/unit_poppy.log) && test $$status -eq 0 || \
	  { echo "meco-bench: register file bench failed, see $(MECO_BENCH_DIR)/unit_poppy.log"; exit 1; }

$(MECO_BENCH_DIR)/verilator/gbx_regfile_tb: $(MECO_SRC)/design.json
	@mkdir -p $(MECO_BENCH_DIR)/verilator
	verilator --binary --timing --assert -j $(MECO_BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module gbx_regfile_tb -Mdir $(MECO_BENCH_DIR)/verilator -o gbx_regfile_tb $(MECO_UNIT_FILES) \
	  > $(MECO_BENCH_DIR)/verilator_build.log 2>&1 || { tail -n 20 $(MECO_BENCH_DIR)/verilator_build.log; exit 1; }

meco-bench-unit-verilator: $(MECO_BENCH_DIR)/verilator/gbx_regfile_tb
	$< > $(MECO_BENCH_DIR)/unit_verilator.log 2>&1; status=$$?; \
	  $(call meco_verdict,$(MECO_BENCH_DIR)/unit_verilator.log) && test $$status -eq 0 || \
	  { echo "meco-bench: register file bench failed, see $(MECO_BENCH_DIR)/unit_verilator.log"; exit 1; }

# A bad case passes only when its run ends in BENCH FAIL with the skew timeout check among the failures
MECO_CASES_DIR ?= build/meco_bench_cases
MECO_CASES = $(basename $(notdir $(wildcard tests/cases/meco/*.patch)))

.PHONY: meco-bench-cases $(addprefix meco-bench-case-,$(MECO_CASES))

meco-bench-cases: $(addprefix meco-bench-case-,$(MECO_CASES))
	@test -n "$(MECO_CASES)" || { echo "meco-bench-cases: no case in tests/cases/meco"; exit 1; }

define meco_case_rules
meco-bench-case-$(1): $(MECO_SRC)/design.json tests/cases/meco/$(1).patch
	@rm -rf $(MECO_CASES_DIR)/$(1)
	@mkdir -p $(MECO_CASES_DIR)/$(1)
	@cp -r $(MECO_SRC) $(MECO_CASES_DIR)/$(1)/src
	@patch -p1 -s -d $(MECO_CASES_DIR)/$(1)/src < tests/cases/meco/$(1).patch
	@echo "meco-bench-cases: $(MECO_BENCH_TEST) on $(1)"
	@$(call meco_poppy,$(MECO_CASES_DIR)/$(1)/src,$(MECO_CASES_DIR)/$(1)/$(MECO_BENCH_TEST).log,$(MECO_BENCH_TEST),); \
	  grep -q '^BENCH FAIL' $(MECO_CASES_DIR)/$(1)/$(MECO_BENCH_TEST).log && \
	  grep -m 1 '] FAIL ALARM skew timeout bit' $(MECO_CASES_DIR)/$(1)/$(MECO_BENCH_TEST).log || \
	  { echo "$(1): the skew timeout check did not fail, see $(MECO_CASES_DIR)/$(1)/$(MECO_BENCH_TEST).log"; exit 1; }
endef
$(foreach case,$(MECO_CASES),$(eval $(call meco_case_rules,$(case))))
