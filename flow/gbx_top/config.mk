export DESIGN_NAME     = gbx_top
export DESIGN_NICKNAME = gbx_top
export PLATFORM        = asap7

export REPO_DIR   ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LEVEL_DIR   = $(REPO_DIR)/flow/gbx_top
export COMMON_DIR  = $(REPO_DIR)/flow/common
export LEVEL_BUILD = $(REPO_DIR)/build/gbx_top

# Netlist, constraints and the views of the SRAM and the partition
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth.v
export SDC_FILE           ?= $(REPO_DIR)/constraints/gbx_top.func.sdc
export FLOW_SDC            = $(SDC_FILE)
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(REPO_DIR)/build/gbx_port/gbx_port.lef
# A session of one corner (CORNER without CORNERS) takes the partition's view of that corner
PORT_VIEW_WC = slow
PORT_VIEW_TC = typical
PORT_VIEW_BC = fast
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
  $(REPO_DIR)/build/gbx_port/gbx_port_$(PORT_VIEW_$(CORNER)).lib

# Libraries, slow corner
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT SLVT

# Repair from the clock tree on sees the slow and the fast corner. The SRAM has a typical
# view alone, which stands in at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
  $(REPO_DIR)/build/gbx_port/gbx_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
  $(REPO_DIR)/build/gbx_port/gbx_port_fast.lib

# The platform sets its own list after this file is read. DFFHQx4 and DFFLQx4 have no scan
# twin, and FAx1 has one weak size, so the resizer must not bring them back.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* FAx1*

# Floorplan
export TOP_HEIGHT         = 127.98
# Outline fixed at RTL freeze
export TOP_WIDTH          = 219.402
export UTILIZATION_TARGET = 53
export STRIP_WIDTH        = 4.320
export PARTITION_PITCH    = 32.40
export CHANNEL_WEST       = 12.0
export CHANNEL_EAST       = 11.5
export KEEPOUT_SIZE       = 30.0
# Rows stop 0.3 um short of a block at its sides and one row short above and below it.
# A halo of 1 um around every SRAM and partition took about 1,500 um2 of the channels.
export MACRO_ROWS_HALO_X  = 0.3
export MACRO_ROWS_HALO_Y  = 0.27
export PRE_FLOORPLAN_TCL  = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export TAPCELL_TCL        = $(COMMON_DIR)/tapcell.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Power grid
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY                = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/clock_roots.tcl
export POST_GLOBAL_PLACE_TCL        = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAINS                  = core_clk 8 apb_clk 1
export SCAN_FIRST_BIT               = 16
export SCAN_KEEP_GATES              = 1
export POST_RESIZE_TCL              = $(COMMON_DIR)/repair_place.tcl
# Repair at placement aims 50 ps past the clock, because legalization gave back up to 30 ps
export PLACE_SETUP_MARGIN           = 50
export POST_DETAIL_PLACE_TCL        = $(COMMON_DIR)/after_place.tcl

# Clock tree
# core_clk is balanced against the partitions' own insertion, which their views give.
export PRE_CTS_TCL            = $(COMMON_DIR)/cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list "BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl
export TEST_CLOCK_PORT        = test_clk
# Each partition's core pin is moved in the tree until its port registers sit midway between
# the top flops that they talk to
export PARTITION_CORE_ALIGN   = 1
export CLOCK_LEAF_SPAN        = 40
export ECO_SHIFT_SDC          = $(REPO_DIR)/constraints/gbx_top.shift.sdc
# Outputs in shift are held 30 ps past the top's own reference in the ECO, since linked with
# the partitions the hold requirement falls 24 to 32 ps later at FF (see eco.tcl)
export ECO_SHIFT_OUTPUT_HOLD  = 30
export SETUP_SLACK_MARGIN     = 20
# Some hold kept in hand for what sign-off extraction adds over the flow's estimate
export HOLD_SLACK_MARGIN      = 10

# Routing
export POST_GLOBAL_ROUTE_TCL  = $(COMMON_DIR)/after_global_route.tcl
export SCAN_ENABLE_REPAIR_AFTER_GRT = 1
export POST_DETAIL_ROUTE_TCL  = $(COMMON_DIR)/after_detail_route.tcl

# Finish
export ADDITIONAL_GDS         = $(REPO_DIR)/build/gbx_port/final.gds
export PRE_FINAL_REPORT_TCL   = $(LEVEL_DIR)/final_report.tcl
export SKIP_REPORT_METRICS    = 1
