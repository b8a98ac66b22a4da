# Release 1.5's 1.0 GHz top: release 1.2's settings and hooks, with bank clock gates and spares
include $(dir $(DESIGN_CONFIG))../gbx_top_lp/config.mk

export DESIGN_NICKNAME = gbx_top_meco
export LEVEL_BUILD     = $(REPO_DIR)/build/gbx_top_meco
