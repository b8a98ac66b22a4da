# Release 1.2's top: the top's own settings, with the bank clock gates and spares
include $(dir $(DESIGN_CONFIG))../gbx_top/config.mk

export DESIGN_NICKNAME = gbx_top_lp
export LP_LEVEL_DIR    = $(REPO_DIR)/flow/gbx_top_lp
export LEVEL_BUILD     = $(REPO_DIR)/build/gbx_top_lp

# Bank clock gates
# Each gate drives one buffer for its bank's two macro clock pins (50 fF), and both stand in
# the channel between the bank's macros, level with the clock pins.
export BANK_GATE_PATTERN = u_core.u_store.u_bank*_gate.u_icg
export BANK_GATE_BUFFER  = BUFx12f_ASAP7_75t_L

# Spares
# Groups of gates and a flop, so that every top register has one within SPARE_RADIUS um at
# global placement. With 28 and 24 um, seven and five registers ended 30 to 33 um from a
# group once the layout was legalized and repaired, and with 20 um release 1.5's tops had
# eleven and one register 30.0 to 30.9 um from a free spare of one type.
export SPARE_RADIUS = 18
export SPARE_SHIFT  = 10
export SPARE_GATES  = INVx2_ASAP7_75t_R NAND2x2_ASAP7_75t_R NOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R \
  OA22x2_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_FLOP   = SDFHx1_ASAP7_75t_R
export SPARE_TIE    = TIELOx1_ASAP7_75t_R

# Timing ECO
# Buffers between the core reset input and the partitions' reset pins (see eco.tcl)
export ECO_RESET_PORTS  = core_rst_n
export ECO_RESET_BUFFER = BUFx12f_ASAP7_75t_L

# Hooks
export POST_GLOBAL_PLACE_TCL = $(LP_LEVEL_DIR)/after_global_place.tcl
export PRE_CTS_TCL           = $(LP_LEVEL_DIR)/cts.tcl
export POST_CTS_TCL          = $(LP_LEVEL_DIR)/post_cts.tcl
