# ============================================================================
# views.tcl : abstract and timing views of the routed partition
# ============================================================================
# One corner a session, since a view written with several loaded takes the
# slow clock-to-output at the other corners too. The constraints are a copy
# without set_driving_cell, whose driver would otherwise count into every arc.
source $::env(FLOW_DIR)/setup.tcl
set corner [lindex $corners 0]
set views  $::env(VIEWS_DIR)

set ::clock_tree_built 1
load_stage $build/6_finish.odb
read_spef $build/6_finish.spef

write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level \
  $views/${level}_$corner.lib

# Mean register latency from the clk pin, which the top's tree leads by
set latency [mean_clock_arrival clk $corner]
set handle [open $views/${level}_$corner.latency w]
puts $handle [format %.1f $latency]
close $handle
puts "view $level $corner: mean register latency [format %.1f $latency] ps"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
