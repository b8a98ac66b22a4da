# The project's own checks beside sign-off, run with laypnr and Poppy

BUILD ?= build
PYTHON ?= python3
ifndef SS_LIBERTY
include tools/flow.mk
endif

# Top layout under check
# The released top keeps its logs in build/checks, any other layout in a folder of its own there.
CHECK_TOP ?= gbx_top
CHECKS_DIR = $(BUILD)/checks$(if $(filter-out gbx_top,$(CHECK_TOP)),/$(CHECK_TOP))
CHECK_STAGE ?= routed
# Constraints of the top's speed grade, one file a mode
CHECK_SDC_STEM ?= constraints/gbx_top
CORNERS ?= SS FF
LIBERTY_SS = $(SS_LIBERTY) $(SRAM_LIBERTY)
LIBERTY_FF = $(subst _SS_,_FF_,$(SS_LIBERTY)) $(SRAM_LIBERTY)

# Netlists and parasitics
# Routed levels are read as sign-off wrote and extracted them, else as the flow left them.
# Placed netlists are timed with ideal clocks and no parasitics.
routed = $(firstword $(wildcard $(BUILD)/signoff/$(1)/layout/final.v $(BUILD)/$(1)/final.v) $(BUILD)/signoff/$(1)/layout/final.v)
extracted = $(firstword $(wildcard $(BUILD)/signoff/$(1)/parasitics/$(2).spef $(BUILD)/$(1)/final.spef) $(BUILD)/signoff/$(1)/parasitics/$(2).spef)
ifeq ($(CHECK_STAGE),placed)
netlist = $(BUILD)/$(1)/placed.v
CHECK_PARASITICS = none
CHECK_CLOCKS = ideal
else
netlist = $(call routed,$(1))
CHECK_PARASITICS = spef
CHECK_CLOCKS = propagated
endif

# A check passes only when its tool exits cleanly and the last line says PASS
# $(1) log, $(2) name of the check as its last line gives it
verdict = status=$$?; tail -n 1 $(1) | grep -qx '$(2) PASS.*' && test $$status -eq 0 || \
	{ grep '^FAIL\|rror' $(1) | head -20; echo "$(2): failed, see $(1)"; exit 1; }

# One timing session
# $(1) script, $(2) mode, $(3) corner, $(4) log, $(5) netlists, SDC and clocks as variables
timing_session = CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBERTY="$(LIBERTY_$(3))" $(5) \
	$(PNR_TOOL) -threads $(THREADS) -exit scripts/$(1).tcl > $(4) 2>&1

design_inputs = CHECK_TOP_NETLIST=$(call netlist,$(CHECK_TOP)) CHECK_PORT_NETLIST=$(call netlist,gbx_port) \
	CHECK_TOP_SPEF=$(call extracted,$(CHECK_TOP),$(1)) CHECK_PORT_SPEF=$(call extracted,gbx_port,$(1)) \
	CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_SDC=$(CHECK_SDC_STEM).$(2).sdc

.PHONY: checks flat-timing clock-report gray-report test-clock-gap slvt-share scan-shift xprop checks-cases \
	sim-netlists bank-enable-slack new-paths flat-timing-one clock-report-one gray-report-one test-clock-gap-one

checks: flat-timing clock-report gray-report test-clock-gap slvt-share scan-shift xprop

flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for mode in func shift; do for corner in $(CORNERS); do \
	  $(MAKE) --no-print-directory -f tools/checks.mk flat-timing-one MODE=$$mode CORNER=$$corner \
	    LOG=$(CHECKS_DIR)/flat_timing.$$mode.$$corner.log || failed=1; \
	done; done; test $$failed -eq 0

flat-timing-one:
	@$(call timing_session,flat_timing,$(MODE),$(CORNER),$(LOG),$(call design_inputs,$(CORNER),$(MODE)) CHECK_CLOCKS=$(CHECK_CLOCKS)); \
	  $(call verdict,$(LOG),FLAT TIMING)
	@tail -n 1 $(LOG)

# The trees are judged on propagated clocks even on placed netlists, so those fail
clock-report:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for corner in $(CORNERS); do \
	  $(MAKE) --no-print-directory -f tools/checks.mk clock-report-one CORNER=$$corner \
	    LOG=$(CHECKS_DIR)/clock_report.$$corner.log || failed=1; \
	done; test $$failed -eq 0

clock-report-one:
	@$(call timing_session,clock_report,func,$(CORNER),$(LOG),$(call design_inputs,$(CORNER),func) CHECK_CLOCKS=propagated); \
	  $(call verdict,$(LOG),CLOCK TREES)
	@tail -n 1 $(LOG)

gray-report:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for corner in $(CORNERS); do \
	  $(MAKE) --no-print-directory -f tools/checks.mk gray-report-one CORNER=$$corner \
	    LOG=$(CHECKS_DIR)/gray_report.$$corner.log || failed=1; \
	done; test $$failed -eq 0

gray-report-one:
	@$(call timing_session,gray_report,func,$(CORNER),$(LOG),$(call design_inputs,$(CORNER),func) CHECK_CLOCKS=$(CHECK_CLOCKS)); \
	  $(call verdict,$(LOG),GRAY POINTERS)
	@sed -n '/^bus /,/^buses:/p' $(LOG)

# Test clock gap at the partition pins
# The top is timed with the partition's views, so that the arrivals are taken at its pins on
# the top's extraction.
PORT_VIEW_SS = slow
PORT_VIEW_FF = fast
gap_inputs = CHECK_TOP_NETLIST=$(call netlist,$(CHECK_TOP)) CHECK_TOP_SPEF=$(call extracted,$(CHECK_TOP),$(1)) \
	CHECK_PORT_VIEW=$(BUILD)/gbx_port/gbx_port_$(PORT_VIEW_$(1)).lib CHECK_PARASITICS=$(CHECK_PARASITICS) \
	CHECK_SDC=$(CHECK_SDC_STEM).shift.sdc

test-clock-gap:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for corner in $(CORNERS); do \
	  $(MAKE) --no-print-directory -f tools/checks.mk test-clock-gap-one CORNER=$$corner \
	    LOG=$(CHECKS_DIR)/test_clock_gap.$$corner.log || failed=1; \
	done; test $$failed -eq 0

test-clock-gap-one:
	@$(call timing_session,test_clock_gap,shift,$(CORNER),$(LOG),$(call gap_inputs,$(CORNER))); \
	  $(call verdict,$(LOG),TEST CLOCK GAP)
	@sed -n '/^partition /,/^$$/p' $(LOG); tail -n 1 $(LOG)

# Setup slack at each bank's macro enable pins, which decides the clock gates' enable
# The paths that release 1.3's change made, in both modes at SS, TT and FF
LIBERTY_TT = $(subst _SS_,_TT_,$(SS_LIBERTY)) $(SRAM_LIBERTY)
CHECK_PATH_PINS ?= $(BUILD)/gbx_top_meco/endpoints.txt
new-paths:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for mode in func shift; do for corner in SS TT FF; do \
	  log=$(CHECKS_DIR)/new_paths.$$mode.$$corner.log; \
	  case $$corner in SS) liberty="$(LIBERTY_SS)";; TT) liberty="$(LIBERTY_TT)";; FF) liberty="$(LIBERTY_FF)";; esac; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBERTY="$$liberty" CHECK_PATH_PINS=$(CHECK_PATH_PINS) \
	    CHECK_TOP_NETLIST=$(call netlist,$(CHECK_TOP)) CHECK_PORT_NETLIST=$(call netlist,gbx_port) \
	    CHECK_TOP_SPEF=$(call extracted,$(CHECK_TOP),$$corner) CHECK_PORT_SPEF=$(call extracted,gbx_port,$$corner) \
	    CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_SDC=$(CHECK_SDC_STEM).$$mode.sdc CHECK_CLOCKS=propagated \
	    $(PNR_TOOL) -threads $(THREADS) -exit scripts/meco_paths.tcl > $$log 2>&1; status=$$?; \
	  echo "$$mode $$corner: $$(grep '^worst of' $$log)"; \
	  tail -n 1 $$log | grep -qx 'NEW PATHS PASS' && test $$status -eq 0 || { grep -h 'rror' $$log | head -5; failed=1; }; \
	done; done; test $$failed -eq 0 && echo "NEW PATHS PASS" || { echo "NEW PATHS FAIL"; exit 1; }

bank-enable-slack:
	@mkdir -p $(CHECKS_DIR)
	@$(call timing_session,bank_enable_slack,func,SS,$(CHECKS_DIR)/bank_enable_slack.SS.log,$(call design_inputs,SS,func) CHECK_CLOCKS=propagated); \
	  $(call verdict,$(CHECKS_DIR)/bank_enable_slack.SS.log,BANK ENABLE SLACK)
	@sed -n '/^bank /,/^BANK/p' $(CHECKS_DIR)/bank_enable_slack.SS.log

slvt-share:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/slvt_share.py --level gbx_port $(call netlist,gbx_port) 4 --level gbx_top $(call netlist,$(CHECK_TOP)) 1 \
	  > $(CHECKS_DIR)/slvt_share.log 2>&1; $(call verdict,$(CHECKS_DIR)/slvt_share.log,SLVT SHARE)
	@cat $(CHECKS_DIR)/slvt_share.log

# Netlist simulation
# The kit's models exist in RVT only and have no delays, so the netlists are copied with every
# cell as its RVT twin, and the flop models get 50 ps from clock to output. Without it a flop
# behind a deeper clock branch takes its neighbour's new value in the same time step.
SIM_MODELS = $(FLOW_HOME)/platforms/asap7/verilog
SIM_CELL_FILES = $(CHECKS_DIR)/cells/seq_delayed.v $(foreach group,AO INVBUF OA SIMPLE,$(SIM_MODELS)/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	$(SIM_MODELS)/stdcell/empty.v $(SIM_MODELS)/fakeram7_256x34.v
SIM_TOP ?= $(call netlist,$(CHECK_TOP))
SIM_PORT ?= $(call netlist,gbx_port)
SIM_DIR ?= $(CHECKS_DIR)/sim

$(CHECKS_DIR)/cells/seq_delayed.v: $(SIM_MODELS)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(dir $@)
	sed -E 's/^(\s*)buf \((QN?), /\1buf #0.05 (\2, /' $< > $@
	grep -q 'buf #0.05 (QN' $@

sim-netlists: $(CHECKS_DIR)/cells/seq_delayed.v
	mkdir -p $(SIM_DIR)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SIM_TOP) > $(SIM_DIR)/gbx_top.v
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(SIM_PORT) > $(SIM_DIR)/gbx_port.v

# The tops with bank clock gates (releases 1.2 to 1.4) have their latches checked as well, and
# the 1.2 GHz grade runs at its own core period
SIM_DEFINES = $(if $(filter gbx_top_lp gbx_top_meco gbx_top_fast,$(CHECK_TOP)),-DBANK_CLOCK_GATES) \
	$(if $(filter gbx_top_fast,$(CHECK_TOP)),-DCORE_HALF_PERIOD=0.4165)
poppy_run = poppy sim --timescale 1ns/1ps --threads $(THREADS) --top $(1) $(SIM_DEFINES) -I scripts -I $(SIM_DIR) scripts/$(1).sv \
	$(SIM_DIR)/gbx_top.v $(SIM_DIR)/gbx_port.v $(foreach file,$(SIM_CELL_FILES),-v $(file)) -nospecify

scan-shift: sim-netlists
	$(PYTHON) scripts/scan_chains.py --top $(SIM_DIR)/gbx_top.v --port $(SIM_DIR)/gbx_port.v \
	  --out $(SIM_DIR)/scan_chains.svh > $(SIM_DIR)/scan_chains.log 2>&1 || { cat $(SIM_DIR)/scan_chains.log; exit 1; }
	$(call poppy_run,scan_shift_tb) > $(SIM_DIR)/scan_shift.log 2>&1; $(call verdict,$(SIM_DIR)/scan_shift.log,SCAN SHIFT)
	@grep '^chain' $(SIM_DIR)/scan_shift.log; tail -n 1 $(SIM_DIR)/scan_shift.log

xprop: sim-netlists
	$(call poppy_run,xprop_tb) > $(SIM_DIR)/xprop.log 2>&1; $(call verdict,$(SIM_DIR)/xprop.log,XPROP)
	@tail -n 2 $(SIM_DIR)/xprop.log

# Bad inputs
# Each check must fail on its case. The timing cases are a small top and partition whose
# partition registers sit behind a ten-buffer clock branch and whose Gray bit 1 is ten
# buffers late. The scan and reset cases are planted in copies of the placed netlists: a
# scan flop whose scan enable is tied low, a scan flop whose scan input is tied low (the
# chain tracer must find the link cut), and an output valid flop that loads its own output.
CASES = tests/cases/checks
CASES_DIR = $(CHECKS_DIR)/cases
case_inputs = CHECK_TOP_NETLIST=$(CASES)/timing_top.v CHECK_PORT_NETLIST=$(CASES)/timing_port_$(1).v \
	CHECK_SDC=$(CASES)/timing.sdc CHECK_PARASITICS=none CHECK_CLOCKS=propagated
expect_pass = $(call timing_session,$(1),func,SS,$(CASES_DIR)/$(1).$(2).log,$(call case_inputs,$(2))); \
	$(call verdict,$(CASES_DIR)/$(1).$(2).log,$(3))
expect_fail = ! $(call timing_session,$(1),func,SS,$(CASES_DIR)/$(1).$(2).log,$(call case_inputs,$(2))) && \
	grep -q '^FAIL .*$(4)' $(CASES_DIR)/$(1).$(2).log && tail -n 1 $(CASES_DIR)/$(1).$(2).log | grep -q '^$(3) FAIL'

checks-cases: $(CHECKS_DIR)/cells/seq_delayed.v
	mkdir -p $(CASES_DIR)
	$(call expect_pass,flat_timing,good,FLAT TIMING)
	$(call expect_fail,flat_timing,late,FLAT TIMING,port registers)
	$(call expect_pass,clock_report,good,CLOCK TREES)
	$(call expect_fail,clock_report,late,CLOCK TREES,core_clk skew)
	$(call expect_pass,gray_report,good,GRAY POINTERS)
	$(call expect_fail,gray_report,late,GRAY POINTERS,write_gray: spread)
	! CHECK_PARASITICS=spef CHECK_TOP_SPEF=$(CASES)/timing_top.spef CHECK_PORT_SPEF=$(CASES)/timing_port.spef \
	  $(call timing_session,flat_timing,func,SS,$(CASES_DIR)/partial_spef.log,$(call case_inputs,good) CHECK_PARASITICS=spef)
	grep -q 'parasitics do not cover' $(CASES_DIR)/partial_spef.log
	! $(PYTHON) scripts/slvt_share.py --level gbx_port $(CASES)/slvt_over.v 1 > $(CASES_DIR)/slvt_share.log
	grep -q '^FAIL gbx_port: SLVT' $(CASES_DIR)/slvt_share.log
	perl -0777 -pe 's/(\\u_eb\.write_gray\[0\]\$$\S*\s+\([^;]*?\.SE\()[^)]+\)/$${1}1'"'"'b0)/' \
	  $(BUILD)/gbx_port/placed.v > $(CASES_DIR)/port_scan_enable_low.v
	! cmp -s $(BUILD)/gbx_port/placed.v $(CASES_DIR)/port_scan_enable_low.v
	! $(MAKE) --no-print-directory -f tools/checks.mk scan-shift CHECK_STAGE=placed SIM_DIR=$(CASES_DIR)/scan \
	  SIM_PORT=$(CASES_DIR)/port_scan_enable_low.v > $(CASES_DIR)/scan_shift.log 2>&1
	grep -q '^SCAN SHIFT FAIL' $(CASES_DIR)/scan/scan_shift.log
	perl -0777 -pe 's/(\\u_eb\.write_gray\[0\]\$$\S*\s+\([^;]*?\.SI\()[^)]+\)/$${1}1'"'"'b0)/' \
	  $(BUILD)/gbx_port/placed.v > $(CASES_DIR)/port_scan_link_cut.v
	! cmp -s $(BUILD)/gbx_port/placed.v $(CASES_DIR)/port_scan_link_cut.v
	! $(PYTHON) scripts/scan_chains.py --top $(BUILD)/gbx_top/placed.v --port $(CASES_DIR)/port_scan_link_cut.v \
	  --out $(CASES_DIR)/scan_link_cut.svh > $(CASES_DIR)/scan_link_cut.log
	grep -q '^FAIL .* reaches 0 scan stages' $(CASES_DIR)/scan_link_cut.log
	perl -0777 -pe 's/(\\u_core\.u_reader\.out0_valid\$$\S*\s+\([^;]*?\.QN\(([^)]+)\)[^;]*?\.D\()[^)]+\)/$${1}$${2})/' \
	  $(BUILD)/gbx_top/placed.v > $(CASES_DIR)/top_valid_unreset.v
	! cmp -s $(BUILD)/gbx_top/placed.v $(CASES_DIR)/top_valid_unreset.v
	! $(MAKE) --no-print-directory -f tools/checks.mk xprop CHECK_STAGE=placed SIM_DIR=$(CASES_DIR)/xprop \
	  SIM_TOP=$(CASES_DIR)/top_valid_unreset.v > $(CASES_DIR)/xprop.log 2>&1
	grep -q '^XPROP FAIL' $(CASES_DIR)/xprop/xprop.log
	@echo "every check failed on its bad input"

# The Gray pointer document must refuse a cut log and a missing one
.PHONY: gray-doc-cases
checks-cases: gray-doc-cases
gray_doc = $(PYTHON) scripts/gray_pointer_doc.py --commit cases --out $(CASES_DIR)/gray_pointers.rst

gray-doc-cases:
	mkdir -p $(CASES_DIR)
	$(gray_doc) --log SS=$(CASES)/gray_report.SS.log --log FF=$(CASES)/gray_report.FF.log
	! $(gray_doc) --log SS=$(CASES)/gray_report_cut.SS.log --log FF=$(CASES)/gray_report.FF.log \
	  2> $(CASES_DIR)/gray_doc_cut.log
	grep -q 'cannot parse bus line' $(CASES_DIR)/gray_doc_cut.log
	! $(gray_doc) --log SS=$(CASES)/gray_report.SS.log --log FF=$(CASES_DIR)/no_such.FF.log \
	  2> $(CASES_DIR)/gray_doc_missing.log
	grep -q 'FF: no log' $(CASES_DIR)/gray_doc_missing.log
	@echo "the Gray pointer document refused a cut log and a missing one"

# The test clock gap check must fail on a small top whose u_port1 rx clock runs six buffers
# behind its core clock and whose u_port2 rx clock pin never sees the test clock, and must not
# blame u_port0, which is fed as the layout does. It must also fail on partial parasitics and
# on a missing view.
.PHONY: test-clock-gap-cases
checks-cases: test-clock-gap-cases
gap_case = CHECK_TOP_NETLIST=$(CASES)/gap_top.v CHECK_PORT_VIEW=$(CASES)/gap_port.lib CHECK_SDC=$(CASES)/gap.sdc \
	CHECK_PARASITICS=none
gap_log = $(CASES_DIR)/test_clock_gap$(1).log

test-clock-gap-cases:
	mkdir -p $(CASES_DIR)
	! $(call timing_session,test_clock_gap,shift,SS,$(call gap_log),$(gap_case))
	grep -q '^FAIL u_port1: test clock gap +[0-9.]* ps, over 40 ps' $(call gap_log)
	grep -q '^FAIL u_port2: no test_clk arrival at rx_clk' $(call gap_log)
	! grep -q '^FAIL u_port0' $(call gap_log)
	tail -n 1 $(call gap_log) | grep -q '^TEST CLOCK GAP FAIL'
	! $(call timing_session,test_clock_gap,shift,SS,$(call gap_log,_partial_spef),$(gap_case) \
	  CHECK_PARASITICS=spef CHECK_TOP_SPEF=$(CASES)/gap_top.spef)
	grep -q 'parasitics do not cover' $(call gap_log,_partial_spef)
	! $(call timing_session,test_clock_gap,shift,SS,$(call gap_log,_no_view),$(gap_case) \
	  CHECK_PORT_VIEW=$(CASES_DIR)/no_such_view.lib)
	grep -q 'missing input .*no_such_view.lib' $(call gap_log,_no_view)
	@sed -n '/^partition /,$$p' $(call gap_log)
	@echo "the test clock gap check failed on its bad inputs"

# Worst path into every endpoint at or below MEASURE_SLACK ps, for sorting into classes
# (scripts/path_classes.py): each scope in each mode and corner, the scope being the top and
# partitions linked (flat), the top alone on the partition's views (top) or the partition alone
# (port). The SDC of each scope and mode is MEASURE_SDC_<scope>_<mode>.
MEASURE_DIR ?= $(BUILD)/measure
MEASURE_SLACK ?= 0
MEASURE_SDC_flat_func ?= constraints/gbx_top.func.sdc
MEASURE_SDC_flat_shift ?= constraints/gbx_top.shift.sdc
MEASURE_SDC_top_func ?= $(MEASURE_SDC_flat_func)
MEASURE_SDC_top_shift ?= $(MEASURE_SDC_flat_shift)
MEASURE_SDC_port_func ?= constraints/gbx_port.func.sdc
MEASURE_SDC_port_shift ?= constraints/gbx_port.shift.sdc
MEASURE_SCOPES ?= flat top port
MEASURE_LOGS = $(foreach scope,$(MEASURE_SCOPES),$(foreach mode,func shift,$(foreach corner,SS TT FF,$(MEASURE_DIR)/$(scope).$(mode).$(corner).log)))
PORT_VIEW_TT = typical
measure_inputs = CHECK_TOP_NETLIST=$(call netlist,$(CHECK_TOP)) CHECK_PORT_NETLIST=$(call netlist,gbx_port) \
	CHECK_TOP_SPEF=$(call extracted,$(CHECK_TOP),$(2)) CHECK_PORT_SPEF=$(call extracted,gbx_port,$(2)) \
	CHECK_PORT_VIEW=$(BUILD)/gbx_port/gbx_port_$(PORT_VIEW_$(2)).lib CHECK_PARASITICS=spef CHECK_CLOCKS=propagated \
	CHECK_SCOPE=$(1) CHECK_SDC=$(MEASURE_SDC_$(1)_$(3)) CHECK_SLACK_MAX=$(MEASURE_SLACK)

.PHONY: timing-endpoints
timing-endpoints: $(MEASURE_LOGS)
	@grep -H '^setup:\|^hold:' $(MEASURE_LOGS)

# $(1) scope, $(2) mode, $(3) corner
define measure_rule
$(MEASURE_DIR)/$(1).$(2).$(3).log:
	@mkdir -p $(MEASURE_DIR)
	@$(call timing_session,timing_endpoints,$(2),$(3),$$@.tmp,$(call measure_inputs,$(1),$(3),$(2))); \
	  status=$$$$?; tail -n 1 $$@.tmp | grep -q '^TIMING ENDPOINTS DONE' && test $$$$status -eq 0 || \
	  { grep 'rror' $$@.tmp | head -5; echo "$$@: failed"; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach scope,$(MEASURE_SCOPES),$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call measure_rule,$(scope),$(mode),$(corner))))))

# Worst setup path through each core_clk pin of each partition, flat at SS in func, with the
# data delay on each side of the pin, from which the boundary split is set
.PHONY: boundary-paths
boundary-paths:
	@mkdir -p $(MEASURE_DIR)
	@for partition in u_port0 u_port1 u_port2 u_port3; do \
	  log=$(MEASURE_DIR)/boundary.func.SS.$$partition.log; \
	  CHECK_PARTITION=$$partition $(call timing_session,boundary_paths,func,SS,$$log,$(call measure_inputs,flat,SS,func)); \
	  status=$$?; tail -n 1 $$log | grep -q '^BOUNDARY PATHS DONE' && test $$status -eq 0 || \
	    { grep 'rror' $$log | head -5; echo "$$log: failed"; exit 1; }; \
	done

