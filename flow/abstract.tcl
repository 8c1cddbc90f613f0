# ============================================================================
# abstract.tcl : abstract and timing view of the placed partition
# ============================================================================
# One corner a session, since a view written with both loaded takes the slow
# clock-to-output at the fast corner too. The constraints are a copy without
# set_driving_cell, whose driver would otherwise count into every arc.
source $::env(FLOW_DIR)/setup.tcl
set corner [lindex $corners 0]
load_stage $build/2_place.odb
estimate_parasitics -placement

write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level \
  $build/abstract/$level.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}
