# ============================================================================
# scan_stitch.tcl : stitch scan chains by location
# ============================================================================
# The flops are cut into vertical slices of equal count, one per chain from
# west to east. Each slice is walked in columns, up and down in turn, so that
# a chain starts and ends near the south edge, where the scan pins are.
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

# ----------------------------------------------------------------------------
# Flops by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match ${scan_flop}* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count  [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_max_length} {
  error "scan: $count flops need chains of $length, over $scan_max_length"
}

set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slice [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set columns [expr {max(2, 2 * (int(sqrt([llength $slice] / 16.0)) / 2))}]
  set per_column [expr {([llength $slice] + $columns - 1) / $columns}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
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
    error "scan: chain $chain holds only synchronizer first stages"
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
set chain 0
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
