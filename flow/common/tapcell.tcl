# Well taps and row end caps

# Each row gets a tap every 40 um, offset by half that in the next row, so that along any
# well a cell is within 10 um of a tap. Rows are cut at the blocks' halo first.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
