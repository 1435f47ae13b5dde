# Lewis-PCR well taps

# Cut the rows around each macro
# The 1.08 um keep-out keeps standard cells out of the macros' pin-access and halo space.
set keepout_x 1.08
set keepout_y 0.54
set tap_master TAPCELL_ASAP7_75t_L

# Insert taps and end caps at the kit's distance
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $keepout_x \
  -halo_width_y $keepout_y
