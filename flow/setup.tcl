# ============================================================================
# setup.tcl : libraries, corners and settings for every stage
# ============================================================================
set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set build    $::env(BUILD_DIR)

source $flow_dir/$level.cfg.tcl
source $flow_dir/checks.tcl
source $flow_dir/report.tcl

set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The SRAM views are typical only, so every corner reads the same file and the
# constraints derate them. A session that writes a timing view loads one
# corner alone (CORNERS).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $cell_vts {
    set tag [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty -corner $corner \
        $platform/lib/NLDM/asap7sc7p5t_${kind}_${tag}_${process}_nldm_$date.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  foreach lib [dict get $block_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Scan flops and clock gates are placed by the flow itself, never by repairs.
set_dont_use $dont_use

# Options of the hold repair beyond OpenROAD's own, which a stage's hook may
# set (tools/hooks). With none, the repair runs as OpenROAD's.
set hold_repair_options {}

# ----------------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------------
proc run_hook {stage} {
  set hook $::env(HOOKS_DIR)/$stage.tcl
  if {[file exists $hook]} {
    puts "hook: $hook"
    uplevel #0 [list source $hook]
  }
}

proc load_stage {db} {
  read_db $db
  read_constraints
  source $::platform/setRC.tcl
}

# Unmatched objects in the constraints are only warnings to the timer, so the
# messages are caught here and turned into an error.
proc read_constraints {} {
  set text ""
  with_output_to_variable text { read_sdc $::env(SDC_FILE) }
  puts -nonewline $text
  check_constraint_messages $text
}

# Every input that is not a clock and meets more than one buffer gets a
# buffer of its own, kept from the repairs.
proc buffer_lone_inputs {cell} {
  set clock_ports [lmap clock [all_clocks] {get_name [get_property $clock sources]}]
  set buffers {}
  foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in $clock_ports} continue
    if {[$term getName] in [dict keys $::port_paths]} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set pins {}
    foreach iterm $loads {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lappend buffers [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -buffer_name input_buffer -net_name input_buffer]
  }
  if {[llength $buffers]} {
    set_dont_touch $buffers
  }
  puts "input buffers: [llength $buffers] added"
}

# The delay cells of hold_delay_cells (level settings) are free for the hold
# repair, and at a level with setup_repair_delay_cells set for the setup
# repair after the tree too, whose moves also mend the hold misses they
# cause; elsewhere they stay barred, as the platform bars them. A chain of
# buffers on a hold path that one delay cell can replace adds cells, not
# delay.
proc with_delay_cells {script} {
  set cells [get_lib_cells $::hold_delay_cells]
  unset_dont_use $cells
  set code [catch {uplevel 1 $script} result options]
  set_dont_use $cells
  return -options $options $result
}

proc repair_setup {} {
  if {$::setup_repair_delay_cells} {
    with_delay_cells {
      repair_timing -setup -setup_margin $::setup_margin
    }
  } else {
    repair_timing -setup -setup_margin $::setup_margin
  }
}

proc repair_hold {margin} {
  with_delay_cells {
    repair_timing -hold -setup_margin $::setup_margin -hold_margin $margin {*}$::hold_repair_options
  }
}

# Registers that synthesis put in a faster flavour than their paths need go
# back to RVT once the tree stands, ahead of the hold repair: a faster
# register's clock-to-output shortens every hold path from it too (in release
# 1.3's partition, 96 hold buffers stood between the 128 read-data registers,
# which synthesis at 889 ps had made LVT, and the rd_data outputs). Each
# register in LVT or SLVT is tried in RVT, in name order, and keeps RVT only
# if the worst setup slack at its data input and at its output, over the
# corners, stays at or above the floor (ps); otherwise it goes back.
proc relax_register_vt {floor} {
  set tried 0
  set relaxed 0
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDFH|DFFH)\w*_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort $names] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} rvt
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    lappend pins {*}[get_pins -quiet $name/D]
    incr tried
    replace_cell $cell $rvt
    set worst ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq "" || $worst < $floor} {
      replace_cell $cell $master
    } else {
      incr relaxed
    }
  }
  puts "register flavours: $relaxed of $tried LVT and SLVT registers back in RVT"
}

proc write_stage {name} {
  write_verilog $::build/$name.v
  write_def $::build/$name.def
  write_db  $::build/$name.odb
}

# A path from an input port to an output port through logic alone (rst_n to
# lrn_ready at the top) has both budgets outside the block, and its two pins
# stand side by side. Its gates go right under the pins, between a buffer of
# each port, so that the path no longer runs into the die and back. The logic
# that feeds the gates from inside has a register's whole budget to reach
# them. The other loads of the input get a buffer of their own. The cells are
# fixed and kept from the repairs, and every other cell stays out of the head
# rows.
proc place_port_path {from to depth} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach name [list $from $to] {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      flow_error "port path" [list "no port $name"]
    }
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set pin_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  # Only a north edge is handled: the top's pins of this kind are there.
  if {[tcl::mathfunc::max {*}$ys] < [[$block getDieArea] yMax] - $dbu} {
    flow_error "port path" [list "$from and $to are not on the north edge"]
  }

  # Registers can lie in both cones (the reset synchronizer takes rst_n and
  # drives the gate), so only combinational cells are kept.
  set fanout [lmap cell [get_fanout -from [get_ports $from] -only_cells] {get_full_name $cell}]
  set fanin  [lmap cell [get_fanin -to [get_ports $to] -only_cells] {get_full_name $cell}]
  set gates  {}
  foreach name [lsort -unique $fanout] {
    if {$name eq "" || $name ni $fanin} continue
    set master [[$block findInst $name] getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} continue
    lappend gates $name
  }
  if {![llength $gates]} {
    flow_error "port path" [list "no gate lies between $from and $to"]
  }

  # Port buffers
  set path_loads  {}
  set other_loads {}
  foreach iterm [[[$block findBTerm $from] getNet] getITerms] {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[[$iterm getInst] getName] in $gates} {
      lappend path_loads $pin
    } else {
      lappend other_loads $pin
    }
  }
  set in_buffer [get_full_name [get_cells [insert_buffer -buffer_cell $::input_port_buffer \
    -load_pins [get_pins $path_loads] -buffer_name port_path_in -net_name port_path_in]]]
  set other_buffer {}
  if {[llength $other_loads]} {
    set other_buffer [get_full_name [get_cells [insert_buffer -buffer_cell $::input_port_buffer \
      -load_pins [get_pins $other_loads] -buffer_name input_buffer -net_name input_buffer]]]
  }
  set out_buffer [get_full_name [get_cells [insert_buffer -buffer_cell $::input_port_buffer \
    -load_pins [get_ports $to] -buffer_name port_path_out -net_name port_path_out]]]

  # The gates take the fastest threshold voltage of their cell.
  foreach name $gates {
    set inst [$block findInst $name]
    set fast [regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
    set master [[ord::get_db] findMaster $fast]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }

  # Placement in one row under the pins, the buffer of the input's other
  # loads too, so that the input pin's own wire stays short
  set cells [concat $other_buffer [list $in_buffer] $gates [list $out_buffer]]
  set width 0
  foreach name $cells {
    incr width [[[$block findInst $name] getMaster] getWidth]
  }
  set into [expr {[[$block getCoreArea] yMax] - round($depth * $dbu)}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] <= $into && [$box xMin] < $pin_x && [$box xMax] > $pin_x &&
        ($row eq "" || [$box yMin] > [[$row getBBox] yMin])} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    flow_error "port path" [list "no row under the pins of $from and $to"]
  }
  set row_box [$row getBBox]
  set site    [[$row getSite] getWidth]
  set x [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site) * $site}]
  set first $x
  foreach name $cells {
    set inst [$block findInst $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    puts [format "port path %s to %s: %s %s at (%.3f, %.3f)" $from $to $name [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]]
    incr x [[$inst getMaster] getWidth]
  }
  # The nets between these cells and the two ports are kept too, but not
  # the gates' other inputs, which the repairs buffer from inside.
  set_dont_touch [get_cells $cells]
  set kept [list [[$block findBTerm $from] getNet] [[$block findBTerm $to] getNet]]
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $kept} continue
      set inside 1
      foreach other [$net getITerms] {
        if {[[$other getInst] getName] ni $cells} {
          set inside 0
        }
      }
      if {$inside} {
        lappend kept $net
      }
    }
  }
  set_dont_touch [get_nets [lmap net $kept {$net getName}]]

  # The head rows stay blocked but for these cells.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBlockage_destroy $blockage
    set row_y0 [$row_box yMin]
    set row_y1 [$row_box yMax]
    foreach {bx0 by0 bx1 by1} [list $x0 $y0 $x1 $row_y0  $x0 $row_y1 $x1 $y1 \
                                  $x0 $row_y0 $first $row_y1  $x $row_y0 $x1 $row_y1] {
      if {$bx1 > $bx0 && $by1 > $by0} {
        odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1
      }
    }
  }
  return $cells
}

# The router's timer reads a port budget from its reference pin's clock late
# at launch and early at capture (and the other way for hold), with no common
# path credited. A path from port to port pays that spread on both ends, 35 ps
# of hold at the fast corner for rst_n to lrn_ready, so that its setup and
# hold can't both be met in this timer, although the sign-off and the flat
# timing read the pin at its midway arrival and pass both. The layout stages
# therefore repair no hold on these paths. The views and hand-off constraints
# don't get this line.
proc skip_port_path_hold {} {
  foreach {from to} $::port_paths {
    set_false_path -hold -from [get_ports $from] -to [get_ports $to]
    puts "port path $from to $to: hold left to the sign-off and the flat timing"
  }
}
