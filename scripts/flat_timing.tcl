# ============================================================================
# flat_timing.tcl : one mode and corner of the flat chip
# ============================================================================
set platform   $::env(PLATFORM_DIR)
set flow_dir   $::env(FLOW_DIR)
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set out        $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)
set way_master sbl_way

source $flow_dir/checks.tcl
set_thread_count $::env(FLAT_THREADS)

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_WAY_NETLIST FLAT_WAY_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    error "flat timing: $name ($::env($name)) is missing"
  }
}
file mkdir $out
set report [open $out/flat_timing.rpt w]

proc section {name} {
  puts $::report "== $name"
}

proc record {args} {
  puts $::report [join $args " "]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The threshold voltages and macros are those each level's layout reads, taken
# from the literal settings in its file. The partition's own timing views are
# not read, since its netlist takes their place.
proc level_setting {level name} {
  set handle [open $::flow_dir/$level.cfg.tcl]
  set text [read $handle]
  close $handle
  if {![regexp -line [format {^set %s +\{([^\}]*)\}} $name] $text -> value]} {
    error "flat timing: no literal $name in $level.cfg.tcl"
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
# Netlists and parasitics
# ----------------------------------------------------------------------------
read_verilog $::env(FLAT_WAY_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sbl

section design
record mode $mode
record corner $corner
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $way_master} {
    error "flat timing: no $way_master instance $instance in the top"
  }
  record cells $instance [llength [get_cells -quiet $instance/*]]
}

read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_WAY_SPEF)
}

# A driver without parasitics is only harmless when nothing loads its net,
# such as an unused adder carry or a spare cell.
set text ""
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "flat timing: no parasitic annotation counts"
}

proc net_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set others [llength [get_ports -quiet -of_objects $net]]
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne [get_full_name $pin]} {
      incr others
    }
  }
  return $others
}

set loaded 0
foreach name [split $text "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "" || [net_loads $pin]} {
    incr loaded
    puts "unannotated driver with loads: $name"
  }
}
record unannotated_drivers $unannotated
record unannotated_loaded $loaded
record partially_unannotated $partial

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival once a tree is built, and
# the flat registers include the partitions' own.
set ::clock_tree_built 1

# The router's timer takes a reference pin's clock late at launch and early
# at capture, with no common path to credit between a port delay and the
# register that it counts from. A path from port to port (rst_n to lrn_ready)
# pays that twice. The sign-off reads a reference pin at its arrival midway
# between early and late, so each delay with a reference pin is given here as
# a number from the clock edge instead: the pin's midway arrival at this
# corner, added to an input delay and taken from an output delay.
proc midway_arrival {pin clock} {
  set text ""
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "flat timing: no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc port_delay_from_midway {command sign arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [uplevel 1 [list ::flat_sta_$command {*}$arguments]]
  }
  set pins [get_pins [lindex $arguments $at+1]]
  if {[llength $pins] != 1} {
    error "flat timing: $command names [llength $pins] reference pins"
  }
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  set offset [midway_arrival [lindex $pins 0] [get_name [get_clocks $clock]]]
  set arguments [lreplace $arguments $at $at+1]
  set values [lsearch -all -regexp $arguments {^-?[0-9.]+$}]
  set flags  [lsearch -all -regexp $arguments {^-[a-z_]+$}]
  set value  ""
  foreach index $values {
    if {$index - 1 ni $flags || [lindex $arguments $index-1] in {-max -min -rise -fall -add_delay}} {
      set value $index
    }
  }
  if {$value eq ""} {
    error "flat timing: no delay value in $command $arguments"
  }
  lset arguments $value [expr {[lindex $arguments $value] + $sign * $offset}]
  incr ::midway_port_delays
  uplevel 1 [list ::flat_sta_$command {*}$arguments]
}

set ::midway_port_delays 0
rename ::sta::set_input_delay  ::flat_sta_set_input_delay
rename ::sta::set_output_delay ::flat_sta_set_output_delay
proc ::sta::set_input_delay  {args} { port_delay_from_midway set_input_delay   1 $args }
proc ::sta::set_output_delay {args} { port_delay_from_midway set_output_delay -1 $args }
foreach command {set_input_delay set_output_delay} {
  if {[info commands ::$command] ne ""} {
    rename ::$command ""
  }
  interp alias {} ::$command {} ::sta::$command
}

set text ""
with_output_to_variable text { read_sdc $::env(FLAT_SDC) }
puts -nonewline $text
check_constraint_messages $text
set_propagated_clock [all_clocks]
if {$::midway_port_delays == 0} {
  error "flat timing: no port delay with a reference pin was read"
}
puts "port delays from the midway arrival: $::midway_port_delays"

# The partition's banks have a typical view only. Its own constraints derate
# them, and the top's do not name them, so the derate is repeated here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

foreach clock [all_clocks] {
  record clock [get_name $clock] [get_property $clock period]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
section slack
record setup_wns       [format %.2f [worst_slack -max]]
record setup_tns       [format %.2f [total_negative_slack -max]]
record setup_violators [sta::endpoint_violation_count max]
record hold_wns        [format %.2f [worst_slack -min]]
record hold_tns        [format %.2f [total_negative_slack -min]]
record hold_violators  [sta::endpoint_violation_count min]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 > $out/hold.rpt

# ----------------------------------------------------------------------------
# Paths across the boundary
# ----------------------------------------------------------------------------
# Register to register only. The start or the far end may lie in another
# partition, if the top passes a signal on without a register.
set registers [all_registers -edge_triggered]
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [get_full_name [get_property $pin instance]] $pin
}

proc partition_of {name} {
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return ""
}

proc boundary_pins {instance direction} {
  set pins {}
  foreach pin [get_pins $instance/* -filter "direction == $direction"] {
    if {[get_property $pin lib_pin_name] ni {clk scan_en}} {
      lappend pins $pin
    }
  }
  return $pins
}

proc path_line {instance direction kind ends} {
  if {![llength $ends]} {
    record $instance $direction $kind none
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  record $instance $direction $kind [format %.2f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

section crossing
set crossing_file [open $out/crossing.rpt w]
foreach instance $partitions {
  set inputs  [boundary_pins $instance input]
  set outputs [boundary_pins $instance output]
  set inside  {}
  foreach cell $registers {
    if {[string match $instance/* [get_full_name $cell]]} {
      lappend inside $cell
    }
  }
  foreach {direction options} [list \
      into [list -from $registers -through $inputs -to $inside] \
      out  [list -from $inside -through $outputs -to $registers]] {
    foreach {kind delay} {setup max hold min} {
      path_line $instance $direction $kind [find_timing_paths -path_delay $delay {*}$options]
      set text ""
      with_output_to_variable text { report_checks -path_delay $delay {*}$options -digits 1 }
      puts $crossing_file "== $instance $direction $kind\n$text"
    }
  }
}
close $crossing_file

# Worst path ending inside each partition, for comparison with its own timing
section inside
foreach instance $partitions {
  set cells [get_cells $instance/*]
  foreach {kind delay} {setup max hold min} {
    path_line $instance end $kind [find_timing_paths -path_delay $delay -to $cells]
  }
}

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------
# Latency from the clk port, midway between early and late, as the port
# budgets take it. scan_en and clk are left out: scan_en reaches every flop
# and holds one value in each mode.
proc clock_latency {pin} {
  set text ""
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "flat timing: no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc register_clock_pin {pin} {
  set cell [get_full_name [get_property $pin instance]]
  if {![dict exists $::register_clock_pins $cell]} {
    return ""
  }
  dict get $::register_clock_pins $cell
}

section clocks
foreach instance $partitions {
  set inside {}
  set outside {}
  set ends [concat \
    [get_fanout -from [boundary_pins $instance input] -endpoints_only -flat] \
    [get_fanin -to [boundary_pins $instance output] -startpoints_only -flat] \
    [get_fanin -to [boundary_pins $instance input] -startpoints_only -flat] \
    [get_fanout -from [boundary_pins $instance output] -endpoints_only -flat]]
  foreach pin $ends {
    if {[get_property $pin is_port]} continue
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin eq ""} continue
    set name [get_full_name $clock_pin]
    if {[partition_of $name] eq $instance} {
      dict set inside $name $clock_pin
    } elseif {[partition_of $name] eq ""} {
      dict set outside $name $clock_pin
    }
  }
  foreach {side pins} [list partition $inside top $outside] {
    foreach name [lsort [dict keys $pins]] {
      record latency $instance $side [format %.2f [clock_latency [dict get $pins $name]]] $name
    }
  }
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Every cell pin on the clock networks: buffers, clock gates, register and
# SRAM clock pins. Ports and the partitions' hierarchical pins are left out.
section slew
foreach port [get_ports {clk pclk}] {
  foreach pin [get_fanout -from $port -flat] {
    if {[get_property $pin is_port] || [get_property $pin is_hierarchical]} continue
    set cell [get_property $pin instance]
    record slew [get_name $port] [format %.2f [get_property $pin slew_max]] \
      [get_property $cell ref_name]/[get_property $pin lib_pin_name] [get_full_name $pin]
  }
}

section end
close $report
