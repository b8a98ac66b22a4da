# Release 1.4's top: release 1.2's settings and hooks, with bank clock gates and spares, at the
# 1.2 GHz grade
include $(dir $(DESIGN_CONFIG))../gbx_top_lp/config.mk

export DESIGN_NICKNAME = gbx_top_fast
export LEVEL_BUILD     = $(REPO_DIR)/build/gbx_top_fast
export ECO_SHIFT_SDC   = $(REPO_DIR)/constraints/gbx_top_fast.shift.sdc

# Clock tree
# The inputs' hold is padded before the full repair (see post_cts.tcl)
export INPUT_HOLD_FIRST = 1
# The gated clocks of single write window entries reach registers along two gaps between the
# partitions, up to 140 um apart, and on release 1.5's first layout of this top one root
# buffer of such a tree drove leaf buffers up to 130 um away (0.447 ns of slew at a leaf
# buffer at SS, at most 0.32). Here the nets behind clock gates are split after the tree at
# every level, not at the leaves alone (see post_cts.tcl). A bound on the distance between
# tree buffers in the tree builder (-distance_between_buffers 40) instead added 380 buffers
# and 70 ps of insertion, and the repair at global route then left 5,211 tracks over 115% in
# the channel beside the SRAM pins, which stopped global routing (GRT-0232); on the 1.0 GHz
# top the deeper tree left the partitions' port registers 55 to 76 ps before the top flops.
export CLOCK_TRUNK_SPLIT = 1

# Timing ECO
# Hold buffers from the tree step that sit on paths missing setup are taken out where the
# hold through them allows (see eco.tcl)
export ECO_HOLD_BUFFER_REMOVAL = 1

# Slew on the routed wires
# After this top's ECO, sign-off's extraction put a scan net of 50 um from a flop's QN at
# 0.338 ns at SS (at most 0.32), under the 10% margin of the router's own extraction. The
# ECO's repair on the routed wires mends drivers over the limit less 20% here (see eco.tcl).
export ECO_ROUTED_SLEW_MARGIN = 20
