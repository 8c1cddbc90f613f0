# ============================================================================
# scan_stitch.tcl : stitch scan chains by location and clock leaf
# ============================================================================
# Each clock domain gets chains of its own, as many as its share of the flops
# asks. A domain's flops are cut into vertical slices of equal count, one per
# chain from west to east, and each slice is walked in columns, up and down
# in turn in two columns, so that a chain starts and ends on the same side.
#
# The placement stage stitches by location alone (scan_stage place). Once the
# clock tree stands (scan_stage cts), the chains are taken apart and stitched
# again, with every flop placed at the middle of its clock leaf (the cell that
# drives its clock pin) and the leaf's own flops kept together. Consecutive
# flops then share a leaf wherever a leaf has more than one flop in a chain,
# and a shift path between two flops of one leaf sees almost no skew, so it
# needs no hold buffer.
set block [ord::get_db_block]
if {![info exists scan_stage]} {
  set scan_stage place
}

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

# The cell that drives a flop's clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan: [$inst getName] has no clock net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  error "scan: no driver on the clock net of [$inst getName]"
}

# Takes the chains apart: every scan input and scan output leaves its net,
# and a net left without loads goes, with the buffers that only drove it.
# Only the outputs of this level's own chains are taken off. A scan output
# that a port buffer drives keeps the buffer, whose input is the chain's end;
# the procedure returns these ends by port.
proc unstitch {flops out_ports} {
  set block [ord::get_db_block]
  set emptied [dict create]
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      dict set emptied [$net getName] $net
    }
  }
  set ends [dict create]
  foreach term [$block getBTerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getName] ni $out_ports} continue
    set net [$term getNet]
    set end $term
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match port_buffer* [[$iterm getInst] getName]]} {
          set end [[$iterm getInst] findITerm A]
          set net [$end getNet]
        }
      }
      if {$net ne "NULL"} {
        $end disconnect
        dict set emptied [$net getName] $net
      }
    }
    dict set ends [$term getName] $end
  }
  set removed 0
  while {[dict size $emptied]} {
    set next [dict create]
    dict for {name net} $emptied {
      if {[llength [$net getBTerms]]} continue
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads} continue
      # The buffers of ports stay, with their nets, for the new chains.
      if {$driver ne "" && [regexp {^(input|port)_buffer} [$driver getName]]} continue
      odb::dbNet_destroy $net
      # Only buffers and inverters that the repairs put on a chain go with it.
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
      set input [$driver findITerm A]
      set upstream [$input getNet]
      odb::dbInst_destroy $driver
      incr removed
      if {$upstream ne "NULL"} {
        dict set next [$upstream getName] $upstream
      }
    }
    set emptied $next
  }
  puts "scan: chains taken apart, $removed chain buffers removed"
  return $ends
}

# ----------------------------------------------------------------------------
# Flops by domain and location
# ----------------------------------------------------------------------------
set domains [dict create]
set count 0
set flops {}
foreach inst [$block getInsts] {
  if {[string match ${scan_flop}* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# At the tree, each flop is sorted by its leaf's middle and the leaf's name
# first, then by its own place.
set leaf_of [dict create]
set leaf_middle [dict create]
if {$scan_stage eq "cts"} {
  set sums [dict create]
  foreach inst $flops {
    set leaf [clock_leaf $inst]
    dict set leaf_of [$inst getName] $leaf
    lassign [$inst getLocation] x y
    if {![dict exists $sums $leaf]} {
      dict set sums $leaf [list 0 0 0]
    }
    lassign [dict get $sums $leaf] sx sy n
    dict set sums $leaf [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
  }
  dict for {leaf sum} $sums {
    lassign $sum sx sy n
    dict set leaf_middle $leaf [list [expr {round($sx / double($n))}] [expr {round($sy / double($n))}]]
  }
  puts "scan: [llength $flops] flops on [dict size $leaf_middle] clock leaves"
}

proc sort_key {inst leaf_of leaf_middle} {
  lassign [$inst getLocation] x y
  if {[dict exists $leaf_of [$inst getName]]} {
    set leaf [dict get $leaf_of [$inst getName]]
    lassign [dict get $leaf_middle $leaf] lx ly
    return [list $lx $ly $leaf $x $y]
  }
  return [list $x $y "" $x $y]
}

foreach inst $flops {
  set key [sort_key $inst $leaf_of $leaf_middle]
  dict lappend domains [clock_root $inst] [list {*}$key $inst]
  incr count
}

set chain_ends [dict create]
if {$scan_stage eq "cts"} {
  set own_outputs {}
  for {set k $scan_chain_first} {$k < $scan_chain_first + $scan_chains} {incr k} {
    lappend own_outputs ${scan_out_ports}\[$k\]
  }
  set chain_ends [unstitch $flops $own_outputs]
}

set shares [dict create]
foreach domain [lsort [dict keys $domains]] {
  dict set shares $domain [expr {max(1, round($scan_chains * [llength [dict get $domains $domain]] / double($count)))}]
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$scan_chains - [tcl::mathop::+ {*}[dict values $shares]]}]

# West to east: by the leaf's middle, the leaf, then the flop
proc compare_west {a b} {
  foreach index {0 2 3 4} {
    set left [lindex $a $index]
    set right [lindex $b $index]
    set order [expr {$index == 2 ? [string compare $left $right] : ($left < $right ? -1 : ($left > $right ? 1 : 0))}]
    if {$order != 0} {
      return $order
    }
  }
  return 0
}

# South to north: by the leaf's middle, the leaf, then the flop
proc compare_north {a b} {
  foreach index {1 2 4 3} {
    set left [lindex $a $index]
    set right [lindex $b $index]
    set order [expr {$index == 2 ? [string compare $left $right] : ($left < $right ? -1 : ($left > $right ? 1 : 0))}]
    if {$order != 0} {
      return $order
    }
  }
  return 0
}

set slices {}
foreach domain [lsort [dict keys $domains]] {
  set members [dict get $domains $domain]
  set chains_here [dict get $shares $domain]
  set length [expr {([llength $members] + $chains_here - 1) / $chains_here}]
  if {$length > $scan_max_length} {
    error "scan: [llength $members] flops on $domain need chains of $length, over $scan_max_length"
  }
  puts "scan: $domain clocks [llength $members] flops in $chains_here chains"
  set members [lsort -command compare_west $members]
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
    foreach entry [lsort $direction -command compare_north $part] {
      lappend order [lindex $entry end]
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
# A scan input that feeds its own port buffer starts the chain behind it.
proc chain_start {term} {
  set net [port_net $term]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^input_buffer} [$inst getName]]} {
      return [output_net $inst Y]
    }
  }
  return $net
}

set chain $scan_chain_first
foreach order $chains {
  set net [chain_start [scan_port ${scan_in_ports}\[$chain\]]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  set port_name ${scan_out_ports}\[$chain\]
  if {[dict exists $chain_ends $port_name]} {
    # Stitched again at the tree: the end taken off before goes back on.
    [dict get $chain_ends $port_name] connect $net
  } else {
    # The scan output was driven from a tie cell until now.
    set out [scan_port $port_name]
    set tied [$out getNet]
    $out disconnect
    $out connect $net
    if {$tied ne "NULL"} {
      remove_dead_cone $tied
    }
  }
  set leaves 1
  if {$scan_stage eq "cts"} {
    set previous ""
    set leaves 0
    foreach inst $order {
      set leaf [dict get $leaf_of [$inst getName]]
      if {$leaf ne $previous} {
        incr leaves
      }
      set previous $leaf
    }
  }
  puts "scan: chain $chain holds [llength $order] flops"
  if {$scan_stage eq "cts"} {
    puts "scan: chain $chain changes clock leaf [expr {$leaves - 1}] times"
  }
  incr chain
}
