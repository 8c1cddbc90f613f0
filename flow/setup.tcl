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
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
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

proc write_stage {name} {
  write_verilog $::build/$name.v
  write_def $::build/$name.def
  write_db  $::build/$name.odb
}
