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

# The SRAM clock nets keep to the clock layers, whose wide rule they carry.
# Without this the router took one partition bank's clock 46 um along M3 at
# the default width, which cut that bank's clock lead at FF from about 46 ps
# to 15.7 ps.
set sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_nets [[$iterm getNet] getName]
    }
  }
}
set_net_routing -layers $::clock_layers [get_nets [lsort -unique $sram_clock_nets]]
puts "route hook: [llength [lsort -unique $sram_clock_nets]] SRAM clock nets on $::clock_layers"
