# Taps and end caps, rows cut around the macros' halos

# A tap every 25 um keeps every cell within the kit's 30 um of one
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Clock root, on rows that now hold their taps
source [file join [file dirname [info script]] clock_root.tcl]
