export DESIGN_NAME     = gbx_port
export DESIGN_NICKNAME = gbx_port
export PLATFORM        = asap7

export REPO_DIR   ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LEVEL_DIR   = $(REPO_DIR)/flow/gbx_port
export COMMON_DIR  = $(REPO_DIR)/flow/common
export LEVEL_BUILD = $(REPO_DIR)/build/gbx_port

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth.v
export SDC_FILE           ?= $(REPO_DIR)/constraints/gbx_port.func.sdc
export FLOW_SDC            = $(SDC_FILE)

# Libraries, slow corner
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Repair from the clock tree on sees the slow and the fast corner. A view is written with
# one corner alone, so the typical list is named for that too.
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# The platform sets its own list after this file is read. DFFHQx4 and DFFLQx4 have no scan
# twin, and FAx1 has one weak size, so the resizer must not bring them back.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* FAx1*

# Floorplan
export PARTITION_HEIGHT   = 29.97
# The width frozen at RTL freeze, 2,089 sites
export PARTITION_WIDTH    = 112.806
export UTILIZATION_TARGET = 58
export PRE_FLOORPLAN_TCL  = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export TAPCELL_TCL        = $(COMMON_DIR)/tapcell.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M5

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY         = 0.66
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = rx_clk 3 core_clk 1
export SCAN_FIRST_BIT        = 0
export POST_RESIZE_TCL       = $(COMMON_DIR)/repair_place.tcl
# Repair at placement aims 50 ps past the clock, because legalization gave back up to 30 ps
export PLACE_SETUP_MARGIN    = 50
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/after_place.tcl

# Clock tree
# The top balances its core_clk tree against this one's insertion, so the tree is kept
# shallow, and the skew bound stops the builder from spending skew on timing.
export PRE_CTS_TCL            = $(COMMON_DIR)/cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 25 \
  -buf_list "BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN     = 20
# Hold inside the block read 8 ps worse at sign-off than the flow's estimate, and up to 5 ps
# worse again in flat timing at the top. A margin of 25 ps took 4,100 buffers on the scan
# links alone, so repair aims 15 ps past it.
export HOLD_SLACK_MARGIN      = 15
# Shift-mode hold is repaired beside the functional mode, with the top's test clock budget
export SHIFT_SDC              = $(REPO_DIR)/constraints/gbx_port.shift.sdc

# Routing
# Release 1.5's second partition layout left an INVx1 from placement's repair on a scan
# enable branch of 17 pins across 75 um: 0.2 ns on the placement estimate that the tree
# step's repair reads, 0.497 ns at SS on sign-off's extraction. The branch is repaired once
# more on the global route, as at the top.
export POST_GLOBAL_ROUTE_TCL  = $(COMMON_DIR)/after_global_route.tcl
export SCAN_ENABLE_REPAIR_AFTER_GRT = 1
export POST_DETAIL_ROUTE_TCL  = $(COMMON_DIR)/after_detail_route.tcl

# Finish
export SKIP_REPORT_METRICS    = 1
