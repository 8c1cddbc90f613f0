# ============================================================================
# sbl.func.sdc : top-level constraints, functional mode, 1.0625 GHz grade
# ============================================================================

set core_period 941.0

# The scan ports carry no function in this mode. They take 200 ps outside,
# which leaves room for the run along the south arm to the partitions.
set scan_budget 200.0

# Functional mode holds scan_en low, so the scan muxes pass functional data
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sbl.tcl]
