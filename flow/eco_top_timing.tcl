# ============================================================================
# eco_top_timing.tcl : frozen top timed against new partition views
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_TOP_START)
skip_port_path_hold
read_spef $::env(ECO_TOP_SPEF)

source $flow_dir/sbl.clocks.tcl
report_top_clocks
report_stage eco_views
