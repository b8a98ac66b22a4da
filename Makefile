# Verbena-GBX build: synthesis, layout and checks for the port partition and the top

BUILD  = build
LEVELS = gbx_port gbx_top
PYTHON ?= python3

RTL_FILES = rtl/gbx_pkg.sv $(filter-out rtl/gbx_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# From release 1.5 the partition is built from the 1.0 GHz top's patched copy, which carries
# the fixes in fix/ after every release's patches (mk/meco.mk)
MECO_SRC = $(BUILD)/gbx_top_meco/src
PORT_RTL_FILES = $(patsubst rtl/%,$(MECO_SRC)/rtl/%,$(RTL_FILES))

SDC_gbx_port ?= constraints/gbx_port.func.sdc
SDC_gbx_top  ?= constraints/gbx_top.func.sdc

KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
LEFS_gbx_port = $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LEFS_gbx_top  = $(LEFS_gbx_port) $(KIT_LEF)/fakeram7_256x34.lef $(BUILD)/gbx_port/gbx_port.lef

.PHONY: all synth floorplan place route images check model ci signoff
all: place

include tools/flow.mk

$(eval $(call synth_rules,gbx_port,,,,$(PORT_RTL_FILES)))
$(eval $(call synth_rules,gbx_top,$(BUILD)/gbx_port/gbx_port_slow.lib,gbx_port))
$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call pnr_rules,$(level))))

# The top is built against the routed partition's views, written again whenever the partition is
PORT_VIEWS = $(foreach corner,slow typical fast,$(BUILD)/gbx_port/gbx_port_$(corner).lib) $(BUILD)/gbx_port/gbx_port.lef
$(PORT_VIEWS) &: $(call ORFS_RESULTS,gbx_port)/6_final.odb
	$(MAKE) gbx_port-views
$(call ORFS_RESULTS,gbx_port)/6_final.odb:
	$(MAKE) gbx_port-final
gbx_top-floorplan: $(PORT_VIEWS)

synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
route: gbx_port-views gbx_top-views

# Release 1.1, a functional ECO on the released top
include mk/eco.mk


# Floorplan and scan targets on the placed design
define check_rules
.PHONY: $(1)-check $(1)-image $(1)-final-image $(1)-doc-image $(1)-floorplan-image
$(1)-check: $(1)-place
	$(PYTHON) scripts/check_floorplan.py $(or $(CHECK_AS_$(1)),$(1)) --floorplan $(BUILD)/$(1)/floorplan.def \
	  --placed $(BUILD)/$(1)/placed.def --config flow/$(or $(CHECK_AS_$(1)),$(1))/config.mk \
	  $(if $(filter gbx_top%,$(1)),--lef $(BUILD)/gbx_port/gbx_port.lef) \
	  $(if $(CHECK_UTILIZATION_$(1)),--utilization $(CHECK_UTILIZATION_$(1)))

$(1)-image: $(1)-place
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEFS_$(1))" IMAGE_DEF=$(BUILD)/$(1)/placed.def \
	  IMAGE_FILE=$(BUILD)/$(1)/placed.png IMAGE_RESOLUTION=0.05 \
	  openroad -exit flow/common/save_image.tcl > $(BUILD)/$(1)/image.log 2>&1

$(1)-final-image:
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEFS_$(1))" IMAGE_DEF=$(BUILD)/$(1)/final.def \
	  IMAGE_FILE=$(BUILD)/$(1)/final.png IMAGE_RESOLUTION=0.05 \
	  openroad -exit flow/common/save_image.tcl > $(BUILD)/$(1)/final_image.log 2>&1

# The small pictures in doc/images, about 750 pixels wide
$(1)-doc-image:
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEFS_$(1))" IMAGE_DEF=$(BUILD)/$(1)/final.def \
	  IMAGE_FILE=doc/images/$(1).png IMAGE_RESOLUTION=$(DOC_IMAGE_RESOLUTION_$(1)) \
	  openroad -exit flow/common/save_image.tcl > $(BUILD)/$(1)/doc_image.log 2>&1

# The README's floorplan picture, from the placed design, so that no routing hides the
# partitions, SRAM columns, channels and keep-out
$(1)-floorplan-image: $(1)-place
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEFS_$(1))" IMAGE_DEF=$(BUILD)/$(1)/placed.def \
	  IMAGE_FILE=doc/images/$(1)_floorplan.png IMAGE_RESOLUTION=$(DOC_IMAGE_RESOLUTION_$(1)) \
	  openroad -exit flow/common/save_image.tcl > $(BUILD)/$(1)/floorplan_image.log 2>&1
endef
DOC_IMAGE_RESOLUTION_gbx_port = 0.15
DOC_IMAGE_RESOLUTION_gbx_top  = 0.3
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# Release 1.2, bank clock gates and spares on a top built again
include mk/lp.mk

# Release 1.5 at 1.0 GHz: release 1.3's function with the partition fixes, built again
include mk/meco.mk

# Release 1.5 at the 1.2 GHz grade
include mk/fast.mk

# The floorplan check must refuse a pin on the wrong side
.PHONY: check-cases
check-cases:
	$(PYTHON) scripts/check_floorplan.py gbx_port --placed tests/cases/floorplan/gbx_port_pins_good.def \
	  --config flow/gbx_port/config.mk --checks pins
	! $(PYTHON) scripts/check_floorplan.py gbx_port --placed tests/cases/floorplan/gbx_port_pcs_valid_east.def \
	  --config flow/gbx_port/config.mk --checks pins

check: check-cases $(foreach level,$(LEVELS),$(level)-check)
images: $(foreach level,$(LEVELS),$(level)-image)

model:
	$(MAKE) -C model

ifneq ($(wildcard mk/ci.mk),)
include mk/ci.mk
else
ci: check-cases gbx_port-check
endif

# Sign-off of release 1.5, built from the netlists up
# The partition is routed and its views written, then both tops are laid out on them side by
# side, each on threads of its own: the 1.0 GHz top (gbx_top_meco) and the 1.2 GHz top
# (gbx_top_fast). Each is signed off with the project's own checks, and the grade's partition
# after its top. Every sign-off run and check runs even after one of them fails, and the
# target fails at the end. Releases 1.0 to 1.4 are built at commit f1c1f3d.
SIGNOFF_JOBS ?= 8
LAYOUT_THREADS ?= 4
signoff:
	$(MAKE) gbx_port-views
	@failed=""; \
	$(MAKE) $(FAST_LEVEL)-layout THREADS=$(LAYOUT_THREADS) > $(BUILD)/$(FAST_LEVEL)-layout.log 2>&1 & fast=$$!; \
	$(MAKE) $(MECO_LEVEL)-layout THREADS=$(LAYOUT_THREADS) > $(BUILD)/$(MECO_LEVEL)-layout.log 2>&1 & meco=$$!; \
	signoff run signoff/gbx_port.toml -j $(SIGNOFF_JOBS) --record || failed="$$failed gbx_port"; \
	wait $$meco || failed="$$failed $(MECO_LEVEL)-layout"; \
	tail -n 20 $(BUILD)/$(MECO_LEVEL)-layout.log; \
	signoff run signoff/$(MECO_LEVEL).toml -j $(SIGNOFF_JOBS) --record || failed="$$failed $(MECO_LEVEL)"; \
	$(MAKE) $(MECO_LEVEL)-checks THREADS=$(LAYOUT_THREADS) > $(MECO_DIR)/checks.log 2>&1 & checks=$$!; \
	wait $$fast || failed="$$failed $(FAST_LEVEL)-layout"; \
	tail -n 20 $(BUILD)/$(FAST_LEVEL)-layout.log; \
	$(MAKE) fast-signoff || failed="$$failed fast-signoff"; \
	wait $$checks || failed="$$failed $(MECO_LEVEL)-checks"; \
	cat $(MECO_DIR)/checks.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Hand-off views of each level for the chip, written from its final layout
# No layout is rebuilt here. The top's final database is the ECO variant's where that is
# newer than the routed one, and the merged GDS must come from the same database. The
# parasitics are those of the level's sign-off run, which must have checked this very layout.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
final_results = $(if $(shell test $(call ORFS_RESULTS,$(1),eco)/6_final.odb -nt $(call ORFS_RESULTS,$(1))/6_final.odb && echo eco),$(call ORFS_RESULTS,$(1),eco),$(call ORFS_RESULTS,$(1)))
HANDOFF_MACROS_gbx_top = $(SRAM_LIBERTY) $(HANDOFF_DIR)/gbx_port/gbx_port_$(1).lib
HANDOFF_LEFS_gbx_port = $(LEFS_gbx_port)
HANDOFF_LEFS_gbx_top = $(LEFS_gbx_port) $(KIT_LEF)/fakeram7_256x34.lef $(HANDOFF_DIR)/gbx_port/gbx_port.lef
HANDOFF_PARTS_gbx_top = gbx_port

# Release 1.5's 1.0 GHz top keeps the cell name gbx_top and stands on the partition's folder
HANDOFF_LAYOUT_gbx_top_meco ?= $(BUILD)/gbx_top_meco
HANDOFF_SIGNOFF_gbx_top_meco ?= $(BUILD)/signoff/gbx_top_meco
HANDOFF_MACROS_gbx_top_meco = $(call HANDOFF_MACROS_gbx_top,$(1))
HANDOFF_LEFS_gbx_top_meco = $(HANDOFF_LEFS_gbx_top)
HANDOFF_PARTS_gbx_top_meco = gbx_port

# One level's folder
# $(1) level, $(2) cell, $(3) final database, $(4) netlist, $(5) merged GDS, $(6) sign-off run
define handoff_level
	test -s $(6)/layout/final.def || { echo "$(1)-handoff: no sign-off layout in $(6)/layout/final.def"; exit 1; }
	for spef in $(foreach corner,$(HANDOFF_CORNERS),$(6)/parasitics/$(corner).spef); do \
	  if [ ! -s $$spef ]; then echo "$(1)-handoff: $$spef is missing or empty"; exit 1; fi; \
	  if [ $$spef -ot $(6)/layout/final.def ]; then echo "$(1)-handoff: $$spef is older than sign-off's layout"; exit 1; fi; \
	done
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	cp $(5) $(HANDOFF_DIR)/$(1)/$(2).gds
	cp $(4) $(HANDOFF_DIR)/$(1)/$(2).v
	cp $(or $(HANDOFF_SDC_$(1)),constraints/$(2)).func.sdc $(HANDOFF_DIR)/$(1)/$(2).func.sdc
	cp $(or $(HANDOFF_SDC_$(1)),constraints/$(2)).shift.sdc $(HANDOFF_DIR)/$(1)/$(2).shift.sdc
	for corner in $(HANDOFF_CORNERS); do cp $(6)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(2)_$$corner.spef || exit 1; done
	$(call handoff_view,$(2),SS,$(3),$(HANDOFF_DIR)/$(1),$(call HANDOFF_MACROS_$(1),SS),$(6))
	$(call handoff_view,$(2),TT,$(3),$(HANDOFF_DIR)/$(1),$(call HANDOFF_MACROS_$(1),TT),$(6))
	$(call handoff_view,$(2),FF,$(3),$(HANDOFF_DIR)/$(1),$(call HANDOFF_MACROS_$(1),FF),$(6))
	$(call handoff_check,$(2),$(HANDOFF_DIR)/$(1),$(HANDOFF_CORNERS),$(HANDOFF_LEFS_$(1)),$(call HANDOFF_MACROS_$(1),SS))
	$(PYTHON) scripts/handoff_manifest.py $(1) $(HANDOFF_DIR)/$(1) --cell $(2) --database $(3) --netlist $(4) \
	  --gds $(5) --signoff $(6) --commit $$(git rev-parse --short HEAD) --corners $(HANDOFF_CORNERS) \
	  --parts $(HANDOFF_PARTS_$(1)) $(if $(HANDOFF_SDC_$(1)),--sdc $(HANDOFF_SDC_$(1))) \
	  $(if $(HANDOFF_PARTS_NOTE_$(1)),--parts-note "$(HANDOFF_PARTS_NOTE_$(1))")
endef

.PHONY: handoff gbx_port-handoff gbx_top-handoff gbx_top_meco-handoff \
  gbx_top_fast-handoff gbx_port_fast-handoff
handoff: gbx_port-handoff gbx_top_meco-handoff gbx_port_fast-handoff gbx_top_fast-handoff
gbx_top-handoff: gbx_port-handoff

gbx_port-handoff gbx_top-handoff: %-handoff: $(BUILD)/%/final.gds $(BUILD)/%/final.odb
	cmp -s $(BUILD)/$*/final.odb $(call final_results,$*)/6_final.odb || \
	  { echo "$*-handoff: $(BUILD)/$*/final.gds was not written from $(call final_results,$*)"; exit 1; }
	$(call handoff_level,$*,$*,$(call final_results,$*)/6_final.odb,$(call final_results,$*)/6_final.v,$(BUILD)/$*/final.gds,$(BUILD)/signoff/$*)

gbx_top_meco-handoff: $(HANDOFF_LAYOUT_gbx_top_meco)/final.gds $(HANDOFF_LAYOUT_gbx_top_meco)/final.odb | $(HANDOFF_DIR)/gbx_port/MANIFEST
	$(call handoff_level,gbx_top_meco,gbx_top,$(HANDOFF_LAYOUT_gbx_top_meco)/final.odb,$(HANDOFF_LAYOUT_gbx_top_meco)/final.v,$(HANDOFF_LAYOUT_gbx_top_meco)/final.gds,$(HANDOFF_SIGNOFF_gbx_top_meco))

# Release 1.5's 1.2 GHz top, on the same partition, with the grade's constraints
HANDOFF_LAYOUT_gbx_top_fast ?= $(BUILD)/gbx_top_fast
HANDOFF_SIGNOFF_gbx_top_fast ?= $(BUILD)/signoff/gbx_top_fast
HANDOFF_MACROS_gbx_top_fast = $(call HANDOFF_MACROS_gbx_top,$(1))
HANDOFF_LEFS_gbx_top_fast = $(HANDOFF_LEFS_gbx_top)
HANDOFF_PARTS_gbx_top_fast = gbx_port
HANDOFF_SDC_gbx_top_fast = constraints/gbx_top_fast
HANDOFF_PARTS_NOTE_gbx_top_fast = The 1.2 GHz grade's partition (gbx_port_fast) is the routed partition in gbx_port under the grade's constraints, so these are that partition's views; gbx_port_fast holds the grade's partition constraints.

gbx_top_fast-handoff: $(HANDOFF_LAYOUT_gbx_top_fast)/final.gds $(HANDOFF_LAYOUT_gbx_top_fast)/final.odb | $(HANDOFF_DIR)/gbx_port/MANIFEST
	$(call handoff_level,gbx_top_fast,gbx_top,$(HANDOFF_LAYOUT_gbx_top_fast)/final.odb,$(HANDOFF_LAYOUT_gbx_top_fast)/final.v,$(HANDOFF_LAYOUT_gbx_top_fast)/final.gds,$(HANDOFF_SIGNOFF_gbx_top_fast))

# The grade's partition is the layout in gbx_port, so its folder holds the grade's constraints
# and a manifest that names those views, after checking that the grade was signed off
# on that very layout
gbx_port_fast-handoff: | $(HANDOFF_DIR)/gbx_port/MANIFEST
	cmp -s $(BUILD)/signoff/gbx_port_fast/layout/final.def $(BUILD)/signoff/gbx_port/layout/final.def || \
	  { echo "gbx_port_fast-handoff: the grade's sign-off layout is not the partition in gbx_port"; exit 1; }
	rm -rf $(HANDOFF_DIR)/gbx_port_fast
	mkdir -p $(HANDOFF_DIR)/gbx_port_fast
	cp constraints/gbx_port_fast.func.sdc $(HANDOFF_DIR)/gbx_port_fast/gbx_port.func.sdc
	cp constraints/gbx_port_fast.shift.sdc $(HANDOFF_DIR)/gbx_port_fast/gbx_port.shift.sdc
	{ echo "gbx_port_fast hand-off views"; echo; \
	  echo "Written by make gbx_port_fast-handoff at commit $$(git rev-parse --short HEAD)."; \
	  echo "The 1.2 GHz grade's partition is the routed partition of ../gbx_port, signed off under"; \
	  echo "the grade's constraints on the same layout, so its layout and timing views are those in"; \
	  echo "../gbx_port. Only the constraints differ."; echo; \
	  for mode in func shift; do \
	    echo "gbx_port.$$mode.sdc"; echo "  source  constraints/gbx_port_fast.$$mode.sdc"; \
	    echo "  sha256  $$(sha256sum $(HANDOFF_DIR)/gbx_port_fast/gbx_port.$$mode.sdc | cut -d' ' -f1)"; echo; done; \
	  echo "The partition's views, as they stand in ../gbx_port"; echo; \
	  for view in $(HANDOFF_DIR)/gbx_port/*.gds $(HANDOFF_DIR)/gbx_port/*.lef $(HANDOFF_DIR)/gbx_port/*.lib \
	    $(HANDOFF_DIR)/gbx_port/*.spef $(HANDOFF_DIR)/gbx_port/*.v; do \
	    echo "$$view"; echo "  sha256  $$(sha256sum $$view | cut -d' ' -f1)"; done; \
	} > $(HANDOFF_DIR)/gbx_port_fast/MANIFEST
	@echo "$(HANDOFF_DIR)/gbx_port_fast/MANIFEST: the partition's views with the grade's constraints"

$(HANDOFF_DIR)/gbx_port/MANIFEST:
	$(MAKE) --no-print-directory gbx_port-handoff

# Gray pointer report as a document
# The check is run again at SS and FF, and the document is written even where a bus misses a
# limit, so that the table shows it. The target then fails.
GRAY_DOC ?= doc/gray_pointers.rst
GRAY_LOGS ?= $(BUILD)/checks
.PHONY: gray-report-doc
gray-report-doc:
	mkdir -p $(GRAY_LOGS)
	rm -f $(GRAY_LOGS)/gray_report.SS.log $(GRAY_LOGS)/gray_report.FF.log
	@status=0; $(MAKE) --no-print-directory -f tools/checks.mk gray-report CORNERS="SS FF" CHECKS_DIR=$(GRAY_LOGS) || status=1; \
	$(PYTHON) scripts/gray_pointer_doc.py --log SS=$(GRAY_LOGS)/gray_report.SS.log --log FF=$(GRAY_LOGS)/gray_report.FF.log \
	  --commit $$(git rev-parse --short HEAD) --out $(GRAY_DOC) || exit 1; \
	test $$status -eq 0 || { echo "gray-report-doc: $(GRAY_DOC) written, but the Gray pointer check failed"; exit 1; }
