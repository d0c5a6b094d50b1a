# TAPS AND ENDCAPS
# Alternate rows are offset by half the distance, so no cell is more than
# 25 um from a tap in its own row and 12.5 um in the rows that share its wells.
# Every row segment beside a macro ends in a tap, since the tap cell is the endcap too.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 1.08 \
  -halo_width_y 1.08
