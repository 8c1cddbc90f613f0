# ============================================================================
# scan_stitch.tcl : stitch scan chains by location and clock leaf
# ============================================================================
# Each clock domain gets chains of its own, as many as its share of the flops
# asks. A domain's flops are cut into vertical slices of equal count, one per
# chain from west to east, and each slice is walked in columns, up and down
# in turn in two columns, so that a chain starts and ends on the same side.
#
# The placement stage stitches by location alone (scan_stage place) after a
# first global placement, so that the pins are placed with the chains in
# place. The chains are then taken apart (scan_stage apart) for the
# timing-driven placement, which they would steer towards chains that the
# tree stage replaces, and stitched by location again after it (scan_stage
# place_again). Once the
# clock tree stands (scan_stage cts), the chains are taken apart and stitched
# again, with every flop placed at the middle of its clock leaf (the cell that
# drives its clock pin) and the leaf's own flops kept together. Consecutive
# flops then share a leaf wherever a leaf has more than one flop in a chain,
# and a shift path between two flops of one leaf sees almost no skew, so it
# needs no hold buffer.
#
# At the tree, each chain's leaves are ordered as a path from the chain's
# scan input to its scan output over the leaves' middles (a nearest-neighbour
# walk shortened by 2-opt with both ends fixed, in Manhattan measure). Each
# leaf's flops then form a path from where the chain enters the leaf to the
# flop nearest to the next leaf's middle (or the scan output). A link from one
# flop to the next is priced by the distance from the next flop to the
# nearest pin that the first flop's output already reaches, since the router
# joins the scan input to that net's tree; the path is a nearest-neighbour
# walk by that price, then improved by moving single flops to their best
# place. Each leaf is still visited once in a chain, so a chain changes leaf
# as often as before.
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
if {$scan_stage in {apart place_again cts}} {
  set own_outputs {}
  for {set k $scan_chain_first} {$k < $scan_chain_first + $scan_chains} {incr k} {
    lappend own_outputs ${scan_out_ports}\[$k\]
  }
  set chain_ends [unstitch $flops $own_outputs]
  if {$scan_stage eq "apart"} {
    return
  }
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

# ----------------------------------------------------------------------------
# Paths over points (the tree stage's order)
# ----------------------------------------------------------------------------
# A point is {x y payload ...}. The distance is Manhattan.
proc point_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest-neighbour walk over points from a start point (not in the list);
# with a last point (one of the list), that one is kept for the end.
proc nearest_walk {start points {last ""}} {
  set rest $points
  if {$last ne ""} {
    set rest [lsearch -all -inline -not -exact $rest $last]
  }
  set order {}
  set here $start
  while {[llength $rest]} {
    set best 0
    set best_d [point_distance $here [lindex $rest 0]]
    for {set k 1} {$k < [llength $rest]} {incr k} {
      set d [point_distance $here [lindex $rest $k]]
      if {$d < $best_d} {
        set best $k
        set best_d $d
      }
    }
    set here [lindex $rest $best]
    lappend order $here
    set rest [lreplace $rest $best $best]
  }
  if {$last ne ""} {
    lappend order $last
  }
  return $order
}

# 2-opt on an open path whose outer ends (start and finish, not in the list)
# stay fixed; with keep_last the list's last point stays last too.
proc two_opt {start order finish {keep_last 0}} {
  set path [list $start {*}$order]
  if {$finish ne ""} {
    lappend path $finish
  }
  set n [llength $path]
  # Points that may move: 1 .. limit
  set limit [expr {$n - 1 - ($finish ne "" ? 1 : 0) - ($keep_last ? 1 : 0)}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 1} {$i < $limit} {incr i} {
      set a [lindex $path [expr {$i - 1}]]
      set b [lindex $path $i]
      set d_ab [point_distance $a $b]
      for {set j [expr {$i + 1}]} {$j <= $limit} {incr j} {
        set c [lindex $path $j]
        set after [expr {$j + 1}]
        if {$after < $n} {
          set d [lindex $path $after]
          set gain [expr {$d_ab + [point_distance $c $d] - [point_distance $a $c] - [point_distance $b $d]}]
        } else {
          set gain [expr {$d_ab - [point_distance $a $c]}]
        }
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set b [lindex $path $i]
          set d_ab [point_distance $a $b]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  set path [lrange $path 1 end]
  if {$finish ne ""} {
    set path [lrange $path 0 end-1]
  }
  return $path
}

proc port_point {name} {
  set term [scan_port $name]
  lassign [$term getFirstPinLocation] found x y
  if {!$found} {
    error "scan: port $name has no pin shape"
  }
  return [list $x $y $name]
}

# The pins that a flop's output already reaches, as a flat list of x y: the
# flop itself and the loads of its output net other than scan inputs (ports
# at their pins). Linking the next flop's scan input costs about its distance
# to the nearest of them, since the router joins it to the net's tree.
proc output_pins {inst} {
  lassign [$inst getLocation] x y
  set pins [list $x $y]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    lassign [[$iterm getInst] getLocation] lx ly
    lappend pins $lx $ly
  }
  foreach term [$net getBTerms] {
    lassign [$term getFirstPinLocation] found px py
    if {$found} {
      lappend pins $px $py
    }
  }
  return $pins
}

# Cost of a link from a point whose pins are given to a point
proc link_cost {pins point} {
  lassign $point x y
  set best ""
  foreach {px py} $pins {
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# One leaf's flops as a path from a start (its pins given) to a last member
# (if not empty): a nearest-neighbour walk by link cost, ties broken by
# distance, then single members moved to their best place while that
# shortens the path. Members are {x y inst name pins}.
proc leaf_walk {start_pins start_point members last} {
  set rest $members
  if {$last ne ""} {
    set rest [lsearch -all -inline -not -exact $rest $last]
  }
  set path {}
  set here_pins $start_pins
  set here $start_point
  while {[llength $rest]} {
    set best 0
    set best_c [link_cost $here_pins [lindex $rest 0]]
    set best_d [point_distance $here [lindex $rest 0]]
    for {set k 1} {$k < [llength $rest]} {incr k} {
      set member [lindex $rest $k]
      set c [link_cost $here_pins $member]
      set d [point_distance $here $member]
      if {$c < $best_c || ($c == $best_c && $d < $best_d)} {
        set best $k
        set best_c $c
        set best_d $d
      }
    }
    set here [lindex $rest $best]
    set here_pins [lindex $here 4]
    lappend path $here
    set rest [lreplace $rest $best $best]
  }
  if {$last ne ""} {
    lappend path $last
  }

  # Relocation on the cost matrix; node 0 is the start, which stays.
  set nodes [list [list [lindex $start_point 0] [lindex $start_point 1] "" "" $start_pins] {*}$path]
  set n [llength $nodes]
  if {$n < 4 || $n > 96} {
    return $path
  }
  for {set i 0} {$i < $n} {incr i} {
    set pins_i [lindex $nodes $i 4]
    for {set j 1} {$j < $n} {incr j} {
      set cost($i,$j) [link_cost $pins_i [lindex $nodes $j]]
    }
  }
  set seq {}
  for {set i 0} {$i < $n} {incr i} {
    lappend seq $i
  }
  set fixed_last [expr {$last ne ""}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    set movable_end [expr {$n - 1 - $fixed_last}]
    for {set p 1} {$p <= $movable_end} {incr p} {
      set node [lindex $seq $p]
      set a [lindex $seq [expr {$p - 1}]]
      set gain_out [expr {$cost($a,$node)}]
      if {$p + 1 < $n} {
        set b [lindex $seq [expr {$p + 1}]]
        set gain_out [expr {$gain_out + $cost($node,$b) - $cost($a,$b)}]
      }
      set trial [lreplace $seq $p $p]
      set best_q -1
      set best_gain 0
      # Insert after position q of the shortened sequence.
      set last_q [expr {[llength $trial] - 1 - $fixed_last}]
      for {set q 0} {$q <= $last_q} {incr q} {
        if {$q == $p - 1} continue
        set u [lindex $trial $q]
        set added [expr {$cost($u,$node)}]
        if {$q + 1 < [llength $trial]} {
          set v [lindex $trial [expr {$q + 1}]]
          set added [expr {$added + $cost($node,$v) - $cost($u,$v)}]
        }
        set gain [expr {$gain_out - $added}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_q $q
        }
      }
      if {$best_q >= 0} {
        set seq [linsert $trial [expr {$best_q + 1}] $node]
        set improved 1
      }
    }
    if {!$improved} break
  }
  set result {}
  foreach i [lrange $seq 1 end] {
    lappend result [lindex $nodes $i]
  }
  return $result
}

# The tree stage's order of one chain: leaves in a path from the scan input
# to the scan output over their middles, each leaf's flops in a walk from
# where the chain enters the leaf to the flop nearest to the next leaf.
proc leaf_path_order {slice in_point out_point} {
  set groups [dict create]
  foreach entry $slice {
    lassign $entry lx ly leaf x y inst
    dict lappend groups $leaf [list $x $y $inst [$inst getName] [output_pins $inst]]
  }
  set leaves {}
  dict for {leaf members} $groups {
    set sx 0
    set sy 0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 0]}]
      set sy [expr {$sy + [lindex $member 1]}]
    }
    set n [llength $members]
    lappend leaves [list [expr {round($sx / double($n))}] [expr {round($sy / double($n))}] $leaf]
  }
  set leaves [two_opt $in_point [nearest_walk $in_point [lsort -index 2 $leaves]] $out_point]

  set order {}
  set here $in_point
  set here_pins [lrange $in_point 0 1]
  for {set k 0} {$k < [llength $leaves]} {incr k} {
    set members [lsort -index 3 [dict get $groups [lindex $leaves $k 2]]]
    set target [expr {$k + 1 < [llength $leaves] ? [lindex $leaves [expr {$k + 1}]] : $out_point}]
    set last ""
    if {[llength $members] > 1} {
      set last [lindex $members 0]
      foreach member $members {
        if {[point_distance $member $target] < [point_distance $last $target]} {
          set last $member
        }
      }
    }
    set path [leaf_walk $here_pins $here $members $last]
    foreach point $path {
      lappend order [lindex $point 2]
    }
    set here [lindex $path end]
    set here_pins [lindex $here 4]
  }
  return $order
}

set chains {}
set chain_index $scan_chain_first
foreach slice $slices {
  set order {}
  if {$scan_stage eq "cts"} {
    set order [leaf_path_order $slice [port_point ${scan_in_ports}\[$chain_index\]] \
      [port_point ${scan_out_ports}\[$chain_index\]]]
  } else {
    set per_column [expr {([llength $slice] + 1) / 2}]
    for {set column 0} {$column < 2} {incr column} {
      set part [lrange $slice [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
      set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort $direction -command compare_north $part] {
        lappend order [lindex $entry end]
      }
    }
  }
  incr chain_index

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
