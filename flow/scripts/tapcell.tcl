source [file join [file dirname [info script]] floorplan_data.tcl]
set floorplan [floorplan_data]

# WELL TAPS
# Row pieces too short for a tap are dropped, so that no cell is placed out of tap reach beside a macro.
# Rows stop further short of a macro's top and bottom edges where the floorplan asks for it.
tapcell -distance [dict get $floorplan tap_distance] \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [dict get $floorplan row_halo] -halo_width_y [dict get $floorplan row_halo_y] \
  -row_min_width [dict get $floorplan min_row_piece]
