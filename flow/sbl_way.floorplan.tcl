# ============================================================================
# sbl_way.floorplan.tcl : bank row, channels and pins of the partition
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# The banks stand along the north edge in facing pairs. In R0 a bank has its
# pins on the west edge, so the left bank of each pair is mirrored (MY) and
# both pin edges face the channel between them.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap entry [lsort -dictionary -index 0 $banks] {lindex $entry 1}]
set pairs [expr {[llength $banks] / 2}]
if {[llength $banks] == 0 || [llength $banks] % 2} {
  error "floorplan: [llength $banks] banks of $bank_master do not form facing pairs"
}

set master      [[lindex $banks 0] getMaster]
set bank_width  [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_x1     [expr {[$core xMax] / double($dbu)}]
set core_y1     [expr {[$core yMax] / double($dbu)}]
set pair_width  [expr {2 * $bank_width + $bank_channel}]
set pair_gap    [expr {($core_x1 - $core_x0 - $pairs * $pair_width - $bank_grid) / max($pairs - 1, 1)}]
set bank_y      [expr {floor(($core_y1 - $bank_height) / $bank_grid) * $bank_grid}]

if {$pair_gap < $macro_spacing} {
  error "floorplan: pairs of banks leave [format %.3f $pair_gap] um between them"
}

set pair_gaps {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set left_x  [snap_up [expr {$core_x0 + $pair * ($pair_width + $pair_gap)}] $bank_grid]
  set right_x [expr {$left_x + $bank_width + $bank_channel}]
  if {$pair > 0} {
    lappend pair_gaps [expr {($previous_x + $left_x) / 2}]
  }
  set previous_x [expr {$right_x + $bank_width}]
  foreach inst [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] x [list $left_x $right_x] \
      orient {MY R0} {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $bank_y]
    $inst setPlacementStatus FIRM
  }
}
set logic_top [expr {$bank_y - $bank_halo}]
puts [format "floorplan: %d banks, pair gap %.3f um, logic band %.3f um" \
  [llength $banks] $pair_gap [expr {$logic_top - [$core yMin] / double($dbu)}]]

# ----------------------------------------------------------------------------
# Rows beside the banks
# ----------------------------------------------------------------------------
# Half a channel of halo on either side removes the rows from the channels,
# since rows this short would get no taps.
set row_halo_x [expr {$bank_channel / 2}]
set row_halo_y $bank_halo
