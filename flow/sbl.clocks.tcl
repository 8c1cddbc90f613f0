# ============================================================================
# sbl.clocks.tcl : top clock root, partition and SRAM branches
# ============================================================================
# The tree builder balances only the top's registers. The partitions' clk
# pins and the SRAM clock pins come off the clock before it runs, and get
# branches of their own from a root buffer at the die centre afterwards.

proc top_clock_pins {masters pin_names} {
  set pins {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ni $masters} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $pin_names} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc partition_clock_pins {} {
  top_clock_pins $::block_masters [list $::partition_clock_pin]
}

proc sram_clock_pins {} {
  top_clock_pins $::macro_masters $::sram_clock_pins
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Clock latency midway between early and late, as the port budgets take it
proc pin_latency {pin corner} {
  set text ""
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "top clocks: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean_pin_latency {iterms corner} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [pin_latency [get_pins [iterm_name $iterm]] $corner]}]
  }
  expr {$sum / [llength $iterms]}
}

proc keep_clock_cell {buffer} {
  lappend ::top_clock_cells [get_full_name $buffer]
}

# ----------------------------------------------------------------------------
# Off the tree
# ----------------------------------------------------------------------------
proc detach_top_clock_pins {} {
  set ::top_clock_cells {}
  foreach iterm [concat [partition_clock_pins] [sram_clock_pins]] {
    if {[[$iterm getNet] getName] ne $::clock_port} {
      error "top clocks: [iterm_name $iterm] is not on $::clock_port"
    }
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Root at the die centre
# ----------------------------------------------------------------------------
# The port at the north edge drives one buffer at the centre of the bar. The
# register tree, the partition branch and the SRAM branch all start there.
proc build_clock_root {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set port_net [[$block findBTerm $::clock_port] getNet]

  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads [iterm_name $iterm]
  }
  set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  set ::clock_centre [list $x $y]
  set root [insert_buffer -buffer_cell $::clock_root_buffer -load_pins [get_pins $loads] \
    -location $::clock_centre -buffer_name clock_root -net_name clock_root]
  keep_clock_cell $root
  set ::clock_root_net [[[$block findInst [get_full_name $root]] findITerm Y] getNet]

  create_ndr -name top_clock \
    -width   [dict get $::top_clock_rule width] \
    -spacing [dict get $::top_clock_rule spacing]
  assign_ndr -ndr top_clock -net [$::clock_root_net getName]
  set ::clock_tree_built 1
}

# One buffer beside each pin, just outside the edge of its instance that the
# pin lies on, fed from the root net. The short net into the pin takes the
# root's wide rule along from insert_buffer, and loses it again, since a wide
# wire can't land on a pin among signal pins two tracks apart without
# breaking spacing.
proc outside_pin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  lassign [iterm_centre $iterm] x y
  set gap $::branch_buffer_gap
  set edges [list \
    [expr {$x - [$box xMin] / double($dbu)}] [list [expr {$x - $gap}] $y] \
    [expr {[$box xMax] / double($dbu) - $x}] [list [expr {$x + $gap}] $y] \
    [expr {$y - [$box yMin] / double($dbu)}] [list $x [expr {$y - $gap}]] \
    [expr {[$box yMax] / double($dbu) - $y}] [list $x [expr {$y + $gap}]]]
  set best ""
  foreach {distance location} $edges {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $location
    }
  }
  return $found
}

proc build_branch {name iterms} {
  set k 0
  foreach iterm $iterms {
    $iterm connect $::clock_root_net
    set buffer [insert_buffer -buffer_cell $::branch_buffer -load_pins [get_pins [iterm_name $iterm]] \
      -location [outside_pin $iterm] -buffer_name ${name}_$k -net_name ${name}_$k]
    keep_clock_cell $buffer
    [$iterm getNet] setNonDefaultRule NULL
    incr k
  }
}

# ----------------------------------------------------------------------------
# Balance and lead
# ----------------------------------------------------------------------------
# Offset of the partitions' registers from the top's at a corner: the
# partition pins' arrival plus the partition's own register latency, less
# the top's mean register arrival. Zero lines up the boundary registers.
proc partition_offset {corner} {
  set pin [mean_pin_latency [partition_clock_pins] $corner]
  set top [mean_clock_arrival $::clock_name $corner]
  expr {$pin + [dict get $::partition_latency $corner] - $top}
}

# Lead of each SRAM clock pin over the earliest register that drives the
# SRAM's inputs, worst over the pins
proc sram_clock_lead {corner} {
  set worst ""
  foreach iterm [sram_clock_pins] {
    set inst [[$iterm getInst] getName]
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni $::sram_clock_pins} {
        lappend inputs $pin
      }
    }
    set first ""
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set clock_pin [get_pins -quiet [get_full_name [get_property $start instance]]/CLK]
      if {$clock_pin eq ""} continue
      set latency [pin_latency $clock_pin $corner]
      if {$first eq "" || $latency < $first} {
        set first $latency
      }
    }
    if {$first eq ""} continue
    set lead [expr {$first - [pin_latency [get_pins [iterm_name $iterm]] $corner]}]
    if {$worst eq "" || $lead < $worst} {
      set worst $lead
    }
  }
  return $worst
}

proc report_top_clocks {} {
  foreach corner $::corners {
    puts [format "top clocks %-5s top registers %6.1f  partition pins %6.1f  partition offset %6.1f  SRAM lead %6.1f" \
      $corner [mean_clock_arrival $::clock_name $corner] [mean_pin_latency [partition_clock_pins] $corner] \
      [partition_offset $corner] [sram_clock_lead $corner]]
  }
}

# A delay buffer at the head of a branch, between the root net and the
# branch's own loads. Its net keeps the wide wire of the root, because the
# first one drives the branch buffers at the far pins; with rule 0 (the SRAM
# branch, sram_delay_rule) it takes the default width instead.
proc delay_branch {name k loads {cell ""} {rule 1}} {
  if {$cell eq ""} {
    set cell $::clock_delay_buffer
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
    -location $::clock_centre -buffer_name ${name}_$k -net_name ${name}_$k]
  keep_clock_cell $buffer
  set net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
  if {$rule} {
    assign_ndr -ndr top_clock -net [get_full_name $net]
  } else {
    [[ord::get_db_block] findNet [get_full_name $net]] setNonDefaultRule NULL
  }
  return [get_full_name $buffer]
}

proc root_loads {branch} {
  set loads {}
  foreach iterm [$::clock_root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]
    set own [expr {[regexp {^(partition_clock|sram_clock|partition_delay|sram_delay)_} $name]}]
    if {($branch eq "registers" && !$own) || ($branch ne "registers" && [string match ${branch}_* $name])} {
      lappend loads [iterm_name $iterm]
    }
  }
  return $loads
}

proc top_clock_faults {} {
  set found {}
  foreach corner $::corners {
    set offset [partition_offset $corner]
    if {abs($offset) > $::partition_offset_limit} {
      lappend found [format "partition offset %.1f ps at the %s corner, %.1f allowed" \
        $offset $corner $::partition_offset_limit]
    }
  }
  set lead $::sram_tree_lead
  if {$lead < $::sram_lead_min} {
    lappend found [format "SRAM lead %.1f ps at the fast corner, %.1f asked" $lead $::sram_lead_min]
  }
  return $found
}

# Whichever of the register tree and the partition branch comes first is
# delayed at its head, one buffer at a time, until the partitions' offset
# summed over the corners changes sign. The tree and the partitions scale
# differently between corners, so the sum centres the two offsets. The SRAM
# branch is then delayed until its lead over the registers falls under
# sram_lead_max, and it must still keep sram_lead_min.
proc partition_offset_sum {} {
  set sum 0.0
  foreach corner $::corners {
    set offset [partition_offset $corner]
    puts [format "top clocks: partition offset %.1f ps at the %s corner" $offset $corner]
    set sum [expr {$sum + $offset}]
  }
  return $sum
}

proc balance_top_clocks {} {
  estimate_parasitics -placement
  set sum [partition_offset_sum]
  if {$sum > 0} {
    set branch register_delay
    set loads [root_loads registers]
  } else {
    set branch partition_delay
    set loads [root_loads partition_clock]
  }
  set sign [expr {$sum > 0}]
  for {set k 0} {$k < $::clock_delay_max} {incr k} {
    set before $sum
    set buffer [delay_branch $branch $k $loads]
    set loads $buffer/A
    estimate_parasitics -placement
    set sum [partition_offset_sum]
    if {($sum > 0) == $sign} continue

    # Past the balance, the last buffer is tried in each size of the delay
    # cells, and the size that leaves the smallest sum stays, or none if the
    # sum before it was smaller. One buffer moves the slow corner by some
    # 38 ps, and the sizes step it by a few ps.
    set loads_before [lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] \
      -filter "direction == input"] {get_full_name $pin}]
    set best_cell ""
    set best_sum $before
    foreach cell [concat $::clock_delay_buffer $::clock_delay_sizes] {
      set ::top_clock_cells [lrange $::top_clock_cells 0 end-1]
      remove_buffers [get_cells $buffer]
      set buffer [delay_branch $branch $k $loads_before $cell]
      estimate_parasitics -placement
      set trial [partition_offset_sum]
      if {abs($trial) < abs($best_sum)} {
        set best_cell $cell
        set best_sum $trial
      }
    }
    set ::top_clock_cells [lrange $::top_clock_cells 0 end-1]
    remove_buffers [get_cells $buffer]
    if {$best_cell ne ""} {
      delay_branch $branch $k $loads_before $best_cell
      puts "top clocks: last delay buffer $best_cell"
    }
    estimate_parasitics -placement
    partition_offset_sum
    break
  }

  # The SRAM branch is priced as its wires will be extracted (the hook
  # sram_branch names the rules), since estimates from set_wire_rc put the
  # branch's long net to the VLAN table at 9.3 ps against 18.6 ps extracted,
  # and the lead at 49.2 ps against 31.7 ps (release 1.4). The other wires
  # keep the estimates that the repairs use.
  run_hook sram_branch
  set loads [root_loads sram_clock]
  for {set k 0} {$k < $::clock_delay_max} {incr k} {
    estimate_parasitics -placement
    set lead [sram_clock_lead fast]
    puts [format "top clocks: SRAM lead %.1f ps at the fast corner" $lead]
    if {$lead <= $::sram_lead_max} break
    set loads [delay_branch sram_delay $k $loads "" $::sram_delay_rule]/A
  }
  estimate_parasitics -placement
  set ::sram_tree_lead [sram_clock_lead fast]
  source $::flow_dir/sram_leads.tcl
  report_sram_leads tree
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer

  estimate_parasitics -placement
  report_top_clocks
  set found [top_clock_faults]
  if {[llength $found]} {
    flow_error "top clock branches" $found
  }
}
