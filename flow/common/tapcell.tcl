# Taps and row cuts

# Drop row pieces shorter than the minimum beside a macro, because a short piece
# can hold no tap within reach of its cells and no useful logic.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(RCC_ROW_MIN_WIDTH)
