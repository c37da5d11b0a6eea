# rows stop 2.76 um (6 sites) short of each macro and 2.72 um (a row) below and above it, to leave
# the first tracks at the macro pins to the router
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2.76 \
  -halo_width_y 2.72 \
  -row_min_width 14
