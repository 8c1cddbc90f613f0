# ============================================================================
# port_hold_trace.tcl : the hold terms of a layout's buffered hold paths
# ============================================================================
# A diagnosis, not a check: it passes no verdict. Run in the layout tool's
# shell with the stage environment of the level (LEVEL, FLOW_DIR,
# PLATFORM_DIR, BUILD_DIR, NUM_CORES, HOOKS_DIR, WAY_VIEWS), SDC_FILE (the
# layout copy of the constraints), TRACE_DB (a routed database) and
# TRACE_OUT (a tab-separated report).
#
# For every input port and every register output that heads a chain of hold
# buffers it reports the worst hold path from it, twice, both with the
# placement's parasitic estimate, which the tree stage's hold repair reads:
# as laid out, and with the hold buffers of those chains removed (the slack
# before repair). Each line gives the source, the endpoint, the minimum
# input delay, the launch arrival at the source, the capture clock's latency
# at the endpoint, the endpoint's hold time, the hold slack with and
# without the buffers, and the buffers on the chain. The report ends with
# the same terms summed by port bus and register group.
# Both corners are loaded, as in the layout stages, and each is reported.
set ::env(CORNERS) "slow fast"
source $::env(FLOW_DIR)/setup.tcl
read_db $::env(TRACE_DB)
set ::clock_tree_built 1
read_constraints
source $::platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set out_file $::env(TRACE_OUT)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "port_hold_trace: [$inst getName] has no connected input"
}

# Hold buffers by the head of their chain: a port name or a register's pin.
set chains [dict create]
set buffer_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  lappend buffer_names $name
  set current $inst
  for {set step 0} {$step < 1000} {incr step} {
    set net [input_net $current]
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^hold\d+$} [[$driver getInst] getName]]} {
      set current [$driver getInst]
      continue
    }
    break
  }
  if {$driver eq ""} {
    set head ""
    foreach term [$net getBTerms] { set head "port [$term getName]" }
  } else {
    set master [[[$driver getInst] getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    set head "flop [[$driver getInst] getName]"
  }
  if {$head eq ""} {
    error "port_hold_trace: the chain of $name has no head"
  }
  dict lappend chains $head $name
}

# The worst hold path from a source, with the terms read from the timer's
# path report (clocks expanded). A term that cannot be read stops the script.
proc hold_terms {head corner} {
  lassign $head kind name
  if {$kind eq "port"} {
    set from [get_ports $name]
  } else {
    set from [get_pins $name/CLK]
  }
  set text ""
  with_output_to_variable text {
    report_checks -path_delay min -corner $corner -from $from -format full_clock -digits 2 -group_path_count 1
  }
  if {![regexp {Endpoint: (\S+)} $text -> endpoint]} {
    error "port_hold_trace: no hold path from $name"
  }
  set split [string first "data arrival time" $text]
  if {$split < 0} {
    error "port_hold_trace: no data arrival time on the path from $name"
  }
  set launch_lines [split [string range $text 0 $split] "\n"]
  set capture_lines [split [string range $text $split end] "\n"]
  set row {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.*)$}

  # Launch: the input's external delay and the arrival at the port, or the
  # arrival at the register's clock pin.
  set external 0.0
  set start ""
  set previous ""
  foreach line $launch_lines {
    if {![regexp $row $line -> delay time what]} continue
    if {$kind eq "port" && $what eq "input external delay"} {
      set external $delay
      set start $time
    } elseif {$kind eq "flop" && [string first "$name/CLK " $what] == 0} {
      set start $time
    }
  }
  # Capture: the clock's arrival at the endpoint (the last clock pin before
  # the uncertainty) and the hold time, or the output's external delay.
  set latency ""
  set hold_time ""
  set slack ""
  foreach line $capture_lines {
    if {![regexp $row $line -> delay time what]} {
      regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack
      continue
    }
    if {$what eq "clock uncertainty" && $latency eq ""} {
      set latency $last_time
    }
    if {$what in {"library hold time" "output external delay"}} {
      set hold_time $delay
    }
    set last_time $time
  }
  foreach {term value} [list launch $start latency $latency "hold time" $hold_time slack $slack] {
    if {$value eq ""} {
      error "port_hold_trace: no $term on the path from $name"
    }
  }
  return [list $endpoint $external $start $latency $hold_time 0 $slack]
}

set rows [dict create]
dict for {head names} $chains {
  foreach corner {slow fast} {
    dict set rows [list $head $corner] [list [hold_terms $head $corner] [llength $names]]
  }
}

# Remove the chains and time the same sources again.
remove_buffers {*}[lmap name $buffer_names {get_cells $name}]
estimate_parasitics -placement

set handle [open $out_file w]
puts $handle "# database $::env(TRACE_DB)"
puts $handle "# placement parasitics, times in ps"
puts $handle [join {source corner endpoint min_delay launch_arrival capture_latency hold_time slack_after slack_before buffers} "\t"]
set groups [dict create]
foreach key [lsort [dict keys $rows]] {
  lassign $key head corner
  lassign [dict get $rows $key] after count
  lassign $after endpoint external start latency hold_time arrival slack_after
  set slack_before [lindex [hold_terms $head $corner] 6]
  puts $handle [join [list [lindex $head 1] $corner $endpoint $external $start $latency $hold_time $slack_after $slack_before $count] "\t"]
  lassign $head kind name
  regsub {\[.*$} $name {} group
  if {$kind eq "flop"} {
    set group "flop $group"
  }
  dict lappend groups [list $group $corner] [list $external $start $latency $hold_time $slack_after $slack_before $count]
}
puts $handle "#"
puts $handle "# group\tcorner\tsources\tmin_delay\tlaunch_mean\tlatency_mean\tlatency_max\thold_time_mean\tslack_before_mean\tslack_before_worst\tslack_after_worst\tbuffers"
foreach key [lsort [dict keys $groups]] {
  lassign $key group corner
  set members [dict get $groups $key]
  set n [llength $members]
  set sums {0 0 0 0 0 0 0}
  set worst ""
  set worst_after ""
  set latest ""
  foreach member $members {
    set sums [lmap s $sums m $member {expr {$s + $m}}]
    lassign $member external start latency hold_time after before
    if {$worst eq "" || $before < $worst} { set worst $before }
    if {$worst_after eq "" || $after < $worst_after} { set worst_after $after }
    if {$latest eq "" || $latency > $latest} { set latest $latency }
  }
  lassign $sums external start latency hold_time after before count
  puts $handle [format "# %s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%d" $group $corner $n \
    [expr {$external / $n}] [expr {$start / $n}] [expr {$latency / $n}] $latest \
    [expr {$hold_time / $n}] [expr {$before / $n}] $worst $worst_after $count]
}
close $handle
puts "port_hold_trace: [llength $buffer_names] hold buffers on [dict size $chains] chains, report in $out_file"
