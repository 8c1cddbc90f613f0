# ============================================================================
# 2_place.tcl : global placement, scan chains, spares, legal placement
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/1_floorplan.odb
run_hook place

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density
source $flow_dir/scan_stitch.tcl
source $flow_dir/$level.pins.tcl
foreach {from to} $port_paths {
  place_port_path $from $to $port_path_depth
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
# The chains stay out of it: they would pull each flop towards its neighbours
# in a chain order that the tree stage replaces, away from its logic.
set scan_stage apart
source $flow_dir/scan_stitch.tcl
global_placement -timing_driven -routability_driven -density $place_density
set scan_stage place_again
source $flow_dir/scan_stitch.tcl
if {$spare_anchor ne ""} {
  source $flow_dir/spare_cells.tcl
}

# ----------------------------------------------------------------------------
# Electrical and timing repair, legal placement
# ----------------------------------------------------------------------------
# Setup is repaired on ideal clocks here, so that the partition's timing views
# and the top's long wires in the bar start from sized drivers.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_cell_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_macros $macro_spacing
check_supplies {VDD VSS}
check_timing_setup

estimate_parasitics -placement
report_stage 2_place
write_stage 2_place
