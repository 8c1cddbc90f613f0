# ============================================================================
# sbl.pins.tcl : top pins by edge
# ============================================================================
proc port_names {patterns {except {}}} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
      if {$port ni $except} {
        lappend names $port
      }
    }
  }
  return $names
}

# M7 strap pairs across the die, which the power grid lays and the pins keep
# clear of: the x of the first pair's VSS strap, the pitch and the number of
# pairs. The pitch is the largest one up to the planned pitch that puts a VDD
# strap on the centre line of both columns of partitions, with its VSS strap
# to the west of it.
proc m7_straps {} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set width  [dict get $::strap_m7 width]
  set pair   [expr {$width + [dict get $::strap_m7 spacing]}]
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition_master} {
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  set centres [lsort -real -unique $centres]
  set west    [lindex $centres 0]
  set span    [expr {[lindex $centres end] - $west}]
  set pitch   [expr {$span / ceil($span / [dict get $::strap_m7 pitch])}]
  set core    [[ord::get_db_block] getCoreArea]
  set core_lo [expr {[$core xMin] / double($dbu)}]
  set core_hi [expr {[$core xMax] / double($dbu)}]
  set first   [expr {$west - floor(($west - $core_lo - $pair - $width / 2) / $pitch) * $pitch - $pair}]
  set count   [expr {int(($core_hi - $width / 2 - $first - $pair) / $pitch) + 1}]
  list $first $pitch $count
}

proc m7_strap_centres {} {
  lassign [m7_straps] first pitch count
  set pair [expr {[dict get $::strap_m7 width] + [dict get $::strap_m7 spacing]}]
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    lappend result [expr {$first + $k * $pitch}] [expr {$first + $k * $pitch + $pair}]
  }
  return $result
}

# A pin on a strap's column can't leave the edge, since the partitions below
# leave the top no other layer to jog on. Such a pin moves on by whole tracks
# until it is two tracks clear of the layer's straps.
proc clear_of_straps {x layer pitch} {
  set name ::strap_[string tolower $layer]
  if {![info exists $name]} {
    return $x
  }
  set strap [set $name]
  set width  [dict get $strap width]
  set step   [expr {$width + [dict get $strap spacing]}]
  set period [dict get $strap pitch]
  set reach  [expr {$width / 2 + 2 * $pitch}]
  if {$layer eq "M7"} {
    set centres [m7_strap_centres]
    while {[lsearch -exact [lmap centre $centres {expr {abs($x - $centre) < $reach}}] 1] >= 0} {
      set x [expr {$x + $pitch}]
    }
    return $x
  }
  set first  [expr {$::core_margin + [dict get $strap offset]}]
  while 1 {
    set phase [expr {fmod($x - $first, $period)}]
    if {$phase < 0} {
      set phase [expr {$phase + $period}]
    }
    set near 0
    foreach centre [list 0.0 $step $period [expr {$period + $step}] [expr {-$period + $step}]] {
      if {abs($phase - $centre) < $reach} {
        set near 1
      }
    }
    if {!$near} {
      return $x
    }
    set x [expr {$x + $pitch}]
  }
}

# Pins in a row on one layer across the north or south edge, centred on x,
# on the layer's tracks and at least pin_min_tracks apart.
proc line_up {names edge layer centre span} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign [[$block findTrackGrid $tech_layer] getGridPatternX 0] origin count step
  set pitch  [expr {$step / double($dbu)}]
  set offset [expr {$origin / double($dbu)}]
  set tracks [expr {max($::pin_min_tracks, int($span / [llength $names] / $pitch))}]
  set spacing [expr {$tracks * $pitch}]
  set start [expr {$centre - $spacing * ([llength $names] - 1) / 2.0}]
  set start [expr {round(($start - $offset) / $pitch) * $pitch + $offset}]
  set width [expr {[$tech_layer getMinWidth] / double($dbu)}]
  set y [expr {$edge eq "top" ? $::die_height : 0.0}]
  set x $start
  foreach name $names {
    set x [clear_of_straps $x $layer $pitch]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
    set x [expr {$x + $spacing}]
  }
  puts [format "pins: %d on the %s edge from %.3f to %.3f um, %d tracks apart" \
    [llength $names] $edge $start [expr {$x - $spacing}] $tracks]
}

set centre [expr {$die_width / 2}]

# ----------------------------------------------------------------------------
# North and south edges
# ----------------------------------------------------------------------------
# The learn port, APB, clocks and resets come in on M7 above the partitions,
# with the clocks and resets in the middle. Scan sits at the foot of the south
# arm.
set clocks [port_names $clock_pins]
set north  [port_names $north_pins $clocks]
set half   [expr {[llength $north] / 2}]
line_up [concat [lrange $north 0 [expr {$half - 1}]] $clocks [lrange $north $half end]] \
  top [lindex $pin_ver_layers end] $centre $north_span

# The scan pins stay inside the arm, half on M5 and half on M7. Those that
# stood over a partition had no layer on which to turn into the arm.
set south [port_names $south_pins]
set half  [expr {[llength $south] / 2}]
foreach layer $scan_pin_layers names [list [lrange $south 0 [expr {$half - 1}]] [lrange $south $half end]] {
  line_up $names bottom $layer $centre $scan_span
}

# ----------------------------------------------------------------------------
# West and east edges
# ----------------------------------------------------------------------------
set bar_low  [expr {$die_height / 2 - $bar_height / 2 + $pin_bar_margin}]
set bar_high [expr {$die_height / 2 + $bar_height / 2 - $pin_bar_margin}]
clear_io_pin_constraints
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$bar_low-$bar_high
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$bar_low-$bar_high
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
  -min_distance $pin_min_tracks -min_distance_in_tracks
