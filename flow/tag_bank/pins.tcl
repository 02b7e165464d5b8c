# All partition pins sit on M5 in the middle of the south edge, which faces the spine in R0.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / 1e3}]
set pin_start [expr {round(($die_width - $pin_span) / 2 / 0.054) * 0.054}]
set pin_end [expr {$pin_start + $pin_span}]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-$pin_start -exclude bottom:$pin_end-$die_width
