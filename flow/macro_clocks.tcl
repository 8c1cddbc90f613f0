# ============================================================================
# macro_clocks.tcl : macro clock pins ahead of the register tree
# ============================================================================
# The macros' clock pins are taken off the clock before the tree is built and
# get a branch of their own from the clock port afterwards. The register tree
# is then delayed at its root until every macro is clocked at least
# macro_clock_lead ahead of the registers that drive its inputs, at the fast
# corner, because the banks ask for 50 ps of hold.

proc macro_clock_pins {} {
  set pins {}
  foreach inst [macro_instances] {
    set iterm [$inst findITerm $::macro_clock_pin]
    if {$iterm ne "NULL"} {
      lappend pins $inst $iterm
    }
  }
  return $pins
}

# Clock latency midway between early and late, as the port budgets take it
proc clock_latency {pin corner} {
  set text ""
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "macro clocks: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Lead of each macro's clock over the earliest register that drives it
proc macro_clock_leads {corner} {
  set leads {}
  foreach {inst iterm} [macro_clock_pins] {
    set name   [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set first  ""
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set cell [get_property $start instance]
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {$clock_pin eq ""} continue
      set latency [clock_latency $clock_pin $corner]
      if {$first eq "" || $latency < $first} {
        set first $latency
      }
    }
    if {$first eq ""} continue
    set bank [clock_latency [get_pins $name/$::macro_clock_pin] $corner]
    lappend leads $name [expr {$first - $bank}] $bank $first
  }
  return $leads
}

proc report_macro_clock_leads {} {
  foreach corner $::corners {
    set worst ""
    foreach {name lead bank first} [macro_clock_leads $corner] {
      puts [format "macro clock %-40s %-5s macro %6.1f  first register %6.1f  lead %6.1f" \
        $name $corner $bank $first $lead]
      if {$worst eq "" || $lead < $worst} {
        set worst $lead
      }
    }
    set ::macro_clock_lead_$corner $worst
  }
}

# ----------------------------------------------------------------------------
# Off the tree
# ----------------------------------------------------------------------------
proc detach_macro_clocks {} {
  foreach {inst iterm} [macro_clock_pins] {
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Own branch
# ----------------------------------------------------------------------------
# One buffer a macro stands in the row next to its clock pin's edge, and one
# root buffer feeds them from the port. The long wires up to the pins get a
# wide rule, since the pins lie at the far end of the macros.
proc build_macro_clocks {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm $::macro_clock_port] getNet]

  create_ndr -name macro_clock \
    -width   [dict get $::macro_clock_rule width] \
    -spacing [dict get $::macro_clock_rule spacing]

  set inputs {}
  set xs {}
  set k 0
  foreach {inst iterm} [macro_clock_pins] {
    $iterm connect $port_net
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2.0 / $dbu ? $x - 0.6 : $x + 0.6}]
    set y [expr {[$box yMin] / double($dbu) - $::macro_clock_row_gap}]
    set name [$inst getName]/$::macro_clock_pin
    set buffer [insert_buffer -buffer_cell $::macro_clock_buffer -load_pins [get_pins $name] \
      -location [list $x $y] -buffer_name macro_clock_$k -net_name macro_clock_$k]
    lappend inputs [get_full_name $buffer]/A
    lappend xs $x
    lappend ::macro_clock_cells [get_full_name $buffer]
    incr k
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set root [insert_buffer -buffer_cell $::macro_clock_root -load_pins [get_pins $inputs] \
    -location [list $x $y] -buffer_name macro_clock_root -net_name macro_clock_root]
  lappend ::macro_clock_cells [get_full_name $root]

  foreach net [get_nets macro_clock_*] {
    assign_ndr -ndr macro_clock -net [get_full_name $net]
  }
}

# ----------------------------------------------------------------------------
# Register tree delay
# ----------------------------------------------------------------------------
# Each delay buffer goes between the port and the root of the register tree.
proc delay_register_tree {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $::macro_clock_port] getNet]
  for {set k 0} {$k < $::macro_clock_max_delays} {incr k} {
    estimate_parasitics -placement
    report_macro_clock_leads
    set lead $::macro_clock_lead_fast
    if {$lead >= $::macro_clock_lead} {
      return
    }
    set roots {}
    foreach iterm [$port_net getITerms] {
      if {[string match macro_clock_root* [[$iterm getInst] getName]]} continue
      lappend roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set buffer [insert_buffer -buffer_cell $::macro_clock_delay -load_pins [get_pins $roots] \
      -buffer_name clock_delay_$k -net_name clock_delay_$k]
    lappend ::macro_clock_cells [get_full_name $buffer]
    puts [format "macro clocks: lead %.1f at the fast corner, delay buffer %d added" $lead [expr {$k + 1}]]
  }
  estimate_parasitics -placement
  report_macro_clock_leads
  if {$::macro_clock_lead_fast < $::macro_clock_lead} {
    flow_error "macro clock lead" [list [format "%.1f ps at the fast corner after %d delay buffers, %.1f asked" \
      $::macro_clock_lead_fast $::macro_clock_max_delays $::macro_clock_lead]]
  }
}
