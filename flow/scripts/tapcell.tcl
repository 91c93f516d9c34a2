# TAP CELLS
# Rows are cut a halo away from the banks. A row piece under 14 um gets no
# tap, so such pieces (the bank pair channels) are dropped and stay free of
# cells; the channels carry the banks' pin wiring. A level with wider
# channels drops their rows by a larger ROW_MIN_WIDTH.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)
