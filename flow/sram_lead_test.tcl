# ============================================================================
# sram_lead_test.tcl : the route stage's SRAM lead check on a bad input
# ============================================================================
# On a level's routed, extracted database, the check must pass at the
# specification's floor and fail with the floor 1 ps above the worst lead
# that it measures there.
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_route.odb
skip_port_path_hold
read_spef $build/5_route.spef
source $flow_dir/sram_leads.tcl

set worst [check_sram_leads self-test $routed_sram_lead]
set floor [expr {$worst + 1.0}]
if {![catch {check_sram_leads self-test $floor} message]} {
  error [format "self-test: the SRAM lead check passed with the floor at %.1f ps" $floor]
}
puts [format "PASS self-test of %s: the SRAM lead check passes at %.1f ps and fails at %.1f ps (%s)" \
  $level $routed_sram_lead $floor $message]
