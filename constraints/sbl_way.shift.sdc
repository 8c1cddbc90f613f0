# ============================================================================
# sbl_way.shift.sdc : partition constraints, scan shift mode
# ============================================================================

set core_period 10000.0

# The scan ports get 3 ns outside, which is the top's 2 ns at its own scan
# ports plus 1 ns for the run from the die's south edge to the partition.
set scan_budget 3000.0

# One shift file serves both grades. The functional ports keep the slower
# grade's 565 ps, which meets the faster grade's 533 ps too, and cfg_seed,
# whose minimum equals its maximum in the functional files, takes 533 ps as
# its minimum, so that both grades' budgets hold.
set top_side 565.0
set seed_min 533.0

# Shift mode holds scan_en high, so the chains shift and every clock gate
# stays open through its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sbl_way.tcl]
