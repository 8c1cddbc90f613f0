# ============================================================================
# scan_swap.tcl : replace flip-flops by their scan twins
# ============================================================================
# SDFHx has only QN, as DFFHQNx has, so the swap keeps the function and the
# chains invert from flop to flop. There is no scan twin with a reset or with
# a Q output, so any other flop stops the flow.
set block [ord::get_db_block]
set db    [ord::get_db]

set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  error "scan: no port $scan_enable_port"
}
set enable_net [$enable_term getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ${scan_flop}* $name] || [string match ICG* $name]} continue
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster ${scan_flop}${drive}_$suffix]
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ($name has no ${scan_flop}${drive})"
    continue
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

if {[llength $refused]} {
  flow_error "flops without a scan twin" $refused
}
global_connect
puts "scan: $swapped flops swapped to $scan_flop, SE on [$enable_net getName]"
