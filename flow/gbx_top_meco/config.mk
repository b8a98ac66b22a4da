# Release 1.5's 1.0 GHz top: release 1.2's settings and hooks, with bank clock gates and spares
include $(dir $(DESIGN_CONFIG))../gbx_top_lp/config.mk

export DESIGN_NICKNAME = gbx_top_meco
export LEVEL_BUILD     = $(REPO_DIR)/build/gbx_top_meco

# Clock tree
# The write window entries' clock gates are copied as on the 1.2 GHz top (see
# gbx_top_lp/gate_copies.tcl). Without the copies, this top's layout on release 1.5's final
# partition put two window registers 53.3 ps from the mean of core_clk's port registers at SS
# (at most 50), where the layout before it had passed.
export CLOCK_GATE_COPY_PATTERN = u_core.u_window*.gen_entry*.u_gate.u_icg
export CLOCK_GATE_SPAN         = 40
export CLOCK_GATE_MASTER       = ICGx4_ASAP7_75t_R
