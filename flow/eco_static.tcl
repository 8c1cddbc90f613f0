# ============================================================================
# eco_static.tcl : static entries never expire, metal-only ECO
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_START)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Compare stage registers
# ----------------------------------------------------------------------------
# res_expired takes old D & ~static. The static flag is c6_word[99], and its
# register has QN only, which is the inverted flag the gate needs.
set expired_register {res_expired$_DFF_P_}
set static_register  {c6_word[99]$_DFF_P_}
set new_net_name     res_expired_next

foreach name [list $expired_register $static_register] {
  if {[$block findInst $name] eq "NULL"} {
    error "eco: no register $name"
  }
}
set expired_pin [[$block findInst $expired_register] findITerm D]
set static_pin  [[$block findInst $static_register] findITerm QN]
set old_net     [$expired_pin getNet]
set static_net  [$static_pin getNet]
if {[$block findNet $new_net_name] ne "NULL"} {
  error "eco: net $new_net_name exists already, so the change is in"
}

set old_driver ""
foreach iterm [$old_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set old_driver $iterm
  }
}
if {$old_driver eq ""} {
  error "eco: [$old_net getName] on $expired_register/D has no driving cell"
}

proc pin_distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2.0}]
  set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2.0}]
  return [expr {($dx + $dy) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Spare gate
# ----------------------------------------------------------------------------
# A free spare still has both inputs on its own tie net. It is ranked by the
# Manhattan length of its three new connections. The old D net's driver
# stands beside res_expired, so the wire to A and the wire from Y both run
# back to that register.
set spare ""
set spare_cost 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_AND2x2_* $name] || [string match *_tie $name]} continue
  set tie_net [$block findNet ${name}_low]
  if {$tie_net eq "NULL" || [[$inst findITerm A] getNet] ne $tie_net
      || [[$inst findITerm B] getNet] ne $tie_net || [[$inst findITerm Y] getNet] ne "NULL"} {
    puts "eco: $name is in use"
    continue
  }
  set to_expired [pin_distance [$inst findITerm Y] $expired_pin]
  set to_static  [pin_distance [$inst findITerm B] $static_pin]
  set to_driver  [pin_distance [$inst findITerm A] $old_driver]
  set cost [expr {$to_expired + $to_static + $to_driver}]
  puts [format "eco: %-16s Y to res_expired/D %6.2f um, B to c6_word\[99\]/QN %6.2f um, A to %s %6.2f um" \
    $name $to_expired $to_static [[$old_driver getInst] getName]/[[$old_driver getMTerm] getName] $to_driver]
  if {$spare eq "" || $cost < $spare_cost} {
    set spare $inst
    set spare_cost $cost
  }
}
if {$spare eq ""} {
  error "eco: no free AND2x2 spare"
}
set spare_name [$spare getName]
set tie_net    [$block findNet ${spare_name}_low]
puts [format "eco: %s chosen, %.2f um of new connections" $spare_name $spare_cost]

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# layers and adjustments of the route stage
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The spares are dont_touch, and the database refuses to rewire them
# (ODB-0369, ODB-0370), so the flag is lifted for the edit and set again.
$spare setDoNotTouch 0

set new_net [odb::dbNet_create $block $new_net_name]
$new_net setSigType SIGNAL
foreach {pin net} [list A $old_net B $static_net] {
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
$expired_pin disconnect
$expired_pin connect $new_net
[$spare findITerm Y] connect $new_net

$spare setDoNotTouch 1

set touched [list $old_net $static_net $new_net $tie_net]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: nets to route again: [join [lmap net $touched {$net getName}] {, }]"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router can stop on a pin without an access point (DRT-1231) on a net
# that was never touched. That net's wire is destroyed as well, and the route
# is run once more.
file mkdir $build/reports
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/6_finish.route.drc.rpt -verbose 1]

set text ""
set failed [catch {with_output_to_variable text { detailed_route {*}$route_args }} message]
puts -nonewline $text
if {$failed} {
  set blocked {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend blocked [$iterm getNet]
    }
  }
  if {![llength $blocked]} {
    error $message
  }
  foreach net [lsort -unique $blocked] {
    puts "eco: DRT-1231 on [$net getName], its wire is routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend touched $net
  }
  detailed_route {*}$route_args
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
global_connect
check_cell_placement
drt::check_drc -output_file $build/reports/6_finish.drc.rpt
set markers [drc_markers $build/reports/6_finish.drc.rpt]
if {[llength $markers]} {
  flow_error "routing rules" $markers
}
set antenna_violations [check_antennas -report_file $build/reports/6_finish.antenna.rpt]
if {$antenna_violations > 0} {
  flow_error "antenna rules" [list "$antenna_violations violations"]
}

# The database is written before extraction, which drops the router's patches.
write_stage 6_finish

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_finish.spef
read_spef $build/6_finish.spef

set endpoint [get_pins -of_objects [get_cells $expired_register] -filter "lib_pin_name == D"]
set through  [get_pins -of_objects [get_cells $spare_name] -filter "lib_pin_name == B"]
set eco_report $build/reports/6_finish.eco.rpt
set handle [open $eco_report w]
foreach {kind corner} {max slow min fast} {
  set text ""
  with_output_to_variable text {
    report_checks -path_delay $kind -corner $corner -to $endpoint -fields {slew cap input_pins fanout} -digits 1
    report_checks -path_delay $kind -corner $corner -through $through -to $endpoint \
      -fields {slew cap input_pins fanout} -digits 1
  }
  puts $handle $text
  set worst [get_property [find_timing_paths -path_delay $kind -corner $corner -to $endpoint] slack]
  set path  [get_property [find_timing_paths -path_delay $kind -corner $corner -through $through -to $endpoint] slack]
  set check [dict get {max setup min hold} $kind]
  puts [format "eco: %s %s at %s/D: worst %.1f ps, from %s through %s/B %.1f ps" \
    $corner $check $expired_register $worst $static_register $spare_name $path]
  dict set slacks d_${check}_ps [format %.1f $worst]
  dict set slacks static_${check}_ps [format %.1f $path]
}
close $handle

report_stage 6_finish [dict merge [dict create drc [llength $markers] antenna $antenna_violations \
  eco_spare $spare_name eco_nets [llength $touched]] $slacks]
