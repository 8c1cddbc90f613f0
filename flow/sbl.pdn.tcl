# ============================================================================
# sbl.pdn.tcl : top power grid
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer values args} {
  add_pdn_stripe -grid $grid -layer $layer \
    -width [dict get $values width] -spacing [dict get $values spacing] \
    -pitch [dict get $values pitch] {*}$args
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
strap core M5 $strap_m5 -offset [dict get $strap_m5 offset]
strap core M6 $strap_m6 -offset [dict get $strap_m6 offset]

# M7 straps cross the partitions' M6 supply pins and take the current up to
# M8. A direct M6 to M8 via along a whole pin would leave a landing strip on
# M7 that no signal could cross. A VDD strap stands on the centre line of
# each column of partitions and its VSS strap beside it, because the static
# drop analysis draws a partition's whole current from its pins at that line.
lassign [m7_straps] first pitch count
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
add_pdn_stripe -grid core -layer M7 -width [dict get $strap_m7 width] -spacing [dict get $strap_m7 spacing] \
  -pitch $pitch -offset [expr {$first - $core_x0}] -starts_with GROUND -number_of_straps $count

# M8 runs over the partitions' M6 supply pins. The partitions' pin rows
# follow their orientation, so each row of partitions gets its own set of
# straps.
set way_master [[lindex [instances_of $partition_master] 0] getMaster]
set pin_rows {}
foreach term [$way_master getMTerms] {
  set net [$term getSigType]
  if {$net ni {POWER GROUND}} continue
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer_of_blocks} {
        dict lappend pin_rows $net [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set vdd_rows [lsort -real [dict get $pin_rows POWER]]
set vss_rows [lsort -real [dict get $pin_rows GROUND]]
set m8_width [dict get $strap_m8 width]
set m8_pitch [dict get $strap_m8 pitch]

proc above {rows limit} {
  foreach row [lsort -real $rows] {
    if {$row > $limit} {
      return $row
    }
  }
  error "pdn: no supply pin row above $limit um"
}

# A pitch that holds two pairs puts a VDD strap over every other VDD pin row
# and the VSS strap over the next VSS pin row, starting the narrower way. A
# pitch of one pin row puts a VDD strap over every VDD pin row and the VSS
# strap midway between them.
set pin_pitch [expr {[lindex $vdd_rows 1] - [lindex $vdd_rows 0]}]
foreach {region y0 height corner} [list \
    south 0.0 $partition_height u_way2 \
    bar $bar_y0 $bar_height {} \
    north $bar_y1 $partition_height u_way0] {
  if {$corner eq ""} {
    set best [list POWER [expr {$m8_pitch / 4}] [expr {$m8_pitch / 2 - $m8_width}]]
  } else {
    set orient [lindex [dict get $partition_corners $corner] 2]
    set rows [dict create POWER $vdd_rows GROUND $vss_rows]
    if {$orient in {MX R180}} {
      dict for {net ys} $rows {
        dict set rows $net [lmap y $ys {expr {$partition_height - $y}}]
      }
    }
    set best {}
    if {$m8_pitch < 2 * $pin_pitch} {
      set best [list POWER [tcl::mathfunc::min {*}[dict get $rows POWER]] [expr {$m8_pitch / 2 - $m8_width}]]
    }
    foreach {first other} {POWER GROUND GROUND POWER} {
      if {[llength $best] && $m8_pitch < 2 * $pin_pitch} break
      set start [tcl::mathfunc::min {*}[dict get $rows $first]]
      set spacing [expr {[above [dict get $rows $other] [expr {$start + $m8_width + 1.0}]] - $start - $m8_width}]
      if {$best eq "" || $spacing < [lindex $best 2]} {
        set best [list $first $start $spacing]
      }
    }
  }
  lassign $best first start spacing
  set count [expr {int(($height - $start - 1.5 * $m8_width - $spacing) / $m8_pitch) + 1}]
  add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $spacing -pitch $m8_pitch \
    -offset [expr {$y0 + $start - $m8_width / 2}] -starts_with $first -number_of_straps $count
}
strap core M9 $strap_m9 -offset [dict get $strap_m9 offset]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# ----------------------------------------------------------------------------
# Bar macro grids
# ----------------------------------------------------------------------------
foreach {grid orients} {macros_pins_west {R0 MX} macros_pins_east {MY R180}} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells [concat $vlan_master $queue_master] \
    -orient $orients -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  strap $grid M5 $macro_strap_m5 -offset [expr {[dict get $macro_strap_m5 pitch] / 4}]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}

  # The drop analysis draws a macro's current at its centre, and the core's
  # M7 straps can stand 10 um away, too far along the thin M6 straps.
  strap $grid M7 $macro_strap_m7 -offset [expr {[dict get $macro_strap_m7 pitch] / 4}]
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  add_pdn_connect -grid $grid -layers {M7 M8}
}
