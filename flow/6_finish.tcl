# ============================================================================
# 6_finish.tcl : fillers, supply connections, final checks and database
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
load_stage $build/5_eco.odb
skip_port_path_hold
run_hook finish

# ----------------------------------------------------------------------------
# Fillers and supplies
# ----------------------------------------------------------------------------
# Placement blockages (the head rows of the top's north arm) go first, so that
# fill joins every cell's n-well to the taps at the rows' ends.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_masters
global_connect
check_cell_placement
check_supplies {VDD VSS}

# ----------------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------------
file mkdir $build/reports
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
if {[info exists macro_clock_pin]} {
  source $flow_dir/macro_clocks.tcl
  report_macro_clock_leads
}
if {$level eq "sbl"} {
  source $flow_dir/sbl.clocks.tcl
  report_top_clocks
}
source $flow_dir/sram_leads.tcl
report_sram_leads finish 1
report_stage 6_finish [dict create drc [llength $markers]]
