# ============================================================================
# route.tcl : hook of the routing stage (place-and-route tool's own options)
# ============================================================================
# The tool's hold repair also pads ends that already meet the hold margin:
# in release 1.0 the repair on the routed top found one end under the 8 ps
# margin and added 1,440 buffers. With this option it repairs only the ends
# under the margin, to the margin, so the margin of the flow stays as it is
# and no buffer goes where it is met.
set ::hold_repair_options {-hold_missed_only}

# As at placement: no cures against crosstalk beyond the limits.
set_signoff_parts -noise_cures 0
