source [file join [file dirname [info script]] floorplan_data.tcl]
set floorplan [floorplan_data]

# WELL TAPS
# Row pieces too short for a tap are dropped, so that no cell is placed out of tap reach beside a macro.
set halo [dict get $floorplan row_halo]
tapcell -distance [dict get $floorplan tap_distance] \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width [dict get $floorplan min_row_piece]
