# ============================================================================
# sbl.shift.sdc : top-level constraints, scan shift mode
# ============================================================================

set core_period 10000.0

# The tester's side of each scan port takes 2 ns of the 10 ns shift period.
set scan_budget 2000.0

# The crossings between clk and pclk keep one functional core period of the
# faster grade (889 ps), which serves both grades.
set crossing_bound 889.0

# Shift mode holds scan_en high, so the chains shift and every clock gate
# stays open through its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sbl.tcl]
