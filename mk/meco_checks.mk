# The checks that tell used spare cells from free ones, and their bad inputs

.PHONY: $(MECO_LEVEL)-spares meco-checks-cases meco-spare-cases

# Every register of the top's own logic has a free cell of each spare type within 30 um
$(MECO_LEVEL)-spares:
	$(PYTHON) scripts/spare_report.py $(MECO_DIR)/final.def --radius 30 > $(MECO_DIR)/spares.log; \
	  status=$$?; cat $(MECO_DIR)/spares.log; exit $$status

# Bad inputs
# They are planted in copies of the signed-off top. The flop names are given without the escape
# and the suffix that synthesis adds.
MECO_CASE_TOP ?= $(MECO_LEVEL)
MECO_CASE_NETLIST = $(BUILD)/signoff/$(MECO_CASE_TOP)/layout/final.v
MECO_CASE_PORT = $(BUILD)/signoff/gbx_port/layout/final.v
MECO_CASES_DIR = $(BUILD)/checks/cases/meco
SCAN_CASE_FLOP ?= u_regs.alarm_reg[1]
SCAN_CASE_TIE ?= spare0_low
SPARE_CASE_FLOP ?= spare12_flop
XPROP_CASE_FLOP ?= u_regs.alarm_reg[0]

# $(1) flop, $(2) pin, $(3) new net, $(4) output netlist
set_flop_pin = FLOP="$(1)" NET="$(3)" perl -0777 -pe \
	's/(\s\\?\Q$$ENV{FLOP}\E(?:\$$\S*)?\s+\([^;]*?\.$(2)\()[^)]+\)/$${1}$$ENV{NET})/' \
	$(MECO_CASE_NETLIST) > $(4) && ! cmp -s $(MECO_CASE_NETLIST) $(4)
trace_chains = $(PYTHON) scripts/scan_chains.py --top $(1) --port $(MECO_CASE_PORT) \
	--out $(MECO_CASES_DIR)/$(2).svh > $(MECO_CASES_DIR)/$(2).log

meco-checks-cases:
	mkdir -p $(MECO_CASES_DIR)

# Scan chain trace
	$(call trace_chains,$(MECO_CASE_NETLIST),scan_good)
	$(call set_flop_pin,$(SCAN_CASE_FLOP),SE,$(SCAN_CASE_TIE),$(MECO_CASES_DIR)/scan_enable_tied.v)
	! $(call trace_chains,$(MECO_CASES_DIR)/scan_enable_tied.v,scan_enable_tied)
	grep -F 'FAIL $(SCAN_CASE_FLOP)' $(MECO_CASES_DIR)/scan_enable_tied.log | grep -q 'scan enable tied to $(SCAN_CASE_TIE)$$'
	$(call set_flop_pin,$(SPARE_CASE_FLOP),D,$(SPARE_CASE_FLOP)_data,$(MECO_CASES_DIR)/spare_flop_unchained.v)
	! $(call trace_chains,$(MECO_CASES_DIR)/spare_flop_unchained.v,spare_flop_unchained)
	grep -qx 'FAIL $(SPARE_CASE_FLOP): spare flop in use but in no chain' $(MECO_CASES_DIR)/spare_flop_unchained.log

# Free spare reach
	$(MAKE) --no-print-directory meco-spare-cases

# Four-state reset read
	$(call set_flop_pin,$(XPROP_CASE_FLOP),D,1'bx,$(MECO_CASES_DIR)/alarm_unknown.v)
	! $(MAKE) --no-print-directory -f tools/checks.mk xprop CHECK_TOP=$(MECO_CASE_TOP) SIM_DIR=$(MECO_CASES_DIR)/xprop \
	  SIM_TOP=$(MECO_CASES_DIR)/alarm_unknown.v > $(MECO_CASES_DIR)/xprop.log 2>&1
	tail -n 1 $(MECO_CASES_DIR)/xprop/xprop.log | grep -q '^XPROP FAIL, unknown read of .*ALARM (0x018)'

	@grep -h '^FAIL\|^XPROP FAIL' $(MECO_CASES_DIR)/scan_enable_tied.log $(MECO_CASES_DIR)/spare_flop_unchained.log \
	  $(MECO_CASES_DIR)/spares_used_near.log $(MECO_CASES_DIR)/xprop/xprop.log
	@echo "the scan trace, the spare reach and the four-state check failed on their bad inputs"

# The free spare reach must refuse a register whose only near cell of a type is used
meco-spare-cases:
	mkdir -p $(MECO_CASES_DIR)
	$(PYTHON) scripts/spare_report.py tests/cases/spares/good.def --radius 30 > $(MECO_CASES_DIR)/spares_good.log
	! $(PYTHON) scripts/spare_report.py tests/cases/spares/used_near.def --radius 30 > $(MECO_CASES_DIR)/spares_used_near.log
	grep -qx 'used spare0_nand2x2 (NAND2x2)' $(MECO_CASES_DIR)/spares_used_near.log
	test "$$(grep -c '^FAIL' $(MECO_CASES_DIR)/spares_used_near.log)" -eq 1
	grep -q '^FAIL u_core.near_reg: nearest free NAND2x2' $(MECO_CASES_DIR)/spares_used_near.log
