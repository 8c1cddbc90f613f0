# ============================================================================
# sbl_way.shift.sdc : partition constraints, scan shift mode
# ============================================================================

set core_period 10000.0

# The scan ports get 3 ns outside, which is the top's 2 ns at its own scan
# ports plus 1 ns for the run from the die's south edge to the partition.
set scan_budget 3000.0

# Shift mode holds scan_en high, so the chains shift and every clock gate
# stays open through its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sbl_way.tcl]
