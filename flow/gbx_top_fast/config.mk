# Release 1.4's top: release 1.2's settings and hooks, with bank clock gates and spares, at the
# 1.2 GHz grade
include $(dir $(DESIGN_CONFIG))../gbx_top_lp/config.mk

export DESIGN_NICKNAME = gbx_top_fast
export LEVEL_BUILD     = $(REPO_DIR)/build/gbx_top_fast
export ECO_SHIFT_SDC   = $(REPO_DIR)/constraints/gbx_top_fast.shift.sdc

# Clock tree
# The inputs' hold is padded before the full repair (see post_cts.tcl)
export INPUT_HOLD_FIRST = 1
# Each write window entry's clock gate is copied until none of its parts spans more than
# CLOCK_GATE_SPAN um, and every copy is an ICGx4 (see gbx_top_lp/gate_copies.tcl). Release
# 1.5's first two layouts of this top kept one ICGx1 a gate: its registers spread over up to 260 um, and the
# gated trees behind it came up to 170 ps after the ungated registers (core_clk skew 190.2 ps
# across the hierarchy at SS, against 100). With the copies the tree step's estimate put every
# register of core_clk within 83 ps, against 146 ps before.
export CLOCK_GATE_COPY_PATTERN = u_core.u_window*.gen_entry*.u_gate.u_icg
export CLOCK_GATE_SPAN         = 40
export CLOCK_GATE_MASTER       = ICGx4_ASAP7_75t_R

# Timing ECO
# Hold buffers from the tree step that sit on paths missing setup are taken out where the
# hold through them allows (see eco.tcl)
export ECO_HOLD_BUFFER_REMOVAL = 1

# Slew on the routed wires
# After this top's ECO, sign-off's extraction put a scan net of 50 um from a flop's QN at
# 0.338 ns at SS (at most 0.32), under the 10% margin of the router's own extraction. The
# ECO's repair on the routed wires mends drivers over the limit less 20% here (see eco.tcl).
export ECO_ROUTED_SLEW_MARGIN = 20
