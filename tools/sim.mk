# Bench runs: four-state in Poppy, two-state in Verilator as sign-off builds them
SIM_TESTS := traffic workload skew_fast skew_slow skew_split rx_reset core_reset apb_reset \
             calendar errors lock_loss clock_stop
TEST ?= traffic
SIM_DIR ?= build/sim
SIM_THREADS ?= 4

SIM_RTL ?= rtl/gbx_pkg.sv $(filter-out rtl/gbx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH ?= model/gbx_model_pkg.sv tb/gbx_bench_pkg.sv tb/gbx_tb.sv tb/models/fakeram7_256x34.sv
SIM_CELLS ?= $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group).v)
SIM_SOURCES := $(SIM_RTL) $(SIM_BENCH)
SIM_PLUSARGS = +test=$(TEST) +period_ns=1

# A run passes only when the simulator exits cleanly, with a line BENCH PASS and no BENCH FAIL.
# Verilator's --binary prints its own summary after the bench's last line.
sim_verdict = status=$$?; grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) && test $$status -eq 0 || \
	  { echo "$(TEST): failed, see $(1)"; exit 1; }

.PHONY: sim sim-all sim-verilator sim-verilator-all

sim: $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/poppy
	poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --top gbx_tb $(SIM_SOURCES) $(addprefix -v ,$(SIM_CELLS)) \
	  $(SIM_PLUSARGS) > $(SIM_DIR)/poppy/$(TEST).log 2>&1; $(call sim_verdict,$(SIM_DIR)/poppy/$(TEST).log)

sim-all:
	@for test in $(SIM_TESTS); do $(MAKE) --no-print-directory sim TEST=$$test || exit 1; done

$(SIM_DIR)/verilator/gbx_tb: $(SIM_SOURCES)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps --top-module gbx_tb -Mdir $(SIM_DIR)/verilator -o gbx_tb \
	  $(SIM_SOURCES) $(addprefix -v ,$(SIM_CELLS))

sim-verilator: $(SIM_DIR)/verilator/gbx_tb
	$(SIM_DIR)/verilator/gbx_tb $(SIM_PLUSARGS) > $(SIM_DIR)/verilator/$(TEST).log 2>&1; \
	  $(call sim_verdict,$(SIM_DIR)/verilator/$(TEST).log)

sim-verilator-all: $(SIM_DIR)/verilator/gbx_tb
	@for test in $(SIM_TESTS); do $(MAKE) --no-print-directory sim-verilator TEST=$$test || exit 1; done
