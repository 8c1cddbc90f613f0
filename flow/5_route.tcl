# ============================================================================
# 5_route.tcl : global route, repair on routed estimates, detailed route
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb
skip_port_path_hold
set_wire_rc -clock -layer $clock_wire_layer
run_hook route
source $flow_dir/sram_leads.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

proc route_globally {report} {
  set text ""
  with_output_to_variable text {
    global_route -congestion_iterations 50 -allow_congestion -verbose \
      -congestion_report_file $report
  }
  puts -nonewline $text
  route_overflow $text
}

file mkdir $build/reports
route_globally $build/reports/5_route.congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_sram_leads grt1 1
repair_design
repair_setup
report_sram_leads repair 1

# The layout is built to the faster grade, and the slower grade keeps the
# power goals of release 1.0. Paths with setup slack beyond the recovery
# margin give it back in smaller and slower cells, ahead of the hold repair.
# The smaller drivers can break a slew limit (a write-data net across the
# eight banks read 321 ps against 320 ps in the sign-off), so the electrical
# repair runs again after it, with a margin for the sign-off's extraction.
if {$power_recovery > 0} {
  repair_timing -recover_power $power_recovery -setup_margin $power_recovery_margin
  repair_design -slew_margin $power_recovery_slew_margin
}
repair_hold $hold_margin
report_sram_leads hold1 1

# Inputs that still meet logic directly get their own buffer. In the
# partition these are the ones that need no hold buffer, such as cfg_seed.
buffer_lone_inputs $input_port_buffer
detailed_placement
check_cell_placement
global_connect

set overflow [route_globally $build/reports/5_route.congestion.rpt]
estimate_parasitics -global_routing
report_sram_leads grt2 1

# The hold repair above priced the wires of the first global route, which
# the second one moves (at the top in trial t7 of release 1.4, a scan input's
# path went from +12.6 to -10.3 ps). Ends that fall under the hold margin on
# the second route are repaired on it, and only the nets that the repair
# touches are routed again.
if {[worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  repair_hold $hold_margin
  detailed_placement
  check_cell_placement
  global_connect
  set text ""
  with_output_to_variable text { global_route -end_incremental }
  puts -nonewline $text
  # The router prints no usage table for an incremental route, so the
  # overflow of these nets is not measured here; the detailed route's
  # violation count (the drc figure) stands for it.
  if {[regexp {Total\s+\d+\s+\d+\s+[\d.]+%} $text]} {
    set overflow [expr {max($overflow, [route_overflow $text])}]
  } else {
    puts "global route: the incremental route's overflow is not reported by the router"
  }
  estimate_parasitics -global_routing
  report_sram_leads hold2 1
}
report_timing_paths 5_grt

# Detailed routing starts only from a clean global route with timing close
# to met.
set setup_slack [worst_slack -max -corner slow]
set hold_slack  [worst_slack -min -corner fast]
if {$overflow > 0} {
  flow_error "global route overflow" [list "$overflow gcells over capacity"]
}
if {$setup_slack < $route_min_slack || $hold_slack < $route_min_slack} {
  flow_error "timing before detailed routing" \
    [list [format "setup %.1f ps, hold %.1f ps, %.1f ps allowed" $setup_slack $hold_slack $route_min_slack]]
}
puts [format "global route: setup %.1f ps, hold %.1f ps, overflow %d" $setup_slack $hold_slack $overflow]
write_guides $build/5_route.guide

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/5_route.drc.rpt -verbose 1
run_hook routed

# The platform's LEF has no antenna rules, so this normally finds nothing.
if {[check_antennas -report_file $build/reports/5_route.antenna.rpt] > 0} {
  if {$antenna_diode eq ""} {
    flow_error "antenna rules" [list "violations, and no diode cell to repair them"]
  }
  repair_antennas $antenna_diode
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/5_route.drc.rpt -verbose 1
}

# The database is written before extraction, which drops the router's patches.
write_stage 5_route

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_sram_leads routed 1
check_sram_leads routed $routed_sram_lead
report_stage 5_route [dict create overflow $overflow]
