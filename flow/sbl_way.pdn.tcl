# ============================================================================
# sbl_way.pdn.tcl : partition power grid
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

# The core straps stop at the banks, so one pair of M5 straps in each gap
# between pairs of banks joins the M6 straps over the banks to the band.
set pair_span [expr {2 * [dict get $strap_m5 width] + [dict get $strap_m5 spacing]}]
foreach gap $pair_gaps {
  strap core M5 $strap_m5 -offset [expr {$gap - $pair_span / 2 - $core_x0}] -number_of_straps 1
}
strap core M6 $strap_m6 -offset [dict get $strap_m6 offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bank grids
# ----------------------------------------------------------------------------
# The pin escape of a channel runs up on M5 over the banks, so each bank gets
# its M5 straps only outside the strip next to its pins. The grid's halo
# covers the channel, which keeps the core straps out of it too.
set strap_count [expr {int(($bank_width - $bank_pin_keepout) / [dict get $bank_strap_m5 pitch])}]
set strap_edge  [expr {[dict get $bank_strap_m5 pitch] / 4}]
set channel_halo [expr {$bank_channel / 2}]

foreach {grid orients offset halo} [list \
    bank_pins_west {R0 MX} [expr {$bank_pin_keepout + $strap_edge}] [list $channel_halo $bank_halo 0 0] \
    bank_pins_east {MY R180} $strap_edge [list 0 $bank_halo $channel_halo 0]] {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $bank_master \
    -orient $orients -halo $halo
  strap $grid M5 $bank_strap_m5 -offset $offset -number_of_straps $strap_count
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
