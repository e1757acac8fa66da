# Well taps and end caps

# Tap every 25 um, inside the kit's 30 um rule with a margin for rows that
# a macro cuts short.
set tap_master $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} { incr taps }
}
puts "tapcell: $taps taps and end caps"
