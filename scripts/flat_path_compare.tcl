# ============================================================================
# flat_path_compare.tcl : a partition path, flat and alone
# ============================================================================
set platform   $::env(PLATFORM_DIR)
set flow_dir   $::env(FLOW_DIR)
set corner     $::env(FLAT_CORNER)
set out        $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)
set way_master sbl_way

source $flow_dir/checks.tcl
set_thread_count $::env(FLAT_THREADS)

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_WAY_NETLIST FLAT_WAY_SPEF FLAT_SDC COMPARE_WAY_SDC} {
  if {![file readable $::env($name)]} {
    error "path compare: $name ($::env($name)) is missing"
  }
}
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
proc level_setting {level name} {
  set handle [open $::flow_dir/$level.cfg.tcl]
  set text [read $handle]
  close $handle
  if {![regexp -line [format {^set %s +\{([^\}]*)\}} $name] $text -> value]} {
    error "path compare: no literal $name in $level.cfg.tcl"
  }
  return $value
}

set cell_vts      [lsort -unique [concat [level_setting sbl cell_vts] [level_setting sbl_way cell_vts]]]
set macro_masters [lsort -unique [concat [level_setting sbl macro_masters] [level_setting sbl_way macro_masters]]]

define_corners $corner
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt $cell_vts {
  set tag [dict get {R RVT L LVT SL SLVT} $vt]
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${tag}_${process}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
set ::clock_tree_built 1

proc read_checked_sdc {file} {
  set text ""
  with_output_to_variable text [list read_sdc $file]
  puts -nonewline $text
  check_constraint_messages $text
}

proc path_text {from to} {
  set text ""
  with_output_to_variable text [list report_checks -path_delay max -from $from -to $to \
    -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 1]
  return $text
}

proc write_text {name text} {
  set handle [open $::out/$name w]
  puts -nonewline $handle $text
  close $handle
}

proc local_name {instance name} {
  if {$instance ne "" && [string match $instance/* $name]} {
    return [string range $name [string length $instance/] end]
  }
  return $name
}

proc data_input {name pin} {
  set text ""
  with_output_to_variable text [list report_checks -path_delay max -to [get_pins $pin] -digits 1]
  write_text $name.rpt $text
  if {![regexp {Startpoint: (\S+)} $text -> from] || ![regexp {(-?[\d.]+)\s+slack} $text -> slack]} {
    return "no timed path"
  }
  return "from $from, slack $slack"
}

# Points and totals of one report_checks path. Pins lose the instance prefix,
# so that the flat and the partition's own reports line up.
proc parse_path {text instance} {
  set points {}
  set totals {}
  set section launch
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-\d.\s]+?)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> numbers edge pin cell]} {
      set values [regexp -all -inline {\S+} $numbers]
      set fields [lrange {fanout cap slew delay time} end-[expr {[llength $values] - 1}] end]
      set point [dict create section $section edge $edge pin [local_name $instance $pin] cell $cell]
      foreach field $fields value $values {
        dict set point $field $value
      }
      lappend points $point
    } elseif {[regexp {^\s*(-?[\d.]+)?\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      dict set totals ${section}_edge $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)} \
                 $line -> delay time label]} {
      dict set totals [dict get {{clock uncertainty} uncertainty {clock reconvergence pessimism} crpr
                                 {library setup time} setup} $label] $delay
    } elseif {$section eq "launch" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
      dict set totals arrival $time
      set section capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      dict set totals slack $slack
    }
  }
  if {![dict exists $totals slack] || ![llength $points]} {
    error "path compare: no path in the report\n$text"
  }
  dict set totals points $points
  return $totals
}

# Clock arrival at both registers, and the data path between them. The
# launch clock is the point before the start register's output.
proc path_summary {path start} {
  set launch ""
  set capture ""
  set previous ""
  foreach point [dict get $path points] {
    if {[dict get $point section] eq "launch" && [dict get $point pin] eq $start} {
      set launch $previous
    }
    if {[dict get $point section] eq "capture"} {
      set capture [expr {[dict get $point time] - [dict get $path capture_edge]}]
    }
    set previous [dict get $point time]
  }
  list [dict get $path slack] $launch [format %.1f $capture] [dict get $path crpr] \
    [format %.1f [expr {[dict get $path arrival] - $launch}]] [dict get $path setup]
}

proc format_table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {[llength $widths] <= $column} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set lines {}
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      if {[string is double -strict $cell]} {
        lappend cells [format %${width}s $cell]
      } else {
        lappend cells [format %-${width}s $cell]
      }
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 1} {
      set rules {}
      foreach width $widths {
        lappend rules [string repeat - $width]
      }
      lappend lines [join $rules "  "]
    }
  }
  join $lines "\n"
}

# Inputs that the top drives from tie cells, as {port value}
proc tied_inputs {instance} {
  set tied {}
  foreach pin [get_pins $instance/* -filter "direction == input"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set master [get_property [get_property $driver instance] ref_name]
        if {[string match TIEHI* $master]} {
          dict set tied [local_name $instance [get_full_name $pin]] 1
        } elseif {[string match TIELO* $master]} {
          dict set tied [local_name $instance [get_full_name $pin]] 0
        }
      }
    }
  }
  return $tied
}

# Slew at the partition's first cells behind each input, as {port {pin slew}}
proc first_cell_slews {instance ports} {
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  set slews {}
  foreach port $ports {
    set net [get_nets -quiet $prefix$port]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} continue
      dict set slews $port [local_name $instance [get_full_name $pin]] [get_property $pin slew_max]
    }
  }
  return $slews
}

proc worst_slew {loads} {
  set worst 0.0
  foreach slew [dict values $loads] {
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Flat chip
# ----------------------------------------------------------------------------
read_verilog $::env(FLAT_WAY_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sbl
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_WAY_SPEF)
}
read_checked_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# worst path from and to registers of one instance
set registers [all_registers -edge_triggered]
set worst_instance ""
foreach instance $partitions {
  set own {}
  foreach cell $registers {
    if {[string match $instance/* [get_full_name $cell]]} {
      lappend own $cell
    }
  }
  set end [lindex [find_timing_paths -path_delay max -from $own -to $own] 0]
  dict set inside_worst $instance [list [format %.1f [get_property $end slack]] \
    [local_name $instance [get_full_name [get_property $end startpoint]]] \
    [local_name $instance [get_full_name [get_property $end endpoint]]]]
  if {$worst_instance eq "" || [get_property $end slack] < $lowest_slack} {
    set worst_instance $instance
    set lowest_slack [get_property $end slack]
  }
}
set instance [expr {[info exists ::env(COMPARE_INSTANCE)] && $::env(COMPARE_INSTANCE) ne "" ? \
                    $::env(COMPARE_INSTANCE) : $worst_instance}]
lassign [lrange [dict get $inside_worst $instance] 1 2] start end
set start_data [file dirname $start]/D

set text [path_text $instance/$start $instance/$end]
write_text flat.rpt $text
dict set paths flat [parse_path $text $instance]

foreach other $partitions {
  dict set same_path $other [dict get [parse_path [path_text $other/$start $other/$end] $other] slack]
}

# The start register's data input is constant flat where the top ties it.
set start_inputs [list flat [data_input start_flat $instance/$start_data]]

foreach other $partitions {
  dict set ties $other [tied_inputs $other]
}
set inputs {}
foreach pin [get_pins $instance/* -filter "direction == input"] {
  lappend inputs [local_name $instance [get_full_name $pin]]
}
foreach other $partitions {
  dict set flat_slews $other [first_cell_slews $other $inputs]
}

# ----------------------------------------------------------------------------
# Partition alone
# ----------------------------------------------------------------------------
# The partition is linked again as the top, with its own constraints, which
# drive every input with the sign-off's driver cell.
proc load_partition {spef} {
  link_design $::way_master
  read_spef $spef
  read_checked_sdc $::env(COMPARE_WAY_SDC)
  set_propagated_clock [all_clocks]
}

proc alone_path {name} {
  set text [path_text $::start $::end]
  write_text $name.rpt $text
  dict set ::paths $name [parse_path $text ""]
}

load_partition $::env(FLAT_WAY_SPEF)
alone_path alone
lappend start_inputs alone [data_input start_alone $start_data]
set alone_slews [first_cell_slews "" $inputs]

set signoff_spef [expr {[info exists ::env(COMPARE_SIGNOFF_SPEF)] ? $::env(COMPARE_SIGNOFF_SPEF) : ""}]
if {$signoff_spef ne "" && [file readable $signoff_spef]} {
  load_partition $signoff_spef
  alone_path alone_signoff
}

# The top's transitions are set at the first cells behind each input, so the
# partition's own input wire is not counted twice.
load_partition $::env(FLAT_WAY_SPEF)
dict for {port loads} [dict get $flat_slews $instance] {
  if {[dict exists $ties $instance $port]} continue
  dict for {pin slew} $loads {
    set_assigned_transition $slew [get_pins $pin]
  }
}
alone_path alone_top_slews

foreach other $partitions {
  load_partition $::env(FLAT_WAY_SPEF)
  dict for {port value} [dict get $ties $other] {
    set_case_analysis $value [get_ports $port]
  }
  alone_path alone_ties_$other
}

# ----------------------------------------------------------------------------
# Side by side
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Path $start to $end in $instance, $corner corner, setup, in ps."
lappend lines "Flat: both netlists with read_spef -path $::env(FLAT_WAY_SPEF) for each instance."
lappend lines "Alone: $way_master as the top, $::env(COMPARE_WAY_SDC), its port budgets and input driver."
lappend lines ""

set rows [list {run slack launch_clock capture_clock crpr data_path setup}]
foreach name [dict keys $paths] {
  lappend rows [list $name {*}[path_summary [dict get $paths $name] $start]]
}
lappend lines [format_table $rows] ""

dict for {name summary} $start_inputs {
  lappend lines "Start register data input $start_data, $name: $summary."
}
lappend lines ""

lappend lines "Points of the path, flat against alone (flow parasitics):" ""
set alone_points {}
foreach point [dict get $paths alone points] {
  dict set alone_points [list [dict get $point section] [dict get $point pin] [dict get $point edge]] $point
}
set rows [list {section pin edge cell flat_slew flat_cap flat_delay alone_slew alone_cap alone_delay difference}]
foreach point [dict get $paths flat points] {
  set key [list [dict get $point section] [dict get $point pin] [dict get $point edge]]
  set row [list {*}$key [dict get $point cell]]
  foreach field {slew cap delay} {
    lappend row [expr {[dict exists $point $field] ? [dict get $point $field] : ""}]
  }
  if {[dict exists $alone_points $key]} {
    set other [dict get $alone_points $key]
    foreach field {slew cap delay} {
      lappend row [expr {[dict exists $other $field] ? [dict get $other $field] : ""}]
    }
    lappend row [format %.1f [expr {[dict get $point delay] - [dict get $other delay]}]]
  } else {
    lappend row "" "" "" ""
  }
  lappend rows $row
}
lappend lines [format_table $rows] ""

lappend lines "The same path in every instance, flat and alone with that instance's tied inputs:" ""
set rows [list {instance flat alone_ties tied_inputs worst_inside worst_start worst_end}]
foreach other $partitions {
  lappend rows [list $other [dict get $same_path $other] [dict get $paths alone_ties_$other slack] \
    [dict size [dict get $ties $other]] {*}[dict get $inside_worst $other]]
}
lappend lines [format_table $rows] ""
write_text compare.rpt "[join $lines \n]\n"

# ----------------------------------------------------------------------------
# Input slews
# ----------------------------------------------------------------------------
set rows [list [list port alone {*}$partitions]]
foreach port $inputs {
  if {![dict exists $alone_slews $port]} continue
  set row [list $port [format %.1f [worst_slew [dict get $alone_slews $port]]]]
  foreach other $partitions {
    if {[dict exists $ties $other $port]} {
      lappend row tie[dict get $ties $other $port]
    } elseif {[dict exists $flat_slews $other $port]} {
      lappend row [format %.1f [worst_slew [dict get $flat_slews $other $port]]]
    } else {
      lappend row ""
    }
  }
  lappend rows $row
}
write_text input_slew.rpt "Worst slew at the first cells behind each input, in ps.\n\n[format_table $rows]\n"
