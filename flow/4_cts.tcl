# ============================================================================
# 4_cts.tcl : clock tree, macro clocks, repair after the tree
# ============================================================================
source $::env(FLOW_DIR)/setup.tcl
load_stage $build/3_grt.odb
run_hook cts

# ----------------------------------------------------------------------------
# Output buffers
# ----------------------------------------------------------------------------
# An output whose net also feeds logic inside, such as the last flop of a
# scan chain, gets a buffer that drives the port alone. So does an output
# that a partition drives, such as the scan outputs of the partitions' chains.
set block [ord::get_db_block]
proc buffer_shared_outputs {} {
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set from_block 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set from_block 1
      }
    }
    if {[llength [$net getITerms]] < 2 && !$from_block} continue
    insert_buffer -buffer_cell $::port_buffer -load_pins [get_ports [$term getName]] \
      -buffer_name port_buffer -net_name port_buffer
  }
}
buffer_shared_outputs

# At the top, an input that reaches logic other than one buffer (lrn_valid
# and the last scan input) gets a buffer of its own too. It is kept from
# the repairs, which would take it out again.
if {$level eq "sbl"} {
  buffer_lone_inputs $input_port_buffer
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer

set macro_clock_cells {}
if {[info exists macro_clock_pin]} {
  source $flow_dir/macro_clocks.tcl
  detach_macro_clocks
}
if {$level eq "sbl"} {
  source $flow_dir/sbl.clocks.tcl
  detach_top_clock_pins
}

clock_tree_synthesis -max_skew $cts_max_skew {*}[expr {[info exists cts_args] ? $cts_args : {}}]

if {[info exists macro_clock_pin]} {
  build_macro_clocks
  delay_register_tree
  set_dont_touch [get_cells $macro_clock_cells]
}
if {$level eq "sbl"} {
  build_clock_root
  build_branch partition_clock [partition_clock_pins]
  build_branch sram_clock [sram_clock_pins]
  balance_top_clocks
  set_dont_touch [get_cells $top_clock_cells]
}

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# The chains are stitched again now that each flop has its clock leaf, so
# that a shift path runs between flops of one leaf wherever it can. A new
# chain end that also feeds logic gets its port buffer here.
set scan_stage cts
source $flow_dir/scan_stitch.tcl
buffer_shared_outputs

# ----------------------------------------------------------------------------
# Port budgets from the tree
# ----------------------------------------------------------------------------
# The constraints are read again once the tree stands, so that every port
# delay counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
skip_port_path_hold
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_setup
relax_register_vt $register_vt_floor
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_cell_placement
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_supplies {VDD VSS}
check_timing_setup

estimate_parasitics -placement
if {[info exists macro_clock_pin]} {
  report_macro_clock_leads
}
if {$level eq "sbl"} {
  report_top_clocks
}
source $flow_dir/sram_leads.tcl
report_sram_leads cts 1
report_clock_skew -digits 1
report_stage 4_cts
write_stage 4_cts
