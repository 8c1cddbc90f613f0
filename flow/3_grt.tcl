# ============================================================================
# 3_grt.tcl : global route, congestion and timing on routed estimates
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/2_place.odb
run_hook grt

foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $build/reports
set text ""
with_output_to_variable text {
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $build/reports/3_grt.congestion.rpt
}
puts -nonewline $text
set overflow [route_overflow $text]

estimate_parasitics -global_routing
report_stage 3_grt [dict create overflow $overflow]
write_guides $build/3_grt.guide
write_global_route_segments $build/3_grt.segments
write_stage 3_grt
