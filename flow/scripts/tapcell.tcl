# Rows are cut 5 um around every macro, and no row narrower than 14 um is left, since it would take no tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) \
  -row_min_width 14
