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

# NOTCH
# Reading the L-shaped outline puts an obstruction on every layer over the notch. No shape is
# drawn there, so wires may end at its edge like at the outer edges: without this the router
# marks every port on the notch's edges for end-of-line spacing to the obstruction.
foreach obstruction [[ord::get_db_block] getObstructions] {
  $obstruction setMinSpacing 0
}
