# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

proc flow_error {what lines} {
  foreach line [lrange $lines 0 19] {
    puts "  $line"
  }
  if {[llength $lines] > 20} {
    puts "  ... [expr {[llength $lines] - 20}] more"
  }
  error "check failed: $what ([llength $lines])"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
proc check_constraint_messages {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
      lappend found $line
    }
  }
  if {[llength $found]} {
    flow_error "constraints that match nothing" $found
  }
}

proc check_timing_setup {} {
  set text ""
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
      -no_output_delay -loops -generated_clocks
  }
  puts -nonewline $text
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (is|are) [0-9]+ } $line]} {
      lappend found $line
    }
  }
  if {[llength $found]} {
    flow_error "timing setup" $found
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc check_macros {spacing} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set dbu   [$block getDbUnitsPerMicron]
  set gap   [expr {round($spacing * $dbu)}]
  set die   [$block getDieArea]
  set found {}
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend found "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 % $grid || $y0 % $grid} {
      lappend found "$name is off the manufacturing grid at ($x0 $y0)"
    }
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      lappend found "$name lies outside the die"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 + $gap && $ox0 < $x1 + $gap && $y0 < $oy1 + $gap && $oy0 < $y1 + $gap} {
        lappend found "$name is within [format %.3f $spacing] um of $other"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {[llength $found]} {
    flow_error "macro placement" $found
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
proc check_supplies {nets} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      } elseif {[$net getSigType] ne $type} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $found]} {
    flow_error "supply connections" $found
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} result] || $result == 0} {
      flow_error "power grid of $net" [list "check_power_grid: $result"]
    }
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
proc check_cell_placement {} {
  if {[catch {check_placement -verbose} result]} {
    flow_error "cell placement" [list $result]
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# One line a marker, its rule and layer, from the router's check report
proc drc_markers {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set found {}
  set rule ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*violation type:\s*(.+)$} $line -> rule]} continue
    if {[regexp {^\s*bbox = (.+)$} $line -> box] && $rule ne ""} {
      lappend found "$rule $box"
      set rule ""
    }
  }
  return $found
}
