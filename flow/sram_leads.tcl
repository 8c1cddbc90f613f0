# ============================================================================
# sram_leads.tcl : each SRAM's clock lead and the clock paths behind it
# ============================================================================
# The lead of an SRAM is the earliest clock arrival at a register that drives
# one of its inputs, less the arrival at its clock pin, both taken midway
# between early and late as the port budgets take them. Both levels use it:
# the partition's eight banks and the top's VLAN table and learn queue.

proc lead_sram_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] ni $::macro_masters} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend pins [$inst getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc lead_latency {pin corner} {
  set text ""
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "SRAM leads: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Earliest register clock pin that drives the SRAM's inputs other than its
# clocks, as {pin arrival}
proc lead_first_register {inst corner} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
      lappend inputs $pin
    }
  }
  set first ""
  set first_pin ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set clock_pin [get_pins -quiet [get_full_name [get_property $start instance]]/CLK]
    if {$clock_pin eq ""} continue
    set latency [lead_latency $clock_pin $corner]
    if {$first eq "" || $latency < $first} {
      set first $latency
      set first_pin [get_full_name $clock_pin]
    }
  }
  list $first_pin $first
}

# Clock path of a pin back to the port: the pins of each buffer or gate on
# the way, sink first
proc lead_clock_path {pin_name} {
  set block [ord::get_db_block]
  set path {}
  set iterm [$block findITerm $pin_name]
  for {set depth 0} {$depth < 40 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend path "[$inst getName]/[[$driver getMTerm] getName]"
    set next "NULL"
    foreach name {A CLK} {
      set next [$inst findITerm $name]
      if {$next ne "NULL"} break
    }
    if {$next eq "NULL"} break
    lappend path "[$inst getName]/[[$next getMTerm] getName]"
    set iterm $next
  }
  return $path
}

# Wire length (um) of a net on the database, routed or not
proc lead_net_length {pin_name} {
  set block [ord::get_db_block]
  set net [[$block findITerm $pin_name] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "-"
  }
  format %.1f [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
}

# One line a SRAM and corner, and with detail, the arrival at each pin on
# the SRAM's clock path and on its first register's
proc report_sram_leads {label {detail 0}} {
  set worst ""
  foreach {inst pin} [lead_sram_pins] {
    foreach corner $::corners {
      set bank [lead_latency [get_pins $pin] $corner]
      lassign [lead_first_register $inst $corner] first_pin first
      if {$first eq ""} continue
      set lead [expr {$first - $bank}]
      puts [format "sram lead %-10s %-42s %-5s pin %6.1f  first %6.1f  lead %6.1f  (%s)" \
        $label $pin $corner $bank $first $lead $first_pin]
      if {$corner eq "fast" && ($worst eq "" || $lead < $worst)} {
        set worst $lead
      }
      if {$detail} {
        foreach {side start} [list sram $pin register $first_pin] {
          set line {}
          foreach node [lreverse [concat [list $start] [lead_clock_path $start]]] {
            lappend line [format "%s=%.1f" $node [lead_latency [get_pins $node] $corner]]
          }
          puts "sram path $label $corner $side: [join $line {  }]"
        }
      }
    }
  }
  return $worst
}

# The stage that first sees routed, extracted wires stops the build where an
# SRAM's lead at the fast corner falls under the specification's floor.
proc check_sram_leads {label floor} {
  set worst [report_sram_leads $label]
  if {$worst eq ""} {
    flow_error "SRAM clock lead" [list "no SRAM clock pin with a driving register was found"]
  }
  puts [format "sram lead %s: worst %.1f ps at the fast corner, %.1f asked" $label $worst $floor]
  if {$worst < $floor} {
    flow_error "SRAM clock lead" [list [format "%.1f ps at the fast corner on the %s wires, %.1f asked" \
      $worst $label $floor]]
  }
  return $worst
}

# Hold buffers of the repairs (named holdN) in the logic that drives the
# SRAMs' inputs other than their clocks
proc report_sram_input_hold_cells {label} {
  set total 0
  foreach {inst pin} [lead_sram_pins] {
    if {[info exists seen($inst)]} continue
    set seen($inst) 1
    set inputs {}
    foreach input [get_pins -of_objects [get_cells $inst] -filter "direction == input"] {
      if {[get_property $input lib_pin_name] ni {clk rclk wclk}} {
        lappend inputs $input
      }
    }
    set count 0
    foreach cell [get_fanin -to $inputs -only_cells -flat] {
      if {[regexp {^hold\d+$} [get_full_name $cell]]} {
        incr count
      }
    }
    puts [format "sram hold cells %-10s %-36s %d" $label $inst $count]
    incr total $count
  }
  return $total
}
