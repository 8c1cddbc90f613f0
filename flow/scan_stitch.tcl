# ============================================================================
# scan_stitch.tcl : stitch scan chains by location
# ============================================================================
# Each clock domain gets chains of its own, as many as its share of the flops
# asks. A domain's flops are cut into vertical slices of equal count, one per
# chain from west to east, and each slice is walked in columns, up and down
# in turn in two columns, so that a chain starts and ends on the same side.
set block [ord::get_db_block]

proc scan_port {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: no port $name"
  }
  return $term
}

proc port_net {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$term getName]]
    $term connect $net
  }
  return $net
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc remove_dead_cone {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_cone $input
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The port that clocks a flop, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set cell ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set cell [$iterm getInst]
      }
    }
    if {$cell eq ""} break
    set input ""
    foreach iterm [$cell getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  error "scan: no clock port found for [$inst getName]"
}

# ----------------------------------------------------------------------------
# Flops by domain and location
# ----------------------------------------------------------------------------
set domains [dict create]
set count 0
foreach inst [$block getInsts] {
  if {[string match ${scan_flop}* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_root $inst] [list $x $y $inst]
    incr count
  }
}

set shares [dict create]
foreach domain [lsort [dict keys $domains]] {
  dict set shares $domain [expr {max(1, round($scan_chains * [llength [dict get $domains $domain]] / double($count)))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$scan_chains - [tcl::mathop::+ {*}[dict values $shares]]}]

set slices {}
foreach domain [lsort [dict keys $domains]] {
  set members [dict get $domains $domain]
  set chains_here [dict get $shares $domain]
  set length [expr {([llength $members] + $chains_here - 1) / $chains_here}]
  if {$length > $scan_max_length} {
    error "scan: [llength $members] flops on $domain need chains of $length, over $scan_max_length"
  }
  puts "scan: $domain clocks [llength $members] flops in $chains_here chains"
  set members [lsort -integer -index 0 $members]
  for {set k 0} {$k < $chains_here} {incr k} {
    lappend slices [lrange $members [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
  }
}

set chains {}
foreach slice $slices {
  set per_column [expr {([llength $slice] + 1) / 2}]
  set order {}
  for {set column 0} {$column < 2} {incr column} {
    set part [lrange $slice [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 $part] {
      lappend order [lindex $entry 2]
    }
  }

  # A chain must not end on the first stage of a synchronizer.
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![matches_any [[lindex $order $k] getName] $scan_no_end]} break
  }
  if {$k < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  if {$k != $last} {
    set swap [lindex $order $k]
    lset order $k [lindex $order $last]
    lset order $last $swap
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set chain $scan_chain_first
foreach order $chains {
  set net [port_net [scan_port ${scan_in_ports}\[$chain\]]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  # The scan output was driven from a tie cell until now.
  set out [scan_port ${scan_out_ports}\[$chain\]]
  set tied [$out getNet]
  $out disconnect
  $out connect $net
  if {$tied ne "NULL"} {
    remove_dead_cone $tied
  }
  puts "scan: chain $chain holds [llength $order] flops"
  incr chain
}
