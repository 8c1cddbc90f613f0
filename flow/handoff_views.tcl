# ============================================================================
# handoff_views.tcl : constraints of one mode on the routed database
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl

# The extracted wires go in before the constraints, so that each port budget
# counts from the register nearest the mean clock arrival of the final tree.
set ::clock_tree_built 1
read_db $build/6_finish.odb
source $platform/setRC.tcl
read_spef $build/6_finish.spef
read_constraints

write_sdc $::env(HANDOFF_SDC)
puts "constraints $level: [file tail $::env(SDC_FILE)] written to $::env(HANDOFF_SDC)"
