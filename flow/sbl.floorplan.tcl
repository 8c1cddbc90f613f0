# ============================================================================
# sbl.floorplan.tcl : partitions at the corners, bar macros, rows
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each copy moves inwards by less than a track so that its pins, mirrored or
# not, land on the top's tracks of the pin layer.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $partition_pin_layer]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set track_offset [expr {$track_origin / double($dbu)}]
set track_pitch  [expr {$track_step / double($dbu)}]

set partitions [instances_of $partition_master]
if {[llength $partitions] != [dict size $partition_corners]} {
  error "floorplan: [llength $partitions] instances of $partition_master, [dict size $partition_corners] corners"
}
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $partition_corners $name]} {
    error "floorplan: no corner for $name"
  }
  lassign [dict get $partition_corners $name] vertical horizontal orient
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$horizontal eq "west" ? 0.0 : $die_width - $width}]
  set y [expr {$vertical eq "south" ? 0.0 : $die_height - $height}]
  set phase [expr {$orient in {MY R180} ? 2 * $track_offset - $width : 0.0}]
  set phase [expr {$phase - floor($phase / $track_pitch) * $track_pitch}]
  set x [expr {$horizontal eq "west" ? ceil(($x - $phase) / $track_pitch - 1e-9) * $track_pitch + $phase
                                     : floor(($x - $phase) / $track_pitch + 1e-9) * $track_pitch + $phase}]
  place_block $inst $x $y $orient
  lassign [$inst getLocation] placed_x placed_y
  puts [format "floorplan: %s %s at (%.3f, %.3f)" $name $orient \
    [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}]]
}
set partition_width  [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set partition_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / double($dbu)}]
set bar_y0 $partition_height
set bar_y1 [expr {$bar_y0 + $bar_height}]
if {abs($die_height - 2 * $partition_height - $bar_height) > 1e-6} {
  error "floorplan: two partitions and the bar do not fill the die height"
}
if {abs($die_width - 2 * $partition_width - $arm_width) > 1e-6} {
  error "floorplan: two partitions and the arm do not fill the die width"
}

# ----------------------------------------------------------------------------
# Bar macros
# ----------------------------------------------------------------------------
# The VLAN table stands upright west of the centre with its pins facing east
# towards the key builder. The two queue halves stand as a facing pair at the
# foot of the north arm, where the learn port comes down.
set vlan [instances_of $vlan_master]
if {[llength $vlan] != 1} {
  error "floorplan: [llength $vlan] instances of $vlan_master"
}
set vlan [lindex $vlan 0]
set vlan_width  [expr {[[$vlan getMaster] getWidth] / double($dbu)}]
set vlan_height [expr {[[$vlan getMaster] getHeight] / double($dbu)}]
place_block $vlan [expr {$vlan_pin_x - $vlan_width}] \
  [snap_down [expr {$bar_y0 + ($bar_height - $vlan_height) / 2}] $macro_grid] MY

set queue [instances_of $queue_master]
if {[llength $queue] != 2} {
  error "floorplan: [llength $queue] instances of $queue_master"
}
set queue_width  [expr {[[[lindex $queue 0] getMaster] getWidth] / double($dbu)}]
set queue_height [expr {[[[lindex $queue 0] getMaster] getHeight] / double($dbu)}]
set queue_y [snap_down [expr {$bar_y1 - $bar_row_halo - $macro_halo - $queue_height}] $macro_grid]
foreach inst $queue x [list $queue_x [expr {$queue_x + $queue_width + $queue_channel}]] orient {MY R0} {
  place_block $inst $x $queue_y $orient
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Cells stand in the bar, and in a few rows at the head of the north arm
# for the gate between rst_n and lrn_ready. The rest of the arms stay plain
# channels, so every other row outside the bar goes. A blockage between the
# head rows' end taps keeps every other cell out: buffers of the pins that
# stand over the partitions would pull their wires onto M6 at the partitions'
# edges. The flow opens a window in it for the gate.
set core_y1 [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set head_y0 [expr {$core_y1 - $arm_head_rows * $row_height}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  set row_y1 [expr {[$box yMax] / double($dbu)}]
  if {$row_y0 >= $head_y0 - 1e-6} continue
  if {$row_y0 < $bar_y0 + $bar_row_halo - 1e-6 || $row_y1 > $bar_y1 - $bar_row_halo + 1e-6} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: bar from $bar_y0 to $bar_y1 um, [llength [$block getRows]] rows kept, $removed removed"

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set tap_width  [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
set core_x0    [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set arm_x0 [expr {$core_x0 + ceil(($partition_width + $macro_halo - $core_x0) / $site_width - 1e-6) * $site_width + $tap_width + $site_width}]
set arm_x1 [expr {$core_x0 + floor(($die_width - $partition_width - $macro_halo - $core_x0) / $site_width + 1e-6) * $site_width - $tap_width - $site_width}]
odb::dbBlockage_create $block [expr {round($arm_x0 * $dbu)}] [expr {round($head_y0 * $dbu)}] \
  [expr {round($arm_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
puts [format "floorplan: arm head rows from %.3f to %.3f um" $head_y0 $core_y1]

set row_halo_x $macro_halo
set row_halo_y $macro_halo
