# ============================================================================
# sbl_way.pins.tcl : signal pins on the south edge, east half
# ============================================================================
lassign $pin_span span_x0 span_x1
set excluded [list -exclude $pin_edge:0-$span_x0]
if {$span_x1 < $die_width} {
  lappend excluded -exclude $pin_edge:$span_x1-$die_width
}
foreach edge {top bottom left right} {
  if {$edge ne $pin_edge} {
    lappend excluded -exclude $edge:*
  }
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
  -min_distance $pin_min_tracks -min_distance_in_tracks {*}$excluded
