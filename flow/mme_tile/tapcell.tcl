# Well taps and end caps

# Taps stand 25 um apart in each row, staggered between rows, so every cell is
# well within the kit's 30 um reach along both of its wells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
