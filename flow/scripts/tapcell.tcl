# Taps and end caps
#
# ASAP7 needs a tap within 30 um of every cell along both of its wells. Taps every
# 25 um in a checkerboard, with a tap as the end cap of every row segment, keep
# short rows beside macros and the keep-out covered too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
