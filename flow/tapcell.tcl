# TAPS
# Rows are cut 0.5 um around the macros. A row piece under 14 um wide lies in a blocked pin channel and is removed,
# so it needs no tap.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
