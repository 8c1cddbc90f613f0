# ============================================================================
# hold_trace.tcl : where a routed layout's hold buffers sit
# ============================================================================
# A diagnosis, not a check: it passes no verdict. Run in the layout tool's
# shell with HOLD_TRACE_DB (a routed database) and HOLD_TRACE_OUT (a text
# report). For every hold buffer (instance name hold<N>) it walks back
# through the chain of hold buffers to the chain's source (a port or a
# cell's output pin) and prints one line a buffer:
#   buffer  master  source-kind  source
# where source-kind is port, flop or logic. It then prints the buffers by
# source kind and by input port bus, and the registers by threshold
# voltage, since a register in a faster flavour leaves its fan-out less hold
# margin.
set db_file $::env(HOLD_TRACE_DB)
set out_file $::env(HOLD_TRACE_OUT)
read_db $db_file
set block [ord::get_db_block]

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "hold_trace: [$inst getName] has no connected input"
}

proc flop_master {name} {
  return [expr {[string match SDF* $name] || [string match DFF* $name]}]
}

set handle [open $out_file w]
set by_kind [dict create]
set by_port [dict create]
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} continue
  incr buffers
  set current $inst
  set source ""
  set kind ""
  for {set step 0} {$step < 1000} {incr step} {
    set net [input_net $current]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [regexp {^hold\d+$} [[$driver getInst] getName]]} {
      set current [$driver getInst]
      continue
    }
    if {$driver ne ""} {
      set master [[[$driver getInst] getMaster] getName]
      set source "[[$driver getInst] getName]/[[$driver getMTerm] getName] ($master)"
      set kind [expr {[flop_master $master] ? "flop" : "logic"}]
    } else {
      foreach bterm [$net getBTerms] { set source [$bterm getName] }
      if {$source eq ""} { error "hold_trace: net [$net getName] has no driver" }
      set kind port
      regsub {\[.*$} $source {} bus
      dict incr by_port $bus
    }
    break
  }
  if {$kind eq ""} { error "hold_trace: chain from $name does not end" }
  dict incr by_kind $kind
  puts $handle "$name\t[[$inst getMaster] getName]\t$kind\t$source"
}

set by_vt [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[flop_master $master] && [regexp {_75t_(R|L|SL)$} $master -> vt]} {
    dict incr by_vt $vt
  }
}

puts $handle "# database $db_file"
puts $handle "# hold buffers $buffers"
dict for {kind count} $by_kind { puts $handle "# source $kind $count" }
foreach bus [lsort [dict keys $by_port]] { puts $handle "# port $bus [dict get $by_port $bus]" }
dict for {vt count} $by_vt { puts $handle "# registers $vt $count" }
close $handle
puts "hold_trace: $buffers hold buffers, report in $out_file"
