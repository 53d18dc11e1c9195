# Rows stop 1.08 um (four rows, twenty sites) short of every bank, which keeps
# cells clear of the bank pins and gives each row end its endcap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 \
  -halo_width_y 1.08
