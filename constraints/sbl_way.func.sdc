# ============================================================================
# sbl_way.func.sdc : partition constraints, functional mode, 1.0625 GHz grade
# ============================================================================

set core_period 941.0

# The scan ports carry no function in this mode and take the budget of the
# other boundary ports.
set scan_budget [expr {round(0.6 * $core_period)}]

# Functional mode holds scan_en low, so the scan muxes pass functional data
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sbl_way.tcl]
