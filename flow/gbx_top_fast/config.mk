# Release 1.4's top: release 1.2's settings and hooks, with bank clock gates and spares, at the
# 1.2 GHz grade
include $(dir $(DESIGN_CONFIG))../gbx_top_lp/config.mk

export DESIGN_NICKNAME = gbx_top_fast
export LEVEL_BUILD     = $(REPO_DIR)/build/gbx_top_fast
export ECO_SHIFT_SDC   = $(REPO_DIR)/constraints/gbx_top_fast.shift.sdc

# Clock tree
# The inputs' hold is padded before the full repair (see post_cts.tcl)
export INPUT_HOLD_FIRST = 1

# Timing ECO
# Hold buffers from the tree step that sit on paths missing setup are taken out where the
# hold through them allows (see eco.tcl)
export ECO_HOLD_BUFFER_REMOVAL = 1
