# Register file testbench for ALARM on the patched copy of release 1.1, in Poppy and Verilator

ALARM_SRC ?= build/gbx_top_eco/src
ALARM_DIR ?= build/alarm_bench
ALARM_THREADS ?= 4
ALARM_FILES = $(ALARM_SRC)/rtl/synchronizer.sv $(ALARM_SRC)/rtl/gbx_regfile.sv $(ALARM_SRC)/tb/gbx_regfile_tb.sv

# Poppy exits 0 on a failing bench, so the verdict is read from the log
alarm_verdict = status=$$?; grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1) && test $$status -eq 0 || \
	  { echo "alarm bench: failed, see $(1)"; exit 1; }

.PHONY: alarm-bench alarm-bench-poppy alarm-bench-verilator

alarm-bench: alarm-bench-poppy alarm-bench-verilator

alarm-bench-poppy: $(ALARM_SRC)/design.json
	@mkdir -p $(ALARM_DIR)
	poppy sim --timescale 1ns/1ps --threads 1 --top gbx_regfile_tb $(ALARM_FILES) > $(ALARM_DIR)/poppy.log 2>&1; \
	  $(call alarm_verdict,$(ALARM_DIR)/poppy.log)

$(ALARM_DIR)/verilator/gbx_regfile_tb: $(ALARM_SRC)/design.json
	@mkdir -p $(ALARM_DIR)/verilator
	verilator --binary --timing --assert -j $(ALARM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module gbx_regfile_tb -Mdir $(ALARM_DIR)/verilator -o gbx_regfile_tb $(ALARM_FILES) \
	  > $(ALARM_DIR)/verilator_build.log 2>&1 || { tail -n 20 $(ALARM_DIR)/verilator_build.log; exit 1; }

alarm-bench-verilator: $(ALARM_DIR)/verilator/gbx_regfile_tb
	$< > $(ALARM_DIR)/verilator.log 2>&1; $(call alarm_verdict,$(ALARM_DIR)/verilator.log)
