# ============================================================================
# report.tcl : stage reports and figures
# ============================================================================

proc design_figures {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  dict create \
    cells          $cells \
    cell_area_um2  [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2  [format %.1f $core_area] \
    utilization_pct [format %.2f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}

proc timing_figures {} {
  dict create \
    wns_ps  [format %.1f [worst_slack -max -corner slow]] \
    tns_ps  [format %.1f [total_negative_slack -max -corner slow]] \
    hold_ps [format %.1f [worst_slack -min -corner fast]]
}

proc write_figures {stage figures} {
  set file [open $::build/$stage.figures w]
  dict for {key value} $figures {
    puts $file [format "%-16s %s" $key $value]
  }
  close $file
  dict for {key value} $figures {
    puts [format "figure %-16s %s" $key $value]
  }
}

proc report_timing_paths {stage} {
  set reports $::build/reports
  file mkdir $reports
  report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt

  # worst path of each kind
  set macros {}
  foreach master [concat $::macro_masters $::block_masters] {
    lappend macros {*}[get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  }
  set groups [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]]
  if {[llength $macros]} {
    lappend groups from_macros [list -from $macros] to_macros [list -to $macros]
  }
  set file [open $reports/$stage.groups.rpt w]
  foreach {name options} $groups {
    set text ""
    with_output_to_variable text {
      report_checks -path_delay max -corner slow {*}$options -format end -digits 1
    }
    puts $file "== $name\n$text"
  }
  close $file
}

proc report_stage {stage {extra {}}} {
  set figures [design_figures]
  if {$stage ne "1_floorplan"} {
    report_timing_paths $stage
    set figures [dict merge $figures [timing_figures]]
  }
  write_figures $stage [dict merge $figures $extra]
}

# Overflow from the router's usage table, summed over the layers
proc route_overflow {text} {
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> max_h max_v total]} {
      return $total
    }
  }
  error "global route: no usage table in the router's report"
}
