# Release 1.4's bench in Poppy at 0.833 ns: a short run of the patched copy, and the bad copies
# that the grade's new checks must catch

FAST_SRC ?= build/gbx_top_fast/src
FAST_PERIOD ?= 0.833
RTL_FILES ?= rtl/gbx_pkg.sv $(filter-out rtl/gbx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FAST_BENCH_THREADS ?= 4
FAST_SIM_CELLS = $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)

# Sources of the copy in $(1)
fast_sources = $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES)) $(1)/model/gbx_model_pkg.sv $(1)/tb/gbx_bench_pkg.sv \
	$(1)/tb/gbx_tb.sv $(1)/tb/models/fakeram7_256x34.sv

# Run $(3) of the copy in $(1) with the extra files $(4), logged to $(2)
fast_poppy = poppy sim --timescale 1ns/1ps --threads $(FAST_BENCH_THREADS) --top gbx_tb $(call fast_sources,$(1)) $(4) \
	$(addprefix -v ,$(FAST_SIM_CELLS)) +test=$(3) +period_ns=$(FAST_PERIOD) > $(2) 2>&1

# Poppy exits 0 on a failing bench, so the verdict is read from the log
fast_verdict = grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

# One run of the patched copy
FAST_BENCH_DIR ?= build/fast_bench
FAST_BENCH_TEST ?= lock_loss

.PHONY: fast-bench

fast-bench: $(FAST_SRC)/design.json
	@mkdir -p $(FAST_BENCH_DIR)
	@echo "fast-bench: $(FAST_BENCH_TEST) on $(FAST_SRC) at $(FAST_PERIOD) ns"
	@$(call fast_poppy,$(FAST_SRC),$(FAST_BENCH_DIR)/$(FAST_BENCH_TEST).log,$(FAST_BENCH_TEST)); status=$$?; \
	  $(call fast_verdict,$(FAST_BENCH_DIR)/$(FAST_BENCH_TEST).log) && test $$status -eq 0 || \
	  { echo "fast-bench: failed, see $(FAST_BENCH_DIR)/$(FAST_BENCH_TEST).log"; exit 1; }

# Takes of each write window at the full take rate of errors. The bench sees only the ports, so
# a probe bound into the windows counts them, and every window must take a word in at least 95%
# of the cycles in which it may.
FAST_PROBE_DIR ?= build/fast_take_probe
FAST_PROBE = tests/probes/window_take_probe.sv

.PHONY: fast-take-probe

fast-take-probe: $(FAST_SRC)/design.json $(FAST_PROBE)
	@mkdir -p $(FAST_PROBE_DIR)
	@echo "fast-take-probe: errors on $(FAST_SRC) at $(FAST_PERIOD) ns"
	@$(call fast_poppy,$(FAST_SRC),$(FAST_PROBE_DIR)/errors.log,errors,$(FAST_PROBE)); \
	  failed=""; \
	  $(call fast_verdict,$(FAST_PROBE_DIR)/errors.log) || failed="$$failed bench"; \
	  grep '^probe: port [0-3] took' $(FAST_PROBE_DIR)/errors.log; \
	  test "$$(grep -c '^probe: port [0-3] took' $(FAST_PROBE_DIR)/errors.log)" -eq 4 || failed="$$failed count"; \
	  ! grep '^probe: port [0-3] FAIL' $(FAST_PROBE_DIR)/errors.log || failed="$$failed takes"; \
	  if [ -n "$$failed" ]; then echo "fast-take-probe: failed:$$failed, see $(FAST_PROBE_DIR)/errors.log"; exit 1; fi

# A bad case passes only when its run ends in BENCH FAIL with its own check among the failures
FAST_CASES_DIR ?= build/fast_bench_cases
FAST_CASES = $(basename $(notdir $(wildcard tests/cases/fast/*.patch)))

FAST_CASE_TEST_skew_limit_400 = lock_loss
FAST_CASE_FAILURE_skew_limit_400 = ] FAIL no alignment within [0-9]* ns with port 3 350 ns behind port 0
FAST_CASE_TEST_reader_drop = skew_fast
FAST_CASE_FAILURE_reader_drop = ] FAIL [0-9]* blocks lost
FAST_CASE_TEST_word_drop = skew_fast
FAST_CASE_FAILURE_word_drop = ] FAIL output rate [0-9.]* words per ns

.PHONY: fast-bench-cases $(addprefix fast-bench-case-,$(FAST_CASES))

fast-bench-cases: $(addprefix fast-bench-case-,$(FAST_CASES))
	@test -n "$(FAST_CASES)" || { echo "fast-bench-cases: no case in tests/cases/fast"; exit 1; }

define fast_case_rules
fast-bench-case-$(1): $(FAST_SRC)/design.json tests/cases/fast/$(1).patch
	@test -n "$(FAST_CASE_TEST_$(1))" -a -n "$(FAST_CASE_FAILURE_$(1))" || \
	  { echo "$(1): no run or failure named for the case"; exit 1; }
	@rm -rf $(FAST_CASES_DIR)/$(1)
	@mkdir -p $(FAST_CASES_DIR)/$(1)
	@cp -r $(FAST_SRC) $(FAST_CASES_DIR)/$(1)/src
	@patch -p1 -s -d $(FAST_CASES_DIR)/$(1)/src < tests/cases/fast/$(1).patch
	@echo "fast-bench-cases: $(FAST_CASE_TEST_$(1)) on $(1)"
	@$(call fast_poppy,$(FAST_CASES_DIR)/$(1)/src,$(FAST_CASES_DIR)/$(1)/$(FAST_CASE_TEST_$(1)).log,$(FAST_CASE_TEST_$(1))); \
	  grep -q '^BENCH FAIL' $(FAST_CASES_DIR)/$(1)/$(FAST_CASE_TEST_$(1)).log && \
	  grep -m 1 '$(FAST_CASE_FAILURE_$(1))' $(FAST_CASES_DIR)/$(1)/$(FAST_CASE_TEST_$(1)).log || \
	  { echo "$(1): the expected failure is missing, see $(FAST_CASES_DIR)/$(1)/$(FAST_CASE_TEST_$(1)).log"; exit 1; }
endef
$(foreach case,$(FAST_CASES),$(eval $(call fast_case_rules,$(case))))

# The take probe must fail on a copy whose room leaves out the entries that the offers write
# before the pair is staged
FAST_PROBE_CASE ?= tests/cases/fast_probe/room_old.patch

.PHONY: fast-take-probe-case

fast-take-probe-case: $(FAST_SRC)/design.json $(FAST_PROBE) $(FAST_PROBE_CASE)
	@rm -rf $(FAST_CASES_DIR)/room_old
	@mkdir -p $(FAST_CASES_DIR)/room_old
	@cp -r $(FAST_SRC) $(FAST_CASES_DIR)/room_old/src
	@patch -p1 -s -d $(FAST_CASES_DIR)/room_old/src < $(FAST_PROBE_CASE)
	@! $(MAKE) --no-print-directory -f tools/fast_bench.mk fast-take-probe FAST_SRC=$(FAST_CASES_DIR)/room_old/src \
	  FAST_PROBE_DIR=$(FAST_CASES_DIR)/room_old > $(FAST_CASES_DIR)/room_old/probe.log 2>&1
	@grep '^probe: port [0-3] took' $(FAST_CASES_DIR)/room_old/errors.log
	@grep -q '^probe: port [0-3] FAIL, below 95%' $(FAST_CASES_DIR)/room_old/errors.log || \
	  { echo "fast-take-probe-case: the probe did not fail on room_old"; exit 1; }
	@echo "fast-take-probe-case: the probe failed on room_old, as it must"
